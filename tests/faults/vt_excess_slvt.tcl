# Excess SLVT cells

# Read the database to damage in place
read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# Count the logic cells and the SLVT ones
set total 0
set slvt 0
set regular {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } elseif {[string match *_ASAP7_75t_R $name]} {
        lappend regular $inst
    }
}

# Swap RVT cells to their SLVT twins until SLVT holds 30% of the logic cells
set needed [expr {int(0.30 * $total) - $slvt}]
set swapped 0
foreach inst $regular {
    if {$swapped >= $needed} {
        break
    }
    regsub {_R$} [[$inst getMaster] getName] _SL twin
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "swapped $swapped RVT cells to SLVT, $total logic cells"
write_db $::env(FAULT_DATABASE)
