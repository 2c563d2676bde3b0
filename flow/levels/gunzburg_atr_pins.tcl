# Top pins
array set pin_layers {horizontal M4 vertical {M5 M7}}
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set quarter [expr {($die_right - $die_left) / 4}]

# Clocks, resets, AXI and scan inputs on the west edge
# The clock enters level with the south band, where its trunk runs.
set_io_pin_constraint -pin_names clk -region left:3-9
set_io_pin_constraint -pin_names [port_names aclk rst_n aresetn s_axi_* scan_enable scan_in*] -region left:*

# Scan outputs on the east edge
# Every top chain ends in the top's own flops at the east end of the strip, and
# the scan ports keep a 455 ps budget in the functional mode too.
set_io_pin_constraint -pin_names [port_names scan_out*] -region right:*

# Engine export above its slice's centre, inside the engine's quarter. The
# span matches the slice's own export pins, so the wires drop straight down.
set export_span 48.0
for {set engine 0} {$engine < 4} {incr engine} {
  set box [[[ord::get_db_block] findInst u_slice$engine] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set low [expr {max($centre - $export_span / 2, $engine * $quarter)}]
  set high [expr {min($centre + $export_span / 2, ($engine + 1) * $quarter)}]
  if {$centre < $engine * $quarter || $centre > ($engine + 1) * $quarter} {
    puts "WARNING: slice $engine centre [format %.1f $centre] lies outside engine $engine's span"
  }
  set_io_pin_constraint -pin_names [port_names export${engine}_*] -region top:$low-$high
}

# Raster ports at the end of each raster unit's span nearest the crossbar
foreach {raster side width} {0 east 26.0 1 east 23.0 2 west 22.0 3 west 20.0} {
  if {$side eq "east"} {
    set high [expr {($raster + 1) * $quarter}]
    set low [expr {$high - $width}]
  } else {
    set low [expr {$raster * $quarter}]
    set high [expr {$low + $width}]
  }
  set_io_pin_constraint -pin_names [port_names raster${raster}_*] -region bottom:$low-$high
}
