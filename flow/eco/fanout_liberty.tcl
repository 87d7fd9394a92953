# RUN-TIME LIBERTY WITH DIODES OUT OF THE FANOUT
# Sign-off counts an antenna diode as capacitance and not as fanout, while
# OpenSTA gives each input pin the library's default fanout load of 1. For
# each standard-cell Liberty in a list, a copy is written whose antenna cells'
# input pins carry 'fanout_load : 0;', and the list names the copy. SRAM and
# other libraries stay as they are. The copies live in the build only.
namespace eval fanout_liberty {
    variable pattern {sg13g2_antenna*}
}

# Writes the copy of one Liberty file into dir and returns its path. Fails
# where the file holds no antenna cell, or an antenna cell has no input pin,
# so that a changed kit cannot leave the diodes counted unnoticed.
proc fanout_liberty::copy {path dir} {
    variable pattern
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set out {}
    set cell ""
    set cells 0
    set pins 0
    set in_pin 0
    foreach line $lines {
        lappend out $line
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set cell $name
            if {[string match $pattern $cell]} {
                incr cells
            }
            set in_pin 0
        } elseif {[string match $pattern $cell] && [regexp {^\s*pin\s*\(} $line]} {
            set in_pin 1
        } elseif {$in_pin && [regexp {^\s*fanout_load\s*:} $line]} {
            error "fanout_liberty: $path gives $cell a fanout load of its own"
        } elseif {$in_pin == 1 && [regexp {^(\s*)direction\s*:\s*"?input"?\s*;} $line -> indent]} {
            lappend out "${indent}fanout_load : 0;"
            incr pins
            set in_pin 2
        }
    }
    if {$cells == 0 || $pins < $cells} {
        error "fanout_liberty: $path has $cells antenna cells and $pins input pins marked"
    }
    file mkdir $dir
    set copy [file join $dir [file tail $path]]
    set file [open $copy w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts "fanout_liberty: $copy, $pins antenna pins at fanout load 0"
    return $copy
}

# Returns the list with each standard-cell Liberty replaced by its copy.
proc fanout_liberty::substitute {files dir} {
    set result {}
    set copied 0
    foreach path $files {
        if {[string match sg13g2_stdcell_* [file tail $path]]} {
            lappend result [copy $path $dir]
            incr copied
        } else {
            lappend result $path
        }
    }
    if {$copied == 0} {
        error "fanout_liberty: no standard-cell Liberty in $files"
    }
    return $result
}
