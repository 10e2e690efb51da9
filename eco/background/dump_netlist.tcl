# Netlist dump for the background ECO

source flow/setup.tcl

# Load a netlist, or a database when DUMP_DB is set
if {[info exists ::env(DUMP_DB)]} {
    read_db $::env(DUMP_DB)
} else {
    foreach vt $vt_names {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    read_verilog $::env(DUMP_NETLIST)
    link_design $design
}
set block [ord::get_db_block]

# Write one line a port, and one line an instance with its connected pins
set dump [open $::env(DUMP_FILE) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $dump [list P [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
    }
    lassign [$inst getLocation] x y
    puts $dump [list I [$inst getName] [[$inst getMaster] getName] $x $y $pins]
}
close $dump
utl::info FLW 200 "Wrote [llength [$block getInsts]] instances to $::env(DUMP_FILE)."
