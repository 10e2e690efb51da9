# Background ECO: the router's own design-rule check of the routed design, every net a routed net
#
# A scratch session that background.tcl starts after each round's wires are copied into the ECO database. The
# rounds hold every other net as special wires, and the router then enforces some rules (corner spacing among them)
# against none of those; this check reads the copied design with every net as it is and lists what the router's
# checker finds anywhere on the die. Inputs and outputs come from the environment: CHECK_DEF, CHECK_DRC.

source flow/setup.tcl
read_def $::env(CHECK_DEF)
set_routing_layers -signal M2-M7 -clock M4-M7
drt::check_drc -output_file $::env(CHECK_DRC)
