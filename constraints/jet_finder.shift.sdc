# ---------------------------------------------------------------------------
# jet_finder.shift.sdc : top-level constraints, scan shift mode
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester shifts both clocks at 20 MHz, in phase. They stay one
# synchronous pair, with no groups.
set clk_period  50.0
set aclk_period 50.0
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode: every flop takes its scan input and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: every asynchronous reset comes from its pin through the bypass.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every port keeps its functional delay outside the block, counted from the
# mean clock arrival at the registers, and a hold check from 0 ns.
set core [at_mean_arrival clk]
set axi  [at_mean_arrival aclk]

# Towers, west edge: 2.9 ns outside each way
set_input_delay  {*}$core -max 2.9 [get_ports {tower_data[*] tower_valid}]
set_input_delay  {*}$core -min 0.0 [get_ports {tower_data[*] tower_valid}]
set_output_delay {*}$core -max 2.9 [get_ports tower_ready]
set_output_delay {*}$core -min 0.0 [get_ports tower_ready]

# Jets, east edge: 3.2 ns outside each way
set_input_delay  {*}$core -max 3.2 [get_ports jet_ready]
set_input_delay  {*}$core -min 0.0 [get_ports jet_ready]
set_output_delay {*}$core -max 3.2 [get_ports {jet_data[*] jet_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {jet_data[*] jet_valid}]

# AXI4-Lite, south edge: 7.1 ns outside each way against aclk
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi -max 7.1 $axi_inputs
set_input_delay  {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.1 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Scan ports
# 2.0 ns outside, as in functional mode. Bit 19 is the aclk chain.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in  [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay  {*}$core -max 2.0 $clk_scan_in
set_input_delay  {*}$core -min 0.0 $clk_scan_in
set_output_delay {*}$core -max 2.0 $clk_scan_out
set_output_delay {*}$core -min 0.0 $clk_scan_out
set_input_delay  {*}$axi  -max 2.0 [get_ports {scan_in[19]}]
set_input_delay  {*}$axi  -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$axi  -max 2.0 [get_ports {scan_out[19]}]
set_output_delay {*}$axi  -min 0.0 [get_ports {scan_out[19]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# rst_n and aresetn are asynchronous and reach every reset pin through the
# bypass, so they get a settle bound of one shift period instead of an
# input delay.
set_max_delay -ignore_clock_latency $clk_period  -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $aclk_period -from [get_ports aresetn]
# Asynchronous assertion: no hold relation with either clock.
set_false_path -hold -from [get_ports {rst_n aresetn}]
