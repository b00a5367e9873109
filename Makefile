# Herse-MTC build: RTL checks, models, both levels' flows and sign-off

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
PYTHON ?= python3
THREADS ?= 4

.PHONY: all help bench lint signoff-function ci

all: help

help:
	@echo "make bench            run the testbench in the simulator"
	@echo "make model            run the Murphi models and the performance model"
	@echo "make slice-place      synthesize, floorplan and place mtc_slice"
	@echo "make top-place        synthesize, floorplan and place mtc_top"
	@echo "make ci               what CI runs"
	@echo "make signoff          rebuild every level and run the whole sign-off"

-include tools/tools.mk
-include tools/sim.mk
-include model/model.mk
-include flow/mtc_slice/slice.mk
-include flow/mtc_top/top.mk
