# PADDED MASTERS
# Flops, latches and clock gates are the cells with a setup check in Liberty.
# Every other cell is padded when it has four or more signal inputs.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set lib_cell [lindex [get_lib_cells -quiet [$master getName]] 0]
        if {$lib_cell eq ""} {
            continue
        }

        set checked 0
        foreach arc_set [$lib_cell timing_arc_sets] {
            if {[$arc_set role] eq "setup"} {
                set checked 1
            }
        }
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                incr inputs
            }
        }

        if {$checked || $inputs >= 4} {
            lappend padded_masters [$master getName]
        }
    }
}

# ONE SITE EACH SIDE
# The detailed placer keeps this padding until the session ends, so every
# stage that legalises sources this file first.
set_placement_padding -masters [lsort -unique $padded_masters] -left 1 -right 1
puts "Placement padding: one site on each side of [llength [lsort -unique $padded_masters]] masters"
