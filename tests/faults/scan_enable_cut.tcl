# Scan enable cut at one flop

# Read the database to damage in place
read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# Pick the first scan flop of the block
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    puts "the database has no scan flop"
    exit 1
}

# Tie its enable low
# A missed branch of the enable tree looks like this. The chain's wiring stays whole, so only the scan shift simulation sees it.
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] fault_enable_tie]
set low [odb::dbNet_create $block fault_enable_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
set box [$flop getBBox]
$tie setLocation [$box xMin] [$box yMin]
$tie setPlacementStatus PLACED
puts "tied SE of [$flop getName] low"
write_db $::env(FAULT_DATABASE)
