# THE TRUNK RULE IN THE FLOW
# The flow takes the trunk rule from rules/clock_trunks.tcl, the script that
# goes to the chip integrator. Release 1.1's database is the start of release
# 1.2's ECO and is rebuilt as the chip holds it, with the classification that
# it was built with: a trunk drove buffers, inverters and clock gates only,
# the tree builder's dummy loads included, and a net that also drove a clock
# pin was a leaf. VDI_TRUNKS_AS_RELEASE_1_1 = 1 (flow/config.mk) gives that
# classification to release 1.1's stages and ECO rounds only; the 125 MHz
# grade sets it to 0.
source rules/clock_trunks.tcl
if {[info exists ::env(VDI_TRUNKS_AS_RELEASE_1_1)] && $::env(VDI_TRUNKS_AS_RELEASE_1_1)} {
    proc clock_trunks::is_trunk {net} {
        set loads 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set master [[$pin getInst] getMaster]
            if {[$master isBlock]} {
                return 0
            }
            set lib_cell [lindex [get_lib_cells -quiet [$master getName]] 0]
            if {$lib_cell eq ""} {
                return 0
            }
            if {![$lib_cell is_buffer] && ![$lib_cell is_inverter] && ![string match *lgcp* [$master getName]]} {
                return 0
            }
            incr loads
        }
        return [expr {$loads > 0}]
    }
}
