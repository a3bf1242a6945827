foreach name {ROLE LEVEL MODE CORNER LIBS NETLIST SPEF SDC OUT} {
    if {![info exists ::env(SDC_$name)] || $::env(SDC_$name) eq ""} {
        puts "SDC error: SDC_$name is not set"
        exit 1
    }
}
set role $::env(SDC_ROLE)

# LIBRARIES AND LAYOUT
# Physical cells (taps, fill, decap) have no timing view and are linked as empty boxes.
suppress_msg 1212 198
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
# The own constraints are resolved on sign-off's own database where it is given, as sign-off resolves them.
if {[info exists ::env(SDC_ODB)] && $::env(SDC_ODB) ne ""} {
    read_db $::env(SDC_ODB)
} else {
    read_verilog $::env(SDC_NETLIST)
    link_design $::env(SDC_LEVEL)
}

# CONSTRAINTS
# The project's constraints resolve the port budgets against the propagated tree, so the parasitics come
# first. Loads set by either file are timed right only once the parasitics are read after them.
if {$role eq "own"} {
    read_spef $::env(SDC_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SDC_SDC)
    foreach name {at_mean_arrival mean_clock_arrival} {
        if {[info commands $name] ne ""} {
            puts "SDC error: $name is defined after reading $::env(SDC_SDC)"
            exit 1
        }
    }
}
read_spef $::env(SDC_SPEF)

# SLACK
# Every port's own slack shows a budget that moved, even where it leaves the worst path alone.
set file [open $::env(SDC_OUT)/ports.txt w]
set ports {}
foreach port [get_ports *] {
    lappend ports [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
foreach entry [lsort -index 0 $ports] {
    puts $file [join $entry]
}
close $file
report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(SDC_OUT)/setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $::env(SDC_OUT)/hold.rpt
puts "SDC setup_ps [format %.4f [worst_slack -max]]"
puts "SDC hold_ps [format %.4f [worst_slack -min]]"

# WRITTEN CONSTRAINTS
if {$role eq "own"} {
    write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)/written.sdc
}
puts "SDC done"
