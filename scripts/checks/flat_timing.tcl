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

# Worst slack of the whole design, before the queries below
puts "FLAT setup_ps $::env(FLAT_MODE) $::env(FLAT_CORNER) [format %.2f [worst_slack -max]]"
puts "FLAT hold_ps $::env(FLAT_MODE) $::env(FLAT_CORNER) [format %.2f [worst_slack -min]]"

# The worst slack of the paths that the arguments select, with its start and end point, or none.
proc worst_path {args} {
    set worst ""
    set ends "- -"
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set ends "[get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
        }
    }
    return "[expr {$worst eq "" ? "none" : [format %.2f $worst]}] $ends"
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

# NAMED PATHS
# Only with FLAT_PROBES: the worst slack of the paths that the speed grade watches, each printed with its
# start and end point, or as none where no path was found.
if {[info exists ::env(FLAT_PROBES)] && $::env(FLAT_PROBES) eq "1"} {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)


    proc probe {name kind args} {
        set side [expr {$kind eq "setup" ? "max" : "min"}]
        puts "FLAT probe $::env(FLAT_MODE) $::env(FLAT_CORNER) $name $kind [worst_path {*}$args -path_delay $side]"
    }

    # Periods read from the mode's constraints
    foreach clock {clk ring_clk} {
        puts "FLAT period $mode $corner $clock [format %.2f [get_property [get_clocks $clock] period]]"
    }

    # Way RAM loop: from the read registers at each collar through the set compare, the count increment and
    # the write-data select back into the RAMs' write pins.
    set rams [get_cells -quiet u_slice*/* -filter "ref_name == fakeregfile_128x64"]
    set write_pins {}
    foreach pin [get_pins -quiet -of_objects $rams -filter "direction == input"] {
        if {[regexp {/(wen_in|wdata_in\[\d+\])$} [get_full_name $pin]]} {
            lappend write_pins $pin
        }
    }
    set read_registers [get_cells -quiet {u_slice*/*u_way.read_data* u_slice*/*u_way.read_parity_bad*}]
    puts "FLAT probe_count way_rams [llength $rams]"
    puts "FLAT probe_count way_write_pins [llength $write_pins]"
    puts "FLAT probe_count way_read_registers [llength $read_registers]"
    probe way_loop setup -from $read_registers -to $write_pins
    report_checks -from $read_registers -to $write_pins -path_delay max -format full_clock_expanded -digits 4 \
        > $::env(FLAT_REPORTS)/way_loop.rpt

    # Outstanding count of the AXI writer
    set outstanding [get_cells -quiet u_axi_writer.outstanding*]
    puts "FLAT probe_count axi_outstanding [llength $outstanding]"
    probe axi_outstanding setup -to $outstanding
    report_checks -to $outstanding -path_delay max -format full_clock_expanded -digits 4 \
        > $::env(FLAT_REPORTS)/axi_outstanding.rpt

    # Register ring crossings, bounded by the max-delay of the crossing constraints. The bound also takes the
    # test pins whose budgets count from clk, so the paths between registers are named apart.
    if {$mode ne "shift"} {
        foreach {from to} {clk ring_clk ring_clk clk} {
            probe crossing_${from}_to_$to setup -from [get_clocks $from] -to [get_clocks $to]
            probe crossing_${from}_to_${to}_registers setup -from [all_registers -clock $from -clock_pins] \
                -to [get_clocks $to]
            report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -format full_clock_expanded \
                -digits 4 > $::env(FLAT_REPORTS)/crossing_${from}_to_$to.rpt
        }
    }

    # Test paths through each slice
    if {$mode ne "shift"} {
        foreach copy $::env(FLAT_SLICES) {
            set bist_in [get_pins -quiet $copy/bist_* -filter "direction == input"]
            set bist_out [get_pins -quiet $copy/bist_* -filter "direction == output"]
            foreach kind {setup hold} {
                probe ${copy}_scan_in $kind -from [get_ports scan_in*] -through [get_pins -quiet $copy/scan_in*]
                probe ${copy}_scan_out $kind -through [get_pins -quiet $copy/scan_out*] -to [get_ports scan_out*]
                probe ${copy}_bist_in $kind -through $bist_in
                probe ${copy}_bist_fail $kind -through $bist_out
            }
        }
    }

    # BIST pins of the top. bist_start has a max-delay bound and no hold check, and bist_mode is held by the
    # mode's case analysis, so only the outputs have a hold path.
    if {$mode ne "shift"} {
        probe bist_start setup -from [get_ports bist_start]
        foreach kind {setup hold} {
            probe bist_outputs $kind -to [get_ports {bist_done bist_fail}]
        }
    }

    # Hold into every slice input at the fast corner. A pin without a path must be the clock or a constant.
    if {$corner eq "FF"} {
        set file [open $::env(FLAT_REPORTS)/slice_inputs_hold.rpt w]
        foreach copy $::env(FLAT_SLICES) {
            set worst ""
            set ends "- -"
            set pins [get_pins -quiet $copy/* -filter "direction == input"]
            foreach pin $pins {
                set found [worst_path -through $pin -path_delay min]
                set slack [lindex $found 0]
                if {$slack eq "none"} {
                    set reason none
                    set net [get_nets -quiet -of_objects $pin]
                    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
                    foreach port [get_ports -quiet -of_objects $net] {
                        lappend drivers [sta::get_port_pin $port]
                    }
                    foreach driver $drivers {
                        if {[sta::Pin_is_hierarchical $driver]} {
                            continue
                        }
                        set value [sta::pin_sim_logic_value $driver]
                        if {[sta::is_clock $driver]} {
                            set reason clock
                        } elseif {$value in {0 1}} {
                            set reason constant_$value
                        }
                    }
                    puts "FLAT input_untimed $mode $corner [get_full_name $pin] $reason"
                    puts $file "[get_full_name $pin] none $reason"
                    continue
                }
                puts $file "[get_full_name $pin] $found"
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set ends [join [lrange $found 1 2]]
                }
            }
            puts "FLAT probe_count ${copy}_inputs [llength $pins]"
            puts "FLAT probe $mode $corner ${copy}_inputs hold [expr {$worst eq "" ? "none" : $worst}] $ends"
        }
        close $file

    }
}

# SLICE PORT BUDGETS
# Only with FLAT_BUDGETS: how each slice pin stands against the budgets that the slice's constraints count from
# the mean clk arrival at the slice's registers, early for the least input delay and for the setup check of an
# output, late for the largest input delay and for the hold check of an output. An input's earliest change is
# taken at its driver outside the slice and its latest at the loads inside, so each side's wire only adds to
# the margin. An output is judged at its driver inside the slice, whose required times are the top's. Clock and
# constant pins have no path and are left out.
if {[info exists ::env(FLAT_BUDGETS)] && $::env(FLAT_BUDGETS) eq "1"} {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)

    # {early late} over the edges of every vertex of a pin, or {} where the pin has no arrival
    proc arrivals {pin {edges {rise fall}}} {
        set early ""
        set late ""
        foreach vertex [$pin vertices] {
            foreach edge $edges {
                foreach {side keep} {min early max late} {
                    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
                    if {$path eq "NULL" || $path eq ""} {
                        continue
                    }
                    set arrival [get_property $path arrival]
                    if {abs($arrival) >= 1e6} {
                        continue
                    }
                    set current [set $keep]
                    if {$current eq "" || ($keep eq "early" && $arrival < $current) || ($keep eq "late" && $arrival > $current)} {
                        set $keep $arrival
                    }
                }
            }
        }
        return [expr {$early eq "" ? {} : [list $early $late]}]
    }

    # {latest required for setup, earliest required for hold} at a leaf pin, over both edges
    proc required {pin} {
        set latest ""
        set earliest ""
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            set slack [get_property $pin slack_max_$edge]
            if {abs($arrival) < 1e6 && abs($slack) < 1e6 && ($latest eq "" || $arrival + $slack < $latest)} {
                set latest [expr {$arrival + $slack}]
            }
            set arrival [get_property $pin arrival_min_$edge]
            set slack [get_property $pin slack_min_$edge]
            if {abs($arrival) < 1e6 && abs($slack) < 1e6 && ($earliest eq "" || $arrival - $slack > $earliest)} {
                set earliest [expr {$arrival - $slack}]
            }
        }
        return [list $latest $earliest]
    }

    # Leaf pins of a slice pin's net: its drivers outside the slice, ports included, or its pins of one
    # direction inside the slice.
    proc outside_drivers {pin copy} {
        set net [get_nets -quiet -of_objects $pin]
        set found {}
        foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {![sta::Pin_is_hierarchical $other] && [string first "$copy/" [get_full_name $other]] != 0} {
                lappend found $other
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            lappend found [sta::get_port_pin $port]
        }
        return $found
    }
    proc inside_pins {pin copy direction} {
        # Inside the slice the port's net takes the port's name.
        set net [get_nets -quiet [get_full_name $pin]]
        set found {}
        foreach other [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
            if {![sta::Pin_is_hierarchical $other] && [string first "$copy/" [get_full_name $other]] == 0} {
                lappend found $other
            }
        }
        return $found
    }

    set file [open $::env(FLAT_REPORTS)/slice_budgets.rpt w]
    foreach copy $::env(FLAT_SLICES) {
        set early_sum 0.0
        set late_sum 0.0
        set count 0
        foreach clock_pin [all_registers -rise_clock clk -clock_pins] {
            if {[string first "$copy/" [get_full_name $clock_pin]] != 0} {
                continue
            }
            set found [arrivals $clock_pin rise]
            if {[llength $found]} {
                set early_sum [expr {$early_sum + [lindex $found 0]}]
                set late_sum [expr {$late_sum + [lindex $found 1]}]
                incr count
            }
        }
        if {$count == 0} {
            puts "FLAT slice_mean $mode $corner $copy 0 none none"
            continue
        }
        set early_mean [expr {$early_sum / $count}]
        set late_mean [expr {$late_sum / $count}]
        puts "FLAT slice_mean $mode $corner $copy $count [format %.2f $early_mean] [format %.2f $late_mean]"
        puts $file "$copy mean clk arrival [format %.2f $early_mean] ps early, [format %.2f $late_mean] ps late, over $count register clock pins"
        foreach pin [get_pins -quiet $copy/*] {
            set port [string range [get_full_name $pin] [string length "$copy/"] end]
            if {[get_property $pin direction] eq "input"} {
                if {[lindex [worst_path -through $pin -path_delay min] 0] eq "none"} {
                    continue
                }
                set least ""
                set from -
                foreach driver [outside_drivers $pin $copy] {
                    set found [arrivals $driver]
                    if {[llength $found] && ($least eq "" || [lindex $found 0] < $least)} {
                        set least [lindex $found 0]
                        set from [get_full_name $driver]
                    }
                }
                set latest ""
                foreach load [inside_pins $pin $copy input] {
                    set found [arrivals $load]
                    if {[llength $found] && ($latest eq "" || [lindex $found 1] > $latest)} {
                        set latest [lindex $found 1]
                    }
                }
                set figures [list [expr {$least eq "" ? "none" : [format %.2f [expr {$least - $early_mean}]]}] \
                    [expr {$latest eq "" ? "none" : [format %.2f [expr {$latest - $late_mean}]]}]]
                puts "FLAT least_input $mode $corner $copy $port [lindex $figures 0] $from"
                puts "FLAT latest_input $mode $corner $copy $port [lindex $figures 1]"
                puts $file "[get_full_name $pin] input least [lindex $figures 0] latest [lindex $figures 1] from $from"
            } else {
                if {[lindex [worst_path -through $pin -path_delay max] 0] eq "none"} {
                    continue
                }
                set drivers [inside_pins $pin $copy output]
                if {[llength $drivers] != 1} {
                    puts "FLAT output_required $mode $corner $copy $port none none"
                    continue
                }
                lassign [required [lindex $drivers 0]] latest earliest
                set figures [list [expr {$latest eq "" ? "none" : [format %.2f [expr {$latest - $early_mean}]]}] \
                    [expr {$earliest eq "" ? "none" : [format %.2f [expr {$earliest - $late_mean}]]}]]
                puts "FLAT output_required $mode $corner $copy $port [join $figures]"
                puts $file "[get_full_name $pin] output required setup [lindex $figures 0] hold [lindex $figures 1] at [get_full_name [lindex $drivers 0]]"
            }
        }
    }
    close $file
}

puts "FLAT done"
