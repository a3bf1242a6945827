source $::env(SCRIPTS_DIR)/detail_place.tcl

# INPUT BUFFERS AT THEIR PINS
# S256's pins keep the 1.0 GHz order on the logic columns, so a pin can stand
# 50 um from the logic that it feeds. The lone buffer on each input pin's net
# is moved next to its pin, so that the long wire runs behind the buffer, where
# the top's timing view holds it, and not on the pin's net, which the view
# lumps into the pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
puts "port buffers: $moved moved to their pins"

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_3_detail_place
write_verilog $::env(RESULTS_DIR)/3_3_detail_place.v
