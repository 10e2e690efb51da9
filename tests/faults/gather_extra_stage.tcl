# Extra register on a read data bit

# Read the database to damage in place
read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the first macro's first data bit
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ($macro eq "" || [$inst getName] < [$macro getName])} {
        set macro $inst
    }
}
set data [[$macro findITerm {rd_out[0]}] getNet]

# Move the bit's loads behind a new register
# The gather latency check should then find a fifth cycle on this one bit.
set delayed [odb::dbNet_create $block fault_read_delayed]
foreach iterm [$data getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $delayed
    }
}
set register [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] fault_read_register]
[$register findITerm D] connect $data
[$register findITerm QN] connect $delayed
[$register findITerm CLK] connect [[$block findBTerm clk] getNet]
[$register findITerm SE] connect [[$block findBTerm scan_en] getNet]
set box [$macro getBBox]
$register setLocation [$box xMin] [$box yMin]
$register setPlacementStatus PLACED
puts "moved [llength [$delayed getITerms]] loads of [$macro getName] rd_out\[0\] behind fault_read_register"
write_db $::env(FAULT_DATABASE)
