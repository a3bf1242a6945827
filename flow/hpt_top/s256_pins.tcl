source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_1_floorplan
source $::env(RESULTS_DIR)/plan.tcl

# PINS OF THE 1.0 GHZ TOP, SPREAD OVER THE WIDER SPINE
# Every signal pin keeps the edge, layer and shape that the 1.0 GHz top's routed DEF gives it, so groups and
# order stay as the chip knows them. Its place along the edge is stretched from the 1.0 GHz spine to this
# one and put on the nearest track of its layer.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set frozen_plan [open $::env(FROZEN_PLAN)]
set frozen_text [read $frozen_plan]
close $frozen_plan
if {![regexp {"spine": \[\s*([0-9.]+),\s*([0-9.]+)\s*\]} $frozen_text -> old_west old_east]} {
  error "no spine in $::env(FROZEN_PLAN)"
}
lassign $plan_spine new_west new_east
set stretch [expr {($new_east - $new_west) / ($old_east - $old_west)}]

proc nearest_track {layer x} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set best ""
  foreach track [$grid getGridX] {
    if {$best eq "" || abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  return $best
}

set def [open $::env(FROZEN_PINS_DEF)]
set scale 1.0
set in_pins 0
set placed 0
array set taken {}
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
    set old_x [expr {$x * $scale / [$block getDefUnits]}]
    set new_x [expr {$new_west + ($old_x - $old_west) * $stretch}]
    set db_layer [$tech findLayer $layer]
    set track [nearest_track $db_layer [microns $new_x]]
    if {[info exists taken($layer,$track)]} {
      error "pins $taken($layer,$track) and $name fall on one $layer track at [ord::dbu_to_microns $track] um"
    }
    set taken($layer,$track) $name
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $db_layer \
      [expr {$track + round($x1 * $scale)}] [expr {round(($y + $y1) * $scale)}] \
      [expr {$track + round($x2 * $scale)}] [expr {round(($y + $y2) * $scale)}]
    $pin setPlacementStatus PLACED
    incr placed
  }
}
close $def

set ports [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]]
if {$placed != $ports} { error "placed $placed pins from $::env(FROZEN_PINS_DEF), the netlist has $ports signal ports" }
puts "pins: $placed placed from $::env(FROZEN_PINS_DEF), stretched by [format %.4f $stretch]"

save_stage 2_2_pins
