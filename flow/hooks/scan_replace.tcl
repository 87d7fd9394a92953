# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace fails on this kit once the grid exists. Clock gates are
# instances of the RTL and stay as they are. The chains and their lockup latch
# are made by the stitching after placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# SCAN ENABLE
# Until the chains are stitched, every scan flop already listens to scan_en,
# so both modes see the multiplexer in its final state.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        continue
    }
    if {[$pin getNet] eq "NULL"} {
        $pin connect $scan_enable
        incr swapped
    }
}
puts "Scan enable connected to $swapped flops"
