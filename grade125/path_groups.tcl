# Failing paths of a database by path group, at one corner.
# openroad -exit -no_init grade125/path_groups.tcl with
#   PG_ODB     database
#   PG_SDC     constraints
#   PG_CORNER  slow or fast
#   PG_SPEF    sign-off's SPEF of that corner, or "placement" or "global_route"
#              for the flow's estimate
#   PG_OUT     table to write (tab-separated)
# Each endpoint's worst path joins the first group that it matches, in the
# order of the list below. A group with no path is written with a count of 0
# and no slack, so that a missing group is seen.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(PG_CORNER)
if {$corner eq "slow"} {
    set libs [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
        $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
        $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
    set check max
} elseif {$corner eq "fast"} {
    set libs [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
        $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]
    set check min
} else {
    error "PG_CORNER must be slow or fast, not $corner"
}
foreach lib $libs { read_liberty $lib }
read_db $::env(PG_ODB)
set spef $::env(PG_SPEF)
if {$spef eq "placement" || $spef eq "global_route"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -$spef
} else {
    # Sign-off's SPEF names its divider in the header.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
# The SDC comes after the parasitics: its port budgets count from the mean
# clock arrival, which the helper reads when the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(PG_SDC)

# GROUPS: name and a test on {start end launch capture}
set groups {
    "pixel input"          {[string match pix_* $start]}
    "result output"        {[string match res_* $end]}
    "reset bound"          {$start in {core_rst_n ahb_hresetn}}
    "AHB ports"            {[string match ahb_* $start] || [string match ahb_* $end]}
    "scan ports"           {[string match scan_* $start] || [string match scan_* $end]}
    "crossings"            {$launch ne $capture && $launch ne ""}
    "mask SRAM reads"      {[string match u_mask_store/u_mask*/u_macro/* $start]}
    "SRAM inputs"          {[string match */u_macro/* $end]}
    "accumulator"          {[string match u_accumulator/* $start] || [string match u_accumulator/* $end]}
    "running sum"          {[string match *gen_sum* $end]}
    "other"                {1}
}

set paths [sta::find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set stats {}
foreach {name test} $groups {
    dict set stats $name [list 0 0 "" "" ""]
}
set total 0
foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack eq "INF" || $slack > 1e20} { continue }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    # A path from an unclocked start (none is expected) counts under its
    # capture clock alone.
    set launch ""
    set capture ""
    catch {set launch [get_name [get_property $path startpoint_clock]]}
    catch {set capture [get_name [get_property $path endpoint_clock]]}
    incr total
    foreach {name test} $groups {
        if {[expr $test]} {
            lassign [dict get $stats $name] count failing worst from to
            incr count
            if {$slack < 0} { incr failing }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set from $start
                set to $end
            }
            dict set stats $name [list $count $failing $worst $from $to]
            break
        }
    }
}
set out [open $::env(PG_OUT) w]
puts $out "group\tendpoints\tfailing\tworst_ns\tworst_from\tworst_to"
dict for {name entry} $stats {
    lassign $entry count failing worst from to
    set shown [expr {$worst eq "" ? "" : [format %.3f $worst]}]
    puts $out "$name\t$count\t$failing\t$shown\t$from\t$to"
}
close $out
puts "path_groups: $total endpoints at $corner ($check) written to $::env(PG_OUT)"
