foreach name {LEFS DEF RULES OUT} {
    if {![info exists ::env(EXTRACT_$name)] || $::env(EXTRACT_$name) eq ""} {
        puts "EXTRACT error: EXTRACT_$name is not set"
        exit 1
    }
}
set out $::env(EXTRACT_OUT)
file mkdir $out/layout $out/parasitics
# The router's database is of a newer schema than this reader, so the layout is read from its DEF.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# PARASITICS
# The kit has one set of extraction rules, so the fast corner's minimum RC is the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef

# NETLIST
# Taps, fill and decap have no timing view.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $out/layout/final.v
puts "EXTRACT done"
