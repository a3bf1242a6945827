lassign $argv top out sdc file_list
set words [lrange $argv 4 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# LIBRARIES
# The kit's cells come first, since the first file gives the units (ps, fF). Synthesis mixes LVT, RVT and
# SLVT by timing, and the SLVT share is held to the specification's 35% after synthesis.
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
foreach word $words {
    if {[string match lib:* $word]} { read_liberty [string range $word 4 end] }
}

# Fractional sizes crowd the pins, scan flops come from the layout flow, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so that the RTL and equivalence checks
# can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line] || [string match #* $line]} continue
    lappend sources $line
}
close $list_file
set options [list -top $top]
foreach word $words {
    if {[string match param:* $word]} { lappend options -parameter [string range $word 6 end] }
    if {[string match blackbox:* $word]} { lappend options -blackbox [string range $word 9 end] }
}
read_rtl {*}$options {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# BUILD
file mkdir $out
synthesize -effort medium -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_self_check > $out/self_check.txt
