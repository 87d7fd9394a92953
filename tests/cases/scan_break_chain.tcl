set chain $::env(SCAN_BREAK_CHAIN)
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# CHAIN ORDER
set names {}
set stream [open $::env(SCAN_CHAINS)]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] number position name
    if {$number == $chain} {
        lappend names $name
    }
}
close $stream
if {[llength $names] < 3} {
    error "scan break: chain $chain has [llength $names] flops"
}

# SKIP ONE FLOP
# The middle flop takes SCD from the flop two places ahead of it, so the chain
# still shifts but is one flop short.
set middle [expr {[llength $names] / 2}]
set victim [$block findInst [lindex $names $middle]]
set source [$block findInst [lindex $names [expr {$middle - 2}]]]
if {$victim eq "NULL" || $source eq "NULL"} {
    error "scan break: chain $chain flops not found in $::env(SCAN_ODB)"
}
set net [[$source findITerm Q] getNet]
set pin [$victim findITerm SCD]
$pin disconnect
$pin connect $net
puts "Scan break: chain $chain, SCD of [$victim getName] moved to [$net getName]"

write_verilog $::env(SCAN_NETLIST)
