foreach name {DESIGN SIDE COUNT LEFS LIBS NETLIST SPEF SDC REGISTERS PREFIX REPORTS} {
    if {![info exists ::env(PATHS_$name)] || $::env(PATHS_$name) eq ""} {
        puts "PATHS error: PATHS_$name is not set"
        exit 1
    }
}
set reports $::env(PATHS_REPORTS)
set side $::env(PATHS_SIDE)
set count $::env(PATHS_COUNT)
file mkdir $reports
file delete $reports/paths.rpt

# LIBRARIES AND NETLIST
# Loaded as make worst_paths loads a run: the LEFs make the macros and the slice blocks known as such, so
# that the port budgets' mean clock arrival leaves them out as sign-off does.
suppress_message STA 1212
foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_DESIGN)

# PARASITICS AND CONSTRAINTS
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Loads set by the constraints are timed right only once the parasitics are read after them.
read_spef $::env(PATHS_SPEF)

# CHANGED LOGIC
# Register names hold brackets and dollars, so each is looked up as a name and must match one instance.
set table [open $reports/paths.tsv w]
set flops {}
foreach flop [all_registers -cells -edge_triggered] {
    dict set flops [get_full_name $flop] 1
}
set registers {}
set handle [open $::env(PATHS_REGISTERS)]
foreach name [split [read $handle] \n] {
    if {$name eq ""} {
        continue
    }
    set instance [sta::find_instance $name]
    if {$instance in {"" NULL}} {
        puts "PATHS error: register $name is not in $::env(PATHS_NETLIST)"
        exit 1
    }
    if {![dict exists $flops $name]} {
        puts "PATHS error: $name is no flop in $::env(PATHS_NETLIST)"
        exit 1
    }
    lappend registers $instance
    puts $table [join [list register $name [get_property $instance ref_name]] \t]
}
close $handle

set new_cells [get_cells -quiet $::env(PATHS_PREFIX)*]
if {![llength $new_cells]} {
    puts "PATHS error: no cell named $::env(PATHS_PREFIX)* in $::env(PATHS_NETLIST)"
    exit 1
}
set new_outputs [get_pins -quiet -of_objects $new_cells -filter "direction == output"]
if {![llength $new_outputs]} {
    puts "PATHS error: the cells named $::env(PATHS_PREFIX)* have no output"
    exit 1
}
puts $table [join [list cells [llength $new_cells] [llength $new_outputs]] \t]

# PATHS
proc picoseconds {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

proc name_of {object} {
    expr {$object in {"" NULL} ? "-" : [get_full_name $object]}
}

# Writes each path end with its points, and keeps what its full report needs.
proc list_paths {list ends} {
    set rank 0
    foreach end $ends {
        incr rank
        set start [get_property $end startpoint]
        puts $::table [join [list path $list $rank [picoseconds [$end slack]] [$end check_role] [name_of $start] \
            [name_of [$end pin]] [name_of [get_property $end startpoint_clock]] [name_of [$end target_clk]]] \t]
        foreach point [get_property $end points] {
            set pin [$point pin]
            set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
            puts $::table [join [list point $list $rank [name_of $pin] $cell [get_property $pin direction] \
                [$point edge] [picoseconds [$point arrival]]] \t]
        }
        lappend ::listed [list $list [expr {[$start is_top_level_port] ? $start : [$start instance]}] [$end pin]]
    }
    return $rank
}

# Each search frees the path ends of the one before, so a list is written out before the next search.
set listed {}
set found [list_paths to_register [lrange [find_timing_paths -path_delay $side -to $registers \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]]
incr found [list_paths through_new [lrange [find_timing_paths -path_delay $side -through $new_outputs \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]]
puts $table [join [list worst $side [picoseconds [sta::worst_slack_cmd $side]]] \t]
close $table

# FULL REPORTS
# Each report searches again, so the reports come last, and a path through the new cells is reported
# through them, not as the worst path between its ends.
set reported {}
foreach path $listed {
    lassign $path list from to
    if {[list $from $to] in $reported} {
        continue
    }
    lappend reported [list $from $to]
    set through [expr {$list eq "through_new" ? [list -through $new_outputs] : {}}]
    report_checks -path_delay $side -from $from {*}$through -to $to -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 >> $reports/paths.rpt
}
puts "PATHS done $found"
