foreach name {ROLE LIBS SDC OUT} {
    if {![info exists ::env(VIEW_$name)] || $::env(VIEW_$name) eq ""} {
        puts "VIEW error: VIEW_$name is not set"
        exit 1
    }
}
set role $::env(VIEW_ROLE)
set out $::env(VIEW_OUT)
file mkdir [file dirname $out]

# LIBRARIES AND NETLISTS
suppress_msg 1212 198
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
if {$role eq "flat"} {
    read_verilog $::env(VIEW_SLICE_NETLIST)
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)

# The top's own session reads its wires before the constraints too, so that the port budgets count from the
# built tree. The slices' wires, read by -path, are read once only, since a second reading before any timing
# adds them again.
proc read_parasitics {} {
    if {$::role eq "wrapper"} {
        return
    }
    read_spef $::env(VIEW_SPEF)
    if {$::role eq "flat"} {
        foreach copy $::env(VIEW_SLICES) {
            read_spef -path $copy $::env(VIEW_SLICE_SPEF)
        }
    }
}
if {$role eq "top"} {
    read_parasitics
}

# CONSTRAINTS
# Flat timing counts the top's port budgets from the registers that the top's own session took, so that only
# the slice's side of each path differs between the sessions. The budgets' helper, which the constraints source,
# is given those registers once it is read.
set ::clock_tree_built 1
if {[info exists ::env(VIEW_REFERENCES)] && $::env(VIEW_REFERENCES) ne ""} {
    rename source source_file
    proc source {args} {
        uplevel 1 [list source_file {*}$args]
        if {[file tail [lindex $args end]] eq "sdc.tcl"} {
            proc ::at_mean_arrival {clock} {
                return [list -clock $clock -reference_pin [get_pins [dict get $::env(VIEW_REFERENCES) $clock]]]
            }
        }
    }
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {$role eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
}
read_parasitics

# CROSSINGS
# A view counts clock latency inside its arcs, so the crossings' bounds, which ignore it, cannot be carried by a
# view. Their paths are left out of every session here, and flat timing checks them on the layout.
if {[info exists ::env(VIEW_CROSSINGS)] && $::env(VIEW_CROSSINGS) ne ""} {
    lassign $::env(VIEW_CROSSINGS) first second
    set_false_path -from [get_clocks $first] -to [get_clocks $second]
    set_false_path -from [get_clocks $second] -to [get_clocks $first]
    set_false_path -from [get_ports [lrange $::env(VIEW_CROSSINGS) 2 end]]
}
if {$role eq "top"} {
    foreach clock {clk ring_clk} {
        puts "VIEW reference $clock [get_full_name [lindex [at_mean_arrival $clock] 3]]"
    }
}

# A figure from the timer that stands for no path
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# ANNOTATION
# Drivers without parasitics count only where their net has a load: constant cells' spare outputs and unread
# inputs have none.
if {$role ne "wrapper"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing 0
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
            incr missing
        }
    }
    puts "VIEW unannotated $missing"
}

set file [open $out w]

# SLICE PINS
# The worst slack through each pin of each slice copy, setup and hold.
if {[info exists ::env(VIEW_SLICE_PINS)] && $::env(VIEW_SLICE_PINS) eq "1"} {
    foreach copy $::env(VIEW_SLICES) {
        foreach pin [get_pins $copy/*] {
            set row [list pin [get_full_name $pin] [get_property $pin direction]]
            foreach side {max min} {
                set slack none
                foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                    set slack [format %.3f [get_property $end slack]]
                }
                lappend row $slack
            }
            puts $file [join $row]
        }
    }
}

# LEVEL PORTS
# Required times at inputs and arrival times at outputs, for each edge. Neither depends on the port's own budget,
# so a view in an empty wrapper gives the same figures as the level's own layout.
if {[info exists ::env(VIEW_PORTS)] && $::env(VIEW_PORTS) eq "1"} {
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        set direction [get_property $port direction]
        set row [list port [get_full_name $port] $direction]
        set way [expr {$direction eq "output" ? "-to" : "-from"}]
        foreach side {max min} {
            # A port that no path starts or ends at, such as an unread input, has no figure.
            if {![llength [find_timing_paths $way $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]]} {
                lappend row none none
                continue
            }
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_${side}_$edge]
                set slack [get_property $pin slack_${side}_$edge]
                if {![finite $arrival] || ![finite $slack]} {
                    lappend row none
                    continue
                }
                if {$direction eq "output"} {
                    set value $arrival
                } elseif {$side eq "max"} {
                    set value [expr {$arrival + $slack}]
                } else {
                    set value [expr {$arrival - $slack}]
                }
                lappend row [expr {[finite $arrival] && [finite $slack] ? [format %.3f $value] : "none"}]
            }
        }
        puts $file [join $row]
    }
}

close $file
puts "VIEW done"
