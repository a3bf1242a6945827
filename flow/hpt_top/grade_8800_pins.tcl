source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_1_floorplan

# PINS OF THE 1.0 GHZ TOP
# The grade is a drop-in for the 1.0 GHz top, so every signal pin gets the layer and the shape that the 1.0 GHz
# top's routed DEF gives it, instead of a place from the pin placer. The shapes are copied by the database,
# because the placer centres a pin and rounds an odd height.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set def [open $::env(FROZEN_PINS_DEF)]
set scale 1.0
set in_pins 0
set placed 0
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} { set scale [expr {double([$block getDefUnits]) / $units}] }
  if {[regexp {^PINS } $line]} { set in_pins 1; continue }
  if {!$in_pins} continue
  if {[regexp {^END PINS} $line]} break
  if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
    set signal [expr {![regexp {USE (POWER|GROUND)} $rest]}]
    set layer ""
    continue
  }
  if {!$signal} continue
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} continue
  if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    set term [$block findBTerm $name]
    if {$term eq "NULL" || $layer eq "" || $orient ne "N"} {
      error "pin $name of $::env(FROZEN_PINS_DEF): no such port, no layer or orientation $orient"
    }
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
      [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    $pin setPlacementStatus PLACED
    incr placed
  }
}
close $def

set ports [llength [lsearch -all -inline -not -regexp [lmap term [[ord::get_db_block] getBTerms] {$term getSigType}] {POWER|GROUND}]]
if {$placed != $ports} { error "placed $placed pins from $::env(FROZEN_PINS_DEF), the netlist has $ports signal ports" }
puts "pins: $placed placed as in $::env(FROZEN_PINS_DEF)"

save_stage 2_2_pins
