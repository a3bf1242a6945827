foreach name {MODE CORNER LIBS SDC TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SLICES REPORTS} {
    if {![info exists ::env(FLAT_$name)] || $::env(FLAT_$name) eq ""} {
        puts "FLAT error: FLAT_$name is not set"
        exit 1
    }
}
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# LIBRARIES
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hpt_top

# A copy that is missing or left unlinked would drop its paths without a word.
foreach copy $::env(FLAT_SLICES) {
    set inside [llength [get_cells -quiet $copy/*]]
    if {$inside == 0} {
        puts "FLAT error: $copy holds no cells after linking"
        exit 1
    }
    puts "FLAT cells $copy $inside"
}

# PARASITICS
proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach copy $::env(FLAT_SLICES) {
        read_spef -path $copy $::env(FLAT_SLICE_SPEF)
    }
}
read_parasitics

# CONSTRAINTS
# The port budgets count from the built tree's mean arrival, so the clocks are propagated first.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints derate only its staging RAMs. The way RAMs inside the slices have a typical view
# only too, and take the 10% that the slice's constraints give them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Loads set by the constraints are timed right only once the parasitics are read after them.
read_parasitics

# ANNOTATION
# Drivers without parasitics count only where their net has a load: constant cells' spare outputs and unread
# inputs have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open $reports/annotation.rpt w]
puts $file $annotation
close $file
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set net [get_nets -quiet $name]
        set others 0
    } else {
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        set others 1
    }
    if {($port eq "" && $pin eq "") || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] > $others)} {
        lappend missing $name
    }
}
puts "FLAT unannotated_loads [llength $missing] [lrange $missing 0 4]"

# SLACK
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 4 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 4 > $reports/hold.rpt

# Paths through the slices' ports, which neither level's own run times whole.
set ports [get_pins -quiet [lmap copy $::env(FLAT_SLICES) { string cat $copy /* }]]
foreach {kind side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -through $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    report_checks -through $ports -path_delay $side -format full_clock_expanded -digits 4 > $reports/ports_$kind.rpt
    puts "FLAT ports_${kind}_ps $::env(FLAT_MODE) $::env(FLAT_CORNER) [expr {$worst eq "" ? "none" : [format %.2f $worst]}]"
}

# SLICE PORT GROUPS
# Only for the slice budgets table: the worst path through each group of slice pins, across the four copies.
if {[info exists ::env(FLAT_PORT_GROUPS)] && $::env(FLAT_PORT_GROUPS) ne ""} {
    foreach {group patterns} $::env(FLAT_PORT_GROUPS) {
        set pins [get_pins -quiet [concat {*}[lmap copy $::env(FLAT_SLICES) {
            lmap pattern $patterns { string cat $copy / $pattern }
        }]]]
        puts "FLAT group_pins $group [llength $pins]"
        foreach {kind side} {setup max hold min} {
            set worst ""
            set ends "- -"
            foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set ends "[get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
                }
            }
            set shown [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
            puts "FLAT group_${kind}_ps $::env(FLAT_MODE) $::env(FLAT_CORNER) $group $shown $ends"
        }
    }
}

puts "FLAT setup_ps $::env(FLAT_MODE) $::env(FLAT_CORNER) [format %.2f [worst_slack -max]]"
puts "FLAT hold_ps $::env(FLAT_MODE) $::env(FLAT_CORNER) [format %.2f [worst_slack -min]]"
puts "FLAT done"
