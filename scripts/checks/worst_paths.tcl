foreach name {DESIGN MODE CORNER SIDE COUNT LEFS LIBS NETLIST SPEF SDC MACROS REPORTS} {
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
# The LEFs make the macros and the slice blocks known as such, so that the port budgets' mean clock
# arrival leaves them out as sign-off does.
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

# PATHS
proc picoseconds {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

proc name_of {object} {
    expr {$object in {"" NULL} ? "-" : [get_full_name $object]}
}

# The graph holds each arc's delay or check before derating.
proc underated {pin roles from_edge to_edge} {
    set found ""
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        foreach arc [$edge timing_arcs] {
            if {[$arc role] in $roles && [$arc from_edge_name] eq $from_edge && [$arc to_edge_name] eq $to_edge} {
                set found [list [$edge from_pin] [$edge arc_delay $arc [lindex [sta::scenes] 0] $::side]]
            }
        }
    }
    $edges finish
    return $found
}

# Latest (setup) or earliest (hold) arrival of the clock's rising edge at a macro's clock pin.
proc clock_arrival {pin clock} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $::side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} {
            continue
        }
        set time [$path arrival]
        if {$found eq "" || ($::side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# Writes each path end with its points and RAM arcs, and keeps what its full report needs.
proc list_paths {list ends} {
    set rank 0
    foreach end $ends {
        incr rank
        set start [get_property $end startpoint]
        puts $::table [join [list path $list $rank [picoseconds [$end slack]] [$end check_role] [name_of $start] \
            [name_of [$end pin]] [name_of [get_property $end startpoint_clock]] [name_of [$end target_clk]]] \t]
        set points [get_property $end points]
        foreach point $points {
            set pin [$point pin]
            set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
            puts $::table [join [list point $list $rank [name_of $pin] $cell [get_property $pin direction] \
                [$point edge] [picoseconds [$point arrival]]] \t]
        }

        # RAM arcs, with the delay or check as derated and as the view gives it
        set first [lindex $points 0]
        set pin [$first pin]
        if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $::env(PATHS_MACROS)} {
            lassign [underated $pin {{Reg Clk to Q}} rise [dict get $::rise_fall [$first edge]]] clock_pin raw
            set launch [clock_arrival $clock_pin [name_of [get_property $end startpoint_clock]]]
            if {$raw eq "" || $launch eq ""} {
                puts "PATHS error: no clock arc or clock arrival for [name_of $pin]"
                exit 1
            }
            puts $::table [join [list macro $list $rank delay [name_of $clock_pin] [name_of $pin] \
                [picoseconds [expr {[$first arrival] - $launch}]] [picoseconds $raw]] \t]
        }
        set last [lindex $points end]
        set pin [$last pin]
        if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $::env(PATHS_MACROS)} {
            set role [expr {$::side eq "max" ? "setup" : "hold"}]
            lassign [underated $pin $role rise [dict get $::rise_fall [$last edge]]] clock_pin raw
            if {$raw eq ""} {
                puts "PATHS error: no $role check for [name_of $pin]"
                exit 1
            }
            puts $::table [join [list macro $list $rank check [name_of $clock_pin] [name_of $pin] \
                [picoseconds [$end margin]] [picoseconds $raw]] \t]
        }
        lappend ::listed [list [expr {[$start is_top_level_port] ? $start : [$start instance]}] [$end pin]]
    }
    return $rank
}

set table [open $reports/paths.tsv w]
set rise_fall {^ rise v fall}
set listed {}
set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set found [list_paths worst [lrange $ends 0 [expr {$count - 1}]]]

# The worst path out of and into the RAMs, wherever they rank.
set rams {}
foreach macro $::env(PATHS_MACROS) {
    lappend rams {*}[get_cells -quiet -filter "ref_name == $macro" *]
}
if {[llength $rams]} {
    list_paths from_ram [lrange [find_timing_paths -path_delay $side -from $rams -group_path_count 1 -sort_by_slack] 0 0]
    list_paths to_ram [lrange [find_timing_paths -path_delay $side -to $rams -group_path_count 1 -sort_by_slack] 0 0]
}
puts $table [join [list worst $side [picoseconds [sta::worst_slack_cmd $side]]] \t]
close $table

# FULL REPORTS
# Each report searches again and frees the path ends found above, so the reports come last and take
# the pins and instances, not names, which the timer would read as patterns.
foreach path $listed {
    lassign $path from to
    report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 >> $reports/paths.rpt
}
puts "PATHS done $found"
