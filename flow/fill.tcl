# Latur-SC fill

source flow/setup.tcl

# Load the routed design after the hold stage
read_db $out/5_4_hold.odb

# Fill the rows with fillers and decaps of every flavour, since each filler must match its neighbours' implant
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Save the routed design, its DEF and netlist
write_db $out/5_route.odb
write_def $out/5_route.def
write_verilog $out/5_route.v
utl::info FLW 91 "Filled design written to $out/5_route.odb."
