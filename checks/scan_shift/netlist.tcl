set out $::env(SCAN_OUT)
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# STITCHED OR NOT
set stitched [expr {[$block findInst scan_lockup_latch] ne "NULL"}]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCD]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set stitched 1
        break
    }
}

# A placed database from a flow without the stitch hook gets its chains here,
# so the check can run on it all the same.
if {$stitched} {
    puts "Scan netlist: $::env(SCAN_ODB) is stitched"
} else {
    puts "Scan netlist: $::env(SCAN_ODB) has no chains, stitching a copy"
    source flow/hooks/scan_stitch.tcl
}

# OUTPUTS
write_db $out/stitched.odb
write_verilog $out/good.v
