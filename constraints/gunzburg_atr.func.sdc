# Gunzburg-ATR top, functional mode (ps, fF)

# core_clk and axi_clk
# Both come from one PLL and axi_clk rises with every other core_clk edge, so
# paths between them are ordinary single-cycle synchronous paths.
create_clock -name core_clk -period 909 [get_ports clk]
create_clock -name axi_clk -period 1818 [get_ports aclk]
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
# Held low in the functional mode, the chains are timed in the shift mode.
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Engine export
set_input_delay {*}$core -max 360 [get_ports -filter "direction == input" export*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" export*]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" export*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" export*]

# Raster reads and responses
set_input_delay {*}$core -max 360 [get_ports -filter "direction == input" raster*_read_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" raster*_read_*]
set_output_delay {*}$core -max 450 [get_ports {raster*_read_ready raster*_response_*}]
set_output_delay {*}$core -min 0 [get_ports {raster*_read_ready raster*_response_*}]

# Raster retirements
set_input_delay {*}$core -max 410 [get_ports -filter "direction == input" raster*_retire_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" raster*_retire_*]
set_output_delay {*}$core -max 450 [get_ports raster*_retire_ready]
set_output_delay {*}$core -min 0 [get_ports raster*_retire_ready]

# Core reset
set_input_delay {*}$core -max 360 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan ports, half a core cycle outside
set_input_delay {*}$core -max 455 [get_ports {scan_enable scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_enable scan_in*}]
set_output_delay {*}$core -max 455 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AXI4-Lite and its reset
set_input_delay {*}$axi -max 900 [get_ports -filter "direction == input" {s_axi_* aresetn}]
set_input_delay {*}$axi -min 0 [get_ports -filter "direction == input" {s_axi_* aresetn}]
set_output_delay {*}$axi -max 900 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -min 0 [get_ports -filter "direction == output" s_axi_*]
