Runs
====

One row for each run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 20 ps setup uncertainty; hold is the worst of
the corners the run timed. The commit is the one whose RTL and scripts the run
used. A dash means the run did not reach that figure.

.. list-table::
   :header-rows: 1
   :widths: 12 9 9 12 8 8 8 8 6 10 10

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - bench-throughput
     - a0a2b8e
     - top
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - four-state
     - fc6ced3
     - top
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - slice-first-layout
     - a0a2b8e
     - slice
     - placed
     - -17.2
     - -0.32
     - 5.9
     - -
     - -
     - 27,300
     - 43,808
   * - slice-first-layout
     - a0a2b8e
     - slice
     - routed
     - -57.2
     - -40.6
     - -0.9
     - 0
     - 0
     - 27,300
     - 49,216
   * - top-first-placement
     - fc6ced3
     - top
     - placed
     - -145.6
     - -49.1
     - -4.9
     - 36,445
     - -
     - 364,110
     - 94,390
   * - top-rtl-timing
     - 673b0db
     - top
     - placed
     - -59.4
     - -9.1
     - -
     - -
     - -
     - 364,110
     - -
   * - slice-closure
     - 82e7f7e
     - slice
     - sign-off
     - -10.0
     - -0.088
     - 4.6
     - 0
     - 0
     - 27,650
     - 47,551
   * - slice-closure, second round
     - af9749f
     - slice
     - sign-off (trial)
     - -1.8
     - -0.002
     - 5.2
     - 0
     - 0
     - 27,650
     - -
   * - top-spine-210
     - cd35e99
     - top
     - placed
     - -8.5
     - -0.01
     - -6.6
     - 97
     - -
     - 435,660
     - 114,872
   * - top-spine-210
     - cd35e99
     - top
     - clock tree
     - -68.3
     - -0.37
     - 6.8
     - 432
     - -
     - 435,660
     - 121,232
   * - top-spine-210
     - cd35e99
     - top
     - routed, stopped
     - -451.8
     - -57.5
     - -14.9
     - 147
     - 32,309
     - 435,660
     - 126,339
   * - slice-closure, third round
     - 58e8b5e
     - slice
     - sign-off
     - +2.6
     - 0
     - 4.4
     - 0
     - 0
     - 27,650
     - 46,486
   * - top-routing, final run
     - d966ef2
     - top
     - placed
     - -47.9
     - -0.49
     - 19.1
     - -
     - -
     - 435,660
     - -
   * - top-routing, final run
     - d966ef2
     - top
     - clock tree
     - -62.0
     - -0.67
     - 6.8
     - -
     - -
     - 435,660
     - -
   * - top-routing, final run
     - d966ef2
     - top
     - global route
     - -572.5
     - -48.4
     - 3.2
     - 218
     - -
     - 435,660
     - -
   * - top-routing, final run
     - d966ef2
     - top
     - routed
     - -548.0
     - -52.0
     - -0.5
     - -
     - 10,360
     - 435,660
     - -
   * - top-fixes, rebuilt top
     - 5f0a875
     - top
     - placed
     - -39.2
     - -0.52
     - 23.3
     - -
     - -
     - 435,660
     - -
   * - top-fixes, rebuilt top
     - 5f0a875
     - top
     - clock tree
     - -75.4
     - -3.49
     - 6.7
     - -
     - -
     - 435,660
     - -
   * - top-fixes, rebuilt top
     - 5f0a875
     - top
     - global route
     - -913.3
     - -47.3
     - 7.0
     - 200
     - -
     - 435,660
     - -
   * - top-fixes, rebuilt top
     - 5f0a875
     - top
     - routed
     - -450.8
     - -67.7
     - -20.7
     - -
     - 14,344
     - 435,660
     - -
   * - top-fixes, rebuilt top
     - 5f0a875
     - top
     - eco (SLVT to LVT)
     - -450.8
     - -67.7
     - -20.7
     - -
     - 14,344
     - 435,660
     - -
   * - tall-outline, first slice
     - c017ad3
     - slice
     - routed, sign-off
     - -11.1
     - -0.22
     - met
     - 0
     - 0
     - 28,160
     - 54,684
   * - tall-outline, slice ECO
     - 53bac5b
     - slice
     - routed, sign-off
     - -0.2
     - -0.00
     - +0.7
     - 0
     - 0
     - 28,160
     - 55,351
   * - tall-outline, release slice
     - 9ddbae6
     - slice
     - routed, whole sign-off
     - +0.1
     - 0.00
     - -1.4
     - 0
     - 0
     - 28,160
     - 55,140
   * - tall-outline, first top
     - a940936
     - top
     - routed, sign-off
     - -92.6
     - -2.17
     - -18.8
     - 0
     - 0
     - 468,402
     - 154,269
   * - tall-outline, top ECO
     - 4355334
     - top
     - routed, sign-off
     - -59.9
     - -2.87
     - -14.1
     - 0
     - 0
     - 468,402
     - -
   * - tall-outline, release top
     - 45055dc
     - top
     - routed, whole sign-off
     - -72.2
     - -0.97
     - -13.6
     - 0
     - 0
     - 468,402
     - 153,692
   * - scan-shift-power, 2026-12-23
     - f5bb692
     - slice
     - final, power and drop
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - scan-shift-power, 2026-12-23
     - f5bb692
     - top
     - final, power and drop
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - top-clock-port, port buffer
     - 8c4a8f7
     - top
     - routed, ECO (flow)
     - -75.4
     - -6.65
     - -33.3
     - 0
     - 0
     - 468,402
     - -
   * - top-clock-port, M8 every 10 um
     - 0b981f0 (draft)
     - top
     - detailed route, stopped
     - -
     - -
     - -
     - 0
     - 15,774
     - 468,402
     - -
   * - top-clock-port, clocks on M6 and M7
     - 0b981f0 (draft)
     - top
     - routed (flow)
     - -122.3
     - -6.92
     - -21.3
     - 0
     - 0
     - 468,402
     - -
   * - top-clock-port, M8 and M9 2 um
     - 0b981f0
     - top
     - routed, ECO (flow)
     - -62.7
     - -0.71
     - -1.6
     - 0
     - 5
     - 468,402
     - -
   * - top-clock-port, M9 2 um
     - a5bc103
     - top
     - routed, ECO (flow)
     - -75.4
     - -6.76
     - -26.7
     - 0
     - 0
     - 468,402
     - -
   * - flat-timing, a5bc103
     - a5bc103
     - top with slices
     - flat timing
     - -77.0
     - -8.11
     - -14.0
     - -
     - -
     - -
     - -
   * - top-eco-repair, repair on extracted wires
     - f7faf17 (draft)
     - top
     - ECO, sign-off slack
     - -77.1
     - -6.13
     - +6.1
     - 0
     - -
     - 468,402
     - -
   * - top-eco-repair, 30 ps margin, lane 0 unpadded
     - f7faf17 (draft)
     - top
     - ECO, sign-off slack
     - -77.5
     - -6.89
     - +11.4
     - 0
     - -
     - 468,402
     - -
   * - top-eco-repair, 30 ps margin, mid gates unpadded
     - f7faf17 (draft)
     - top
     - ECO, sign-off slack
     - -67.4
     - -3.38
     - +6.8
     - 0
     - -
     - 468,402
     - -
   * - top-eco-repair, 5 ps margin, mid gates unpadded
     - dc2c113
     - top
     - ECO, sign-off slack
     - -67.0
     - -2.40
     - +9.6
     - 0
     - 0
     - 468,402
     - -
   * - flat-timing, dc2c113
     - dc2c113
     - top with slices
     - flat timing
     - -65.8
     - -2.93
     - +5.5
     - -
     - -
     - -
     - -
   * - top-useful-skew, step on
     - dc2c113 (draft of 2be93fe)
     - top
     - ECO, sign-off slack (func)
     - -72.5
     - -2.24
     - +0.2
     - 0
     - -
     - 468,402
     - -
   * - top-grid-bumps, bumps on M8 crossings
     - dc2c113 (supply table not committed)
     - top
     - sign-off ir
     - -
     - -
     - -
     - -
     - -
     - 468,402
     - -
   * - top-grid-bumps, M8 every 20 um
     - 2cac5fd
     - top
     - whole sign-off but drc
     - -55.2
     - -1.10
     - -7.8
     - 0
     - not run
     - 468,402
     - -
   * - flat-timing, 2cac5fd
     - 2cac5fd
     - top with slices
     - flat timing
     - -48.5
     - -2.83
     - -5.8
     - -
     - -
     - -
     - -
   * - top-miss-credit, trial
     - 35874ef (three threads)
     - top
     - ECO, sign-off slack
     - -47.3
     - -0.83
     - -0.4
     - 0
     - -
     - 468,402
     - -
   * - rtl-mends, slice
     - fed14cd
     - slice
     - routed, whole sign-off
     - -10.7
     - -0.05
     - +1.7
     - 0
     - 0
     - 28,160
     - 52,205
   * - rtl-mends, top
     - fed14cd
     - top
     - routed, sign-off but drc
     - -50.0
     - -0.90
     - -5.0
     - 0
     - 0
     - 468,402
     - 135,637

Area is the core outline. Cells count standard cells without taps, end caps
and fill.

Records
-------

- ``bench-throughput.rst``: the fill port's ready capped the workload at 2,458
  lookups per 1,000 cycles.
- ``four-state.rst``: unknown control outputs in four-state simulation.
- ``slice-first-layout.rst``: the slice through routing, and the 100 ps
  boundary share after the clock tree.
- ``top-first-placement.rst``: the top's first placement, long spine paths and
  congestion at the slice pin edges.
- ``top-rtl-timing.rst``: copied broadcast registers and shorter spine logic.
- ``slice-closure.rst``: the slice's port budget attempts and its whole
  sign-off.
- ``top-spine-210.rst``: spine width against congestion, the clock trunk, and the
  first routing of the top (R4, R5).
- ``mutants.rst``: the mutant runs and their survivors.
- ``top-routing.rst``: placement for routing at the spine's top right corner,
  slice views from the final stage, and the top's final run to GDS (R4, R5).
- ``flat-timing.rst``: flat timing of the top with its slices, per-instance
  insertion and boundary slack.
- ``scan-shift.rst``: the scan shift of every chain at both levels.
- ``scan-shift-power.rst``: power and static IR drop of both levels while
  shifting, against the functional workload, and the layouts and commits of
  each figure.
- ``top-fixes.rst``: gate-level runs, the reset crossing, supply bumps, the
  SLVT swap and the rebuilt top with its whole sign-off run.
- ``tall-outline.rst``: the 128 x 220 um slice and 488 x 959.84 um top, the
  slice's input window, and the top's ECO stage.
- ``top-clock-port.rst``: the clock port's driver and first buffer, the
  trunk's routing layers, the upper supply straps and the ECO's hold buffers.
- ``top-eco-repair.rst``: repair on extracted wires in the ECO stage, the mid
  station's return lane clock, and the top's drop with each slice's power
  drawn at its crossings.
- ``top-useful-skew.rst``: a step in the ECO that moves whole clock roots
  for setup, and why it stays off.
- ``top-grid-bumps.rst``: the supply bumps moved onto M8 crossings and M8
  straps every 20 um, and the top's whole sign-off of that layout.
- ``top-miss-credit.rst``: the miss credit counter behind ``miss_ready``.
- ``rtl-mends.rst``: the mends of the request credits, the register handshake
  across a core reset and two miss-table bypasses, the flow gate's marker
  report and the supply bumps' rule, and the layout and sign-off of both
  levels built once from them.
- ``signoff/``: excerpts of the whole sign-off runs of both levels.
