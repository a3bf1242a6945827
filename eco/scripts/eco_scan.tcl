# SPINE CHAINS
set chain_of [dict create]
set chain_length [dict create]
set roots [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain scan_in scan_out
  set flops [trace_chain $scan_in $scan_out]
  dict set chain_length $scan_in [llength $flops]
  foreach flop $flops {
    dict set chain_of [$flop getName] $scan_in
  }
  puts "eco: chain $scan_in to $scan_out holds [llength $flops] flops"
}

proc root_of {inst} {
  global roots
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $roots $name]} {
    dict set roots $name [clock_root $net]
  }
  return [dict get $roots $name]
}

# NEW REGISTERS ON CLOCK AND CHAIN
# A new flop takes the clock leaf and scan enable net of the nearest flop
# of its clock in the spine's chains, and enters that chain just ahead of
# it, so no chain end or lockup latch moves.
foreach entry $new_registers {
  lassign $entry flop clock
  lassign [center $flop] x y
  set best ""
  set best_distance 0
  dict for {name scan_in} $chain_of {
    if {[dict get $chain_length $scan_in] >= $::env(SCAN_MAX_LENGTH)} {
      continue
    }
    set other [$block findInst $name]
    if {[root_of $other] ne $clock} {
      continue
    }
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spine chain flop on $clock with room for [$flop getName]"
  }
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  set scan_input [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $scan_input
  set scan_in [dict get $chain_of [$best getName]]
  dict incr chain_length $scan_in
  dict set chain_of [$flop getName] $scan_in
  puts [format "eco: %s on clock leaf %s, in chain %s ahead of %s (%.1f um), which now holds %d flops" \
    [$flop getName] [[[$best findITerm CLK] getNet] getName] $scan_in [$best getName] \
    [ord::dbu_to_microns $best_distance] [dict get $chain_length $scan_in]]
}
