# CONSTANT NETS
# Case analysis holds scan_en and test_mode in both modes, and repair leaves
# a constant net alone, so their fanout of thousands would stay unbuffered.
# The constants are lifted for this stage's electrical repair only. The SDC
# on disk keeps them.
unset_case_analysis [get_ports {scan_en test_mode}]

source flow/hooks/tie_share.tcl

# SCAN INPUT BUFFERS
# The chains are stitched after the flow has buffered the ports, and
# buffer_ports skips inputs under case analysis, so each scan_in gets its
# port buffer here.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [$bterm getNet]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    if {$loads} {
        set box [$bterm getBBox]
        set place [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location $place \
            -buffer_name scan_in${chain}_buffer -net_name scan_in${chain}_buffered
    }
}
