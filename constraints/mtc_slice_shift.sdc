# clock
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test pins
if {![info exists ::mtc_scan_free]} {
  # shift mode, every scan flop takes its chain input
  set_case_analysis 1 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# typical-only sram views
foreach macro {fakeram_256x128 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port budgets from the mean clock arrival at the registers
# Functional ports keep the slice's share of 100 ps while shifting.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set slice_share 100
set outside [expr {$period - $slice_share}]
# Hold share of the spine. Its lane register launches at the mean clock
# arrival, and at the fast corner its clock to output is at least 30 ps (the
# x1 SLVT scan flop at its least load, 24 ps, and the inverter behind QN).
# The lane wire and repeater to the slice pin add at least 20 ps, so no input
# changes sooner than 50 ps after the mean.
set spine_hold 50

# scan chains
# The top links each slice chain to its port through the spine without a
# register, so each side of a link gets half the shift period.
set chain_half [expr {$period / 2}]
set_input_delay {*}$core -max $chain_half [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $chain_half [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
if {[info exists ::mtc_scan_free]} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# functional ports, quiet while shifting
set functional_inputs [get_ports {rst_core_n lkp_valid* lkp_hash* lkp_tag* ret_grant* mis_grant fil_valid fil_hash* fil_data* cfg_invalidate cfg_inject}]
set functional_outputs [get_ports {lkp_credit ret_req* ret_valid* ret_hit ret_tag* ret_data* mis_req mis_valid mis_hash* fil_credit evt_* cfg_busy cfg_armed}]
set_input_delay {*}$core -max $outside $functional_inputs
set_input_delay {*}$core -min $spine_hold $functional_inputs
set_output_delay {*}$core -max $outside $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs
