read_db $::env(VDI_REPORT_ODB)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_sdc $::env(VDI_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc unit_of {pin_name} {
    set path [split [string map {\\ {}} $pin_name] /]
    if {[llength $path] < 2} {
        return "port $pin_name"
    }
    return [lindex $path 0]
}

# SUMMARY
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE" || [string match CORE_* $type]} {
        incr cells
    }
}
puts "standard cells: $cells"
# Worst slack, total negative slack and failing endpoints of one corner,
# over every path group.
proc corner_slack {corner delay} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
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

lassign [corner_slack slow max] worst total failing
puts [format "setup at slow: WNS %.3f ns, TNS %.2f ns, %d failing endpoints" $worst $total $failing]
lassign [corner_slack fast min] worst total failing
puts [format "hold at fast: WNS %.3f ns, TNS %.2f ns, %d failing endpoints" $worst $total $failing]

# WORST PATHS
# One path per endpoint, so that a wide bus does not fill the list, and then
# the worst path of each pair of start and end units.
set paths {}
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    lappend paths [list [sta::time_sta_ui [$path_end slack]] $start $end]
}
set paths [lsort -real -index 0 $paths]
puts "\nworst setup paths at slow"
foreach path [lrange $paths 0 9] {
    lassign $path slack start end
    puts [format "%8.3f  %s -> %s" $slack $start $end]
}
puts "\nworst setup path of each unit pair at slow"
set pairs {}
foreach path $paths {
    lassign $path slack start end
    set pair "[unit_of $start] -> [unit_of $end]"
    if {![dict exists $pairs $pair]} {
        dict set pairs $pair 1
        puts [format "%8.3f  %-40s %s -> %s" $slack $pair $start $end]
        if {[dict size $pairs] == 10} {
            break
        }
    }
}
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -scenes fast -path_delay min -group_path_count 3

# HOLD BY END UNIT
set hold {}
foreach path_end [find_timing_paths -scenes fast -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
    set end [get_full_name [$path_end pin]]
    set kind [expr {[regexp {/u_macro/} $end] ? "[unit_of $end] macro pins" : [unit_of $end]}]
    dict lappend hold $kind [sta::time_sta_ui [$path_end slack]]
}
puts "\nfailing hold endpoints at fast, by end unit"
dict for {kind slacks} $hold {
    puts [format "%6d  worst %7.3f  %s" [llength $slacks] [tcl::mathfunc::min {*}$slacks] $kind]
}
