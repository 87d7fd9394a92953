# The ECO's run-time Liberty (flow/eco/fanout_liberty.tcl) on the kit's
# standard-cell Liberty of each flow corner, and on two bad inputs that it must
# refuse: a Liberty without an antenna cell, and one whose antenna pin has a
# fanout load of its own.
# Usage: tclsh tests/cases/fanout_liberty.tcl OUT_DIR
source [file join [file dirname [info script]] .. .. flow eco fanout_liberty.tcl]
set out [lindex $argv 0]
file mkdir $out
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# The kit's files: the copy differs by one line a diode pin, the new line
# inside the antenna cell's input pin.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
    set path $kit/sg13g2_stdcell_$corner.lib
    set copy [lindex [fanout_liberty::substitute [list $path /elsewhere/sram.lib] $out/kit] 0]
    set file [open $path]
    set before [split [read $file] "\n"]
    close $file
    set file [open $copy]
    set after [split [read $file] "\n"]
    close $file
    set added [expr {[llength $after] - [llength $before]}]
    set cell [lsearch -regexp $after {^\s*cell\s*\(\s*"?sg13g2_antennanp"?\s*\)}]
    set mark [lsearch -regexp $after {^\s*fanout_load\s*:\s*0;}]
    set next [lsearch -start [expr {$cell + 1}] -regexp $after {^\s*cell\s*\(}]
    if {$added != 1 || $cell < 0 || $mark < $cell || ($next >= 0 && $mark > $next)} {
        fail "$corner: $added lines added, antenna cell at line $cell, mark at line $mark"
    } else {
        puts "PASS $corner: one line added, inside sg13g2_antennanp"
    }
}

# Bad input 1: no antenna cell
set bad $out/no_antenna.lib
set file [open $bad w]
puts $file "library (bad) {\n  cell (sg13g2_inv_1) {\n    pin (A) {\n      direction : \"input\";\n    }\n  }\n}"
close $file
if {[catch {fanout_liberty::copy $bad $out/bad} message]} {
    puts "PASS refused a Liberty without antenna cells: $message"
} else {
    fail "a Liberty without antenna cells was copied"
}

# Bad input 2: the antenna pin has a fanout load already
set bad $out/own_load.lib
set file [open $bad w]
puts $file "library (bad) {\n  cell (sg13g2_antennanp) {\n    pin (A) {\n      fanout_load : 1;\n      direction : \"input\";\n    }\n  }\n}"
close $file
if {[catch {fanout_liberty::copy $bad $out/bad} message]} {
    puts "PASS refused an antenna pin with a fanout load of its own: $message"
} else {
    fail "an antenna pin with a fanout load of its own was copied"
}

# Bad input 3: a list without a standard-cell Liberty
if {[catch {fanout_liberty::substitute {/elsewhere/sram.lib} $out/bad} message]} {
    puts "PASS refused a list without a standard-cell Liberty: $message"
} else {
    fail "a list without a standard-cell Liberty was accepted"
}
exit [expr {$failures > 0}]
