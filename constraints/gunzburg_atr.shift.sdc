# Gunzburg-ATR top, scan shift mode (ps, fF)

# core_clk and axi_clk, both at the shift rate
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Offset between clk and aclk at the pins
# The chip's clock tree may bring aclk up to 30 ps before or after clk
# (Integration, Clocks and resets), so paths between the two clocks carry that
# much more uncertainty each way.
set clock_offset 30
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -setup [expr {27 + $clock_offset}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + $clock_offset}] -from [get_clocks $from] -to [get_clocks $to]
}

# Scan enable
# Held high while the chains shift.
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Every port, half the shift cycle outside, on the clock of its interface
set axi_inputs [get_ports -filter "direction == input" {s_axi_* aresetn}]
set core_inputs [get_ports -filter "direction == input" {export* raster* rst_n scan_*}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$axi -max 5000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$core -max 5000 [get_ports -filter "direction == output" {export* raster* scan_*}]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" {export* raster* scan_*}]
set_output_delay {*}$axi -max 5000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -min 0 [get_ports -filter "direction == output" s_axi_*]
