# SRAM INPUT HOLD
# Worst hold slack over the functional input pins of the eight macros at one
# corner, and the number of hold buffers that repair left in the design.
set corner $::env(SRAM_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_db $::env(SRAM_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_spef $::env(SRAM_SPEF)

set worst 1e9
set worst_pin ""
set pins 0
foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[string match *BIST* $name] || [string match */A_CLK $name] || [string match */A_DLY $name]} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        incr pins
        if {$slack < $worst} {
            set worst $slack
            set worst_pin $name
        }
    }
}

set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts [format "sram hold %s: worst %.3f ns at %s over %d pins, %d hold buffers in the design" $corner $worst $worst_pin $pins $hold_buffers]
