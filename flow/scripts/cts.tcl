source $::env(SCRIPTS_DIR)/common.tcl
load_stage 3_3_detail_place
load_corners
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# RAM CLOCK PINS OFF THE ROOT
# The tree builder would give the RAMs a branch of their own, clocked well
# ahead of the registers that launch into them and capture from them. Their
# clock pins leave the root net here and join register leaves after the tree.
set parked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $::env(LEAF_CLOCK_PINS) [$master getName]]} {
    continue
  }
  foreach pin [dict get $::env(LEAF_CLOCK_PINS) [$master getName]] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/$pin has no clock"
    }
    lappend parked $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength $parked] RAM clock pins held off the tree"

# CLOCK TREE
# Estimates take the clock wires at M5's resistance, the layer that the
# tree's trunks are routed on, in place of the platform's average.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$::env(CTS_TOOL_ARGS)

# RAM CLOCK PINS ON REGISTER LEAVES
# A leaf qualifies when a tree buffer drives it, registers load it, and the
# way up to the clock port passes buffers only, so no clock gate lies
# between. Each RAM takes a leaf buffer of its own, beside its clock pins and
# fed from the same net as the nearest register leaf, so it is clocked at the
# registers' time while its heavy pins and long wire stay off their leaf.
proc ungated {net port_net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![ungated $net $port_net]} {
    continue
  }
  lappend leaves [list [[$driver findITerm A] getNet] {*}[$driver getLocation]]
}
if {[llength $parked] && ![llength $leaves]} {
  error "no register leaf found for the RAM clock pins"
}

set rams [dict create]
foreach iterm $parked {
  dict lappend rams [$iterm getInst] $iterm
}
set leaf_master [[ord::get_db] findMaster $::env(CTS_RAM_LEAF_BUF)]
dict for {inst iterms} $rams {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf parent lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $leaf_master "[$inst getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on its own leaf from %s, whose nearest leaf buffer stands %.1f um away" \
    [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement

# PORT BUDGETS FOLLOW THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# SETUP AND HOLD REPAIR
# Hold is repaired at both corners with a margin, because hold inside the
# block reads a few picoseconds worse once timed flat with the top.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
