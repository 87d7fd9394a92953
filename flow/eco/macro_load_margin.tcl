# MACRO OUTPUT LOAD MARGIN
# Sign-off read an SRAM output at 64.04 fF against its limit of 64 fF where the
# round, on the same extraction, read it within the limit. A speed grade can
# have the round judge macro outputs a few percent below their limit: each
# SRAM Liberty in a list is replaced by a run-time copy whose max_capacitance
# values are lowered by that margin. The copies live in the build only.
namespace eval macro_load_margin {
    variable pattern {RM_IHPSG13_*}
}

proc macro_load_margin::substitute {files dir percent} {
    variable pattern
    set result {}
    set copied 0
    foreach path $files {
        if {![string match $pattern [file tail $path]]} {
            lappend result $path
            continue
        }
        set file [open $path]
        set text [read $file]
        close $file
        set out {}
        set limits 0
        foreach line [split $text "\n"] {
            if {[regexp {^(\s*max_capacitance\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} {
                set line "$head[format %.6f [expr {$value * (1.0 - $percent / 100.0)}]]$tail"
                incr limits
            }
            lappend out $line
        }
        if {$limits == 0} {
            error "macro_load_margin: $path has no max_capacitance"
        }
        file mkdir $dir
        set copy [file join $dir [file tail $path]]
        set file [open $copy w]
        puts -nonewline $file [join $out "\n"]
        close $file
        puts "macro_load_margin: $copy, $limits load limits lowered by $percent%"
        lappend result $copy
        incr copied
    }
    if {$copied == 0} {
        error "macro_load_margin: no SRAM Liberty in $files"
    }
    return $result
}
