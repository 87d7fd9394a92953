# TRUNKS ROUTED AGAIN ON A ROUTED DATABASE
# A metal-only ECO for trunks that break the trunk rule (rules/clock_trunks.tcl)
# on a routed database, such as a tree net that also drives register clock
# pins and was routed as a leaf. No cell is added, moved or resized: each
# listed trunk loses its wire, is given type CLOCK and new guides on Metal4
# and Metal5, which are then cut down to its pins, so that the detailed router
# lands on every pin by a via stack. flow/eco/route.tcl then routes the trunks first, alone on Metal4 and
# Metal5, and the other nets after them.
# ECO_IN          the database
# ECO_TRUNK_JOGS  the trunk nets to route again, one name a line, as the
#                 trunk measurement lists them (--trunk-nets)
# ECO_TRUNK_CLEAR the other nets whose wires lie over a pin of those trunks
#                 (flow/eco/trunk_clearance.py), which lose their wires too
#                 and are routed again after the trunks
# Writes 6_eco_placed.odb, the input of route.tcl's step trunks.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source flow/hooks/trunk_rule.tcl

proc read_names {path} {
    set names {}
    set file [open $path]
    foreach name [split [string trim [read $file]] "\n"] {
        if {$name ne ""} {
            lappend names $name
        }
    }
    close $file
    return $names
}
set names [read_names $::env(ECO_TRUNK_JOGS)]
set cleared_names [read_names $::env(ECO_TRUNK_CLEAR)]

set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "trunk reroute: net $name not found"
    }
    if {![clock_trunks::is_trunk $net]} {
        error "trunk reroute: $name drives no tree cell, so it is no trunk"
    }
    lappend nets $net
}

# Each listed trunk loses its wire and gets guides on Metal4 and Metal5
# (flow/eco/trunk_guides.tcl), since the incremental global router does not
# route a net again whose pins did not change.
source flow/eco/trunk_guides.tcl
set removed 0
set guides 0
foreach net $nets {
    $net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
    incr guides [trunk_guides::make $net]
}

# The nets over their pins keep their guides and are routed after the trunks.
set cleared 0
foreach name $cleared_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "trunk reroute: net $name not found"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "trunk reroute: [llength $nets] trunks listed, wires of $removed removed, $guides guides written;\
    wires of $cleared other nets over their pins removed"

# Guides below Metal4 cut down to the pins, so that each landing is a via stack.
if {[llength $names]} {
    clock_trunks::clip_guides 0.4 $names
}
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
