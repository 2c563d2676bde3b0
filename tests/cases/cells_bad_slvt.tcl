# Two cells in five swapped to their SLVT twins, for the cell mix check's own test
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+_ASAP7_75t_)(L|R)$} $name -> stem vt]} continue
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  if {[incr index] % 5 < 2} {
    $inst swapMaster [$db findMaster ${stem}SL]
    incr swapped
  }
}
puts "info  mutation: $swapped cells swapped to SLVT"
