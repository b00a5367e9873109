# clocks
create_clock -name clk_core -period 666.7 [get_ports clk_core]
create_clock -name clk_csr -period 10000 [get_ports clk_csr]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode pins
# The flow sets mtc_scan_free before reading this file and leaves both pins
# free, so that the shift paths get hold repair with the functional ones.
if {![info exists ::mtc_scan_free]} {
  # functional mode, no shift
  set_case_analysis 0 [get_ports scan_en]
  # functional mode, resets through their synchronizers
  set_case_analysis 0 [get_ports scan_mode]
}

# port drive and load
# Every port, clk_core too, is driven as the port limits give; the trunk's
# first buffer stands at the clock port, so that the driver sees a short net.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_max_transition 320 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# typical-only views
# The SRAMs (in flat timing) and a slice view characterized at the typical
# corner alone have no slow or fast model, so they get twice the margin.
foreach macro {fakeram_256x128 fakeram7_64x28} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}
foreach cell [get_lib_cells -quiet */mtc_slice] {
  if {[regexp -nocase {(^|[_.])(tt|typ)} [get_full_name $cell]]} {
    set_timing_derate -early 0.90 -cell_delay $cell
    set_timing_derate -late 1.10 -cell_delay $cell
  }
}

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set csr [at_mean_arrival clk_csr]

# requests and returns, top edge
set_input_delay {*}$core -max 233 [get_ports {req_valid* req_key* req_tag*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid* req_key* req_tag*}]
set_output_delay {*}$core -max 233 [get_ports {req_ready* rsp_*}]
set_output_delay {*}$core -min 0 [get_ports {req_ready* rsp_*}]

# misses and fills, bottom edge
set_input_delay {*}$core -max 267 [get_ports {miss_ready fill_valid fill_key* fill_data*}]
set_input_delay {*}$core -min 0 [get_ports {miss_ready fill_valid fill_key* fill_data*}]
set_output_delay {*}$core -max 267 [get_ports {miss_valid miss_key* fill_ready}]
set_output_delay {*}$core -min 0 [get_ports {miss_valid miss_key* fill_ready}]

# bvh node bus, bottom to top
set_input_delay {*}$core -max 333 [get_ports {bvh_in_valid bvh_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {bvh_in_valid bvh_in_data*}]
set_output_delay {*}$core -max 333 [get_ports {bvh_in_ready bvh_out_*}]
set_output_delay {*}$core -min 0 [get_ports {bvh_in_ready bvh_out_*}]

# register port
set_input_delay {*}$csr -max 4000 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$csr -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$csr -max 4000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$csr -min 0 [get_ports {csr_ack csr_rdata*}]

# scan chains, last bit on clk_csr
set scan_width [llength [get_ports scan_in*]]
set csr_chain [expr {$scan_width - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $csr_chain} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 333 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 333 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$csr -max 333 [get_ports "scan_in\[$csr_chain\]"]
set_input_delay {*}$csr -min 0 [get_ports "scan_in\[$csr_chain\]"]
set_output_delay {*}$csr -max 333 [get_ports "scan_out\[$csr_chain\]"]
set_output_delay {*}$csr -min 0 [get_ports "scan_out\[$csr_chain\]"]
# The chains move only while scan_en is high, at the 100 MHz shift clock,
# which is 15 core periods. The setup check is moved out by that much.
set_multicycle_path 15 -setup -from $core_scan_in
# hold stays on the launching edge, as for any path
set_multicycle_path 14 -hold -from $core_scan_in
# outputs of the same chains, 15 core periods as above
set_multicycle_path 15 -setup -to $core_scan_out
# hold stays on the launching edge, as for any path
set_multicycle_path 14 -hold -to $core_scan_out

# asynchronous resets
set_input_delay {*}$core -max 0 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$csr -max 0 [get_ports rst_csr_n]
set_input_delay {*}$csr -min 0 [get_ports rst_csr_n]
# The resets are asynchronous at the ports and enter through two-flop
# synchronizers, so each is bounded to one core period.
# The ports' input delay already holds the mean clock arrival, so the bound
# keeps the clock latency of both ends.
set_max_delay 666.7 -from [get_ports {rst_core_n rst_csr_n}]
# asynchronous reset ports, no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_csr_n}]

# register port crossings
# Only the request and acknowledge levels cross, each through a two-flop
# synchronizer. Address, write data and read data are held stable by the
# handshake, so each direction is bounded to one core period.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk_core]
# request side of the handshake, asynchronous clocks
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
# acknowledge side, one core period like the request side
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_csr]
# acknowledge side of the handshake, asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
