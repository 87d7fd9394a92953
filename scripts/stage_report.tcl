read_db $::env(VDI_REPORT_ODB)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(VDI_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Routed wires are extracted with the flow's rules, anything else is
# estimated from placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts "parasitics: extracted"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}

proc corner_slack {corner delay {pins {}}} {
    set worst ""
    set total 0.0
    set failing 0
    set to [expr {[llength $pins] ? [list -to $pins] : {}}]
    foreach path_end [find_timing_paths -scenes $corner -path_delay $delay {*}$to -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 1e30] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

# SUMMARY
set cells 0
set hold_cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
    }
}
puts [format "standard cells: %d, %.0f um2, hold cells: %d" $cells [expr {$area / pow([$block getDbUnitsPerMicron], 2)}] $hold_cells]

lassign [corner_slack slow max] worst total failing
puts [format "setup at slow: WNS %.3f ns, TNS %.2f ns, %d failing endpoints" $worst $total $failing]
lassign [corner_slack fast min] worst total failing
puts [format "hold at fast: WNS %.3f ns, TNS %.2f ns, %d failing endpoints" $worst $total $failing]

# SRAM INPUT PINS
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "A_CLK"} {
                lappend sram_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}
foreach corner {slow fast} {
    lassign [corner_slack $corner min $sram_pins] worst total failing
    puts [format "SRAM input hold at %s, stage estimate (not a sign-off verdict): worst %.3f ns, %d failing of %d pins" $corner $worst $failing [llength $sram_pins]]
}

report_checks -scenes slow -path_delay max -group_path_count 5 -format end
report_checks -scenes fast -path_delay min -group_path_count 5 -format end
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {slew cap fanout}
