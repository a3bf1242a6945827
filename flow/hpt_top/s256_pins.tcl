source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_1_floorplan
source $::env(RESULTS_DIR)/plan.tcl

# PINS OF THE 1.0 GHZ TOP, OVER THE SPINE'S LOGIC COLUMNS
# Every signal pin keeps the edge, layer and shape that the 1.0 GHz top's routed DEF gives it, and the pins keep
# their order along each edge, so groups stay as the chip knows them. The RAM column blocks M1 to M4 nearly from
# edge to edge, and pins below it had no way to the logic but the strip under the RAMs and M6 over them (77
# tracks of global route overflow there on the first build), so the 1.0 GHz spine is mapped onto the two logic
# columns only. Pins of one edge and layer keep the 1.0 GHz top's spacing of two tracks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set frozen_plan [open $::env(FROZEN_PLAN)]
set frozen_text [read $frozen_plan]
close $frozen_plan
if {![regexp {"spine": \[\s*([0-9.]+),\s*([0-9.]+)\s*\]} $frozen_text -> old_west old_east]} {
  error "no spine in $::env(FROZEN_PLAN)"
}
lassign $plan_spine new_west new_east

set column_west ""
set column_east ""
foreach macro $plan_macros {
  lassign $macro name x y orient
  set master [[$block findInst $name] getMaster]
  if {[$master getName] ne $::env(STAGING_MASTER)} continue
  set low [expr {$x - $::env(MACRO_HALO)}]
  set high [expr {$x + [ord::dbu_to_microns [$master getWidth]] + $::env(MACRO_HALO)}]
  if {$column_west eq "" || $low < $column_west} { set column_west $low }
  if {$column_east eq "" || $high > $column_east} { set column_east $high }
}
if {$column_west eq ""} { error "no $::env(STAGING_MASTER) in the plan" }
set west_length [expr {$column_west - $new_west}]
set logic_length [expr {$west_length + $new_east - $column_east}]

# place along the logic columns, from the 1.0 GHz spine
proc logic_x {old_x} {
  global old_west old_east new_west column_east west_length logic_length
  set along [expr {($old_x - $old_west) / ($old_east - $old_west) * $logic_length}]
  if {$along <= $west_length} {
    return [expr {$new_west + $along}]
  }
  return [expr {$column_east + $along - $west_length}]
}

set def [open $::env(FROZEN_PINS_DEF)]
set scale 1.0
set in_pins 0
set pins {}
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
    if {[$block findBTerm $name] eq "NULL" || $layer eq "" || $orient ne "N"} {
      error "pin $name of $::env(FROZEN_PINS_DEF): no such port, no layer or orientation $orient"
    }
    set edge [expr {$y * $scale > [[$block getDieArea] yMax] / 2 ? "north" : "south"}]
    set old_x [expr {$x * $scale / [$block getDefUnits]}]
    lappend pins [list $edge $layer [logic_x $old_x] $name [expr {round($x1 * $scale)}] \
      [expr {round(($y + $y1) * $scale)}] [expr {round($x2 * $scale)}] [expr {round(($y + $y2) * $scale)}]]
  }
}
close $def

# TRACKS
# The free tracks of a layer are those over the logic columns. In order along each edge and layer, each pin takes
# the nearest free track at least two past the one before; pins pushed past the spine's east end then move back
# west, keeping the same spacing.
set placed 0
foreach edge {north south} {
  foreach layer [lsort -unique [lmap pin $pins {lindex $pin 1}]] {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set free {}
    foreach track [lsort -integer [$grid getGridX]] {
      if {$track < [microns $new_west] || $track > [microns $new_east]} continue
      if {$track > [microns $column_west] && $track < [microns $column_east]} continue
      lappend free $track
    }
    set group [lsort -real -index 2 [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $pins $layer] $edge]]
    set slots {}
    set previous -2
    foreach pin $group {
      set want [microns [lindex $pin 2]]
      set slot 0
      while {$slot < [llength $free] - 1 && \
             abs([lindex $free [expr {$slot + 1}]] - $want) <= abs([lindex $free $slot] - $want)} {
        incr slot
      }
      set slot [expr {max($slot, $previous + 2)}]
      lappend slots $slot
      set previous $slot
    }
    set next [expr {[llength $free] + 1}]
    for {set k [expr {[llength $slots] - 1}]} {$k >= 0} {incr k -1} {
      set next [expr {min([lindex $slots $k], $next - 2)}]
      lset slots $k $next
    }
    if {[llength $slots] && [lindex $slots 0] < 0} {
      error "[llength $group] pins on the $edge edge need more free $layer tracks than the logic columns have"
    }
    foreach pin $group slot $slots {
      lassign $pin - - x name x1 y1 x2 y2
      set track [lindex $free $slot]
      set term [$block findBTerm $name]
      foreach old [$term getBPins] { odb::dbBPin_destroy $old }
      set bpin [odb::dbBPin_create $term]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$track + $x1}] $y1 [expr {$track + $x2}] $y2
      $bpin setPlacementStatus PLACED
      incr placed
    }
  }
}

set ports [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]]
if {$placed != $ports} { error "placed $placed pins from $::env(FROZEN_PINS_DEF), the netlist has $ports signal ports" }
puts "pins: $placed placed from $::env(FROZEN_PINS_DEF) on the logic columns, [format %.3f $west_length] um west and [format %.3f [expr {$logic_length - $west_length}]] um east of the RAM column"

save_stage 2_2_pins
