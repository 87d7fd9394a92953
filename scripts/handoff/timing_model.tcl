set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# ONE CORNER
# Only this corner's Liberty is loaded. With two corners in one session the
# fast model takes the slow clock-to-output.
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)

# PARASITICS
# Drivers whose net has no load (clock-tree dummy loads, unread inputs and
# SRAM outputs) have nothing to annotate. Any other driver must have its
# parasitics. The trial's estimated SPEF names some internal nodes like pins,
# so there a partly annotated net is only counted.
proc has_load {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $pattern]
    if {$object eq ""} {
        set object [get_ports -quiet $pattern]
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] > 0}]
}

# Sign-off's SPEF may name '|' as its divider, since a flat name can hold '/'.
set file [open $::env(VIEWS_SPEF)]
set divider /
while {[gets $file line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $file
sta::set_path_divider $divider
read_spef $::env(VIEWS_SPEF)
sta::set_path_divider /
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unloaded 0
set missing {}
set partial {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section none
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        if {$section eq "none"} {
            if {[has_load $name]} {
                lappend missing $name
            } else {
                incr unloaded
            }
        } elseif {$section eq "partial"} {
            lappend partial $name
        }
    }
}
if {$section eq ""} {
    error "report_parasitic_annotation gave no count"
}
puts "drivers without a load: $unloaded"
puts "drivers without parasitics: [llength $missing]"
puts "drivers partly annotated: [llength $partial]"
foreach name [lrange [concat $missing $partial] 0 19] {
    puts "  $name"
}
if {[llength $missing] || ([llength $partial] && $::env(VIEWS_TRIAL) ne "1")} {
    error "$::env(VIEWS_SPEF) does not annotate every loaded net"
}

# CONSTRAINTS
# The mode's SDC without its driving cells. write_timing_model would count
# the clock port's driver into every arc, and the chip adds its own.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# The port budgets count from these. The integration trial reads the
# functional lines, which name the corner alone.
set label $corner
if {$mode ne "func"} {
    set label "$mode $corner"
}
foreach clock {core_clk ahb_hclk} {
    puts [format "mean clock arrival %s %s: %.3f ns" $label $clock [mean_clock_arrival $clock]]
}

set library [file rootname [file tail $::env(VIEWS_LIBERTY)]]
write_timing_model -library_name $library -cell_name garwolin_vdi $::env(VIEWS_LIBERTY)
puts "timing model $label written to $::env(VIEWS_LIBERTY)"
