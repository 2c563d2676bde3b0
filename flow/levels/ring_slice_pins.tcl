# Ring slice pins
array set pin_layers {horizontal M4 vertical M5}
lassign [ord::get_die_area] die_left die_bottom die_right die_top

# Engine export on the north edge, centred under the engine's own pins
set export_span 48.0
set centre [expr {($die_left + $die_right) / 2}]
set_io_pin_constraint -pin_names [port_names export_*] \
  -region top:[expr {$centre - $export_span / 2}]-[expr {$centre + $export_span / 2}]

# Link on the east edge, which faces the crossbar in every placement of the
# slice (R0 west of it, MY east of it). The clock pin sits low, next to the
# top's south band where the clock branches run.
set_io_pin_constraint -pin_names clk -region right:[expr {$die_bottom + 2}]-[expr {$die_bottom + 6}]
set link [lsearch -all -inline -not -glob [port_names *] export_*]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $link clk] -region right:*
