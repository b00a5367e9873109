# clock
set period 666.7
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test pins
# The flow sets mtc_scan_free before reading this file, so that scan_en stays
# free there and the shift paths get hold repair with the functional ones.
if {![info exists ::mtc_scan_free]} {
  # functional mode, no shift
  set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
# Timing views are written without the driver, because the abstract would
# otherwise count it into every arc.
if {![info exists ::mtc_no_driver]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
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
# Every slice port is registered next to its pin and the slice owns at most
# 100 ps of a boundary path, so the spine side gets the rest of the period.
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

# reset from the spine's reset pipeline
set_input_delay {*}$core -max $outside [get_ports rst_core_n]
set_input_delay {*}$core -min $spine_hold [get_ports rst_core_n]

# request lanes
set_input_delay {*}$core -max $outside [get_ports {lkp_valid* lkp_hash* lkp_tag*}]
set_input_delay {*}$core -min $spine_hold [get_ports {lkp_valid* lkp_hash* lkp_tag*}]
set_output_delay {*}$core -max $outside [get_ports lkp_credit]
set_output_delay {*}$core -min 0 [get_ports lkp_credit]

# returns
set_input_delay {*}$core -max $outside [get_ports ret_grant*]
set_input_delay {*}$core -min $spine_hold [get_ports ret_grant*]
set_output_delay {*}$core -max $outside [get_ports {ret_req* ret_valid* ret_hit ret_tag* ret_data*}]
set_output_delay {*}$core -min 0 [get_ports {ret_req* ret_valid* ret_hit ret_tag* ret_data*}]

# misses
set_input_delay {*}$core -max $outside [get_ports mis_grant]
set_input_delay {*}$core -min $spine_hold [get_ports mis_grant]
set_output_delay {*}$core -max $outside [get_ports {mis_req mis_valid mis_hash*}]
set_output_delay {*}$core -min 0 [get_ports {mis_req mis_valid mis_hash*}]

# fills
set_input_delay {*}$core -max $outside [get_ports {fil_valid fil_hash* fil_data*}]
set_input_delay {*}$core -min $spine_hold [get_ports {fil_valid fil_hash* fil_data*}]
set_output_delay {*}$core -max $outside [get_ports fil_credit]
set_output_delay {*}$core -min 0 [get_ports fil_credit]

# events and control
set_input_delay {*}$core -max $outside [get_ports {cfg_invalidate cfg_inject}]
set_input_delay {*}$core -min $spine_hold [get_ports {cfg_invalidate cfg_inject}]
set_output_delay {*}$core -max $outside [get_ports {evt_* cfg_busy cfg_armed}]
set_output_delay {*}$core -min 0 [get_ports {evt_* cfg_busy cfg_armed}]

# scan chains
# The chains shift only in the shift mode and are timed there. Here each side
# of a chain link keeps half a period, so the ports stay timed.
set chain_half [expr {$period / 2}]
set_input_delay {*}$core -max $chain_half [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $chain_half [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
if {[info exists ::mtc_scan_free]} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}
