# Background ECO: detailed routing of the changed nets with every other wire held
#
# A scratch session that background.tcl starts once a round. It reads the design as DEF (the router stops with DRT-0300
# at its end when it runs on the database that the release flow saved, with nets made special there), routes the nets
# named in ROUTE_NETS in their global-route guides, and holds every other routed signal net in place: each such net
# becomes a special net whose wires are special wires of the same shapes, which the router treats as fixed and never
# rips up. It writes the routed database, which background.tcl takes the routed nets' wires from, and the router's
# markers. Inputs and outputs come from the environment: ROUTE_DEF, ROUTE_GUIDES, ROUTE_NETS, ROUTE_DB, ROUTE_DRC.

source flow/setup.tcl
source eco/background/wires.tcl
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# The nets to route, one name a line
set handle [open $::env(ROUTE_NETS)]
set route [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 320 "The route list names net $name, which the design lacks."
    }
    dict set route $name 1
}
close $handle

# Their guides, taken from the guides of every net that the main session wrote
set handle [open $::env(ROUTE_GUIDES)]
set guides [open $out/route_guides.txt w]
set keep 0
set found 0
foreach line [split [read $handle] "\n"] {
    if {$line eq "" } {
        continue
    }
    if {$line ni {( )} && ![regexp {\s} $line]} {
        set keep [dict exists $route $line]
        incr found $keep
    }
    if {$keep} {
        puts $guides $line
    }
}
close $handle
close $guides
if {$found != [dict size $route]} {
    utl::error FLW 321 "Guides found for $found of [dict size $route] nets to route."
}
read_guides $out/route_guides.txt

# Hold every other routed signal net as special wires of its shapes
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
    }
    # Patch rectangles, which the path iterator leaves out
    foreach rect [wire_rects $wire] {
        lassign $rect layer x1 y1 x2 y2
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
utl::info FLW 322 "Routing [dict size $route] nets; $held nets held as $shapes special shapes."

# Route. The stubborn iterations past the twentieth never cleared a marker among held wires, so the round ends there
# and the main session decides what to release for the next one.
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter 20 -verbose 1
write_db $::env(ROUTE_DB)
