# save_image works only inside the GUI, so the database is read here and the
# headless GUI sources this file a second time to draw it.
if {![gui::enabled]} {
    read_db $::env(VDI_PICTURE_ODB)
    gui::show "source [info script]" false
} else {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    if {![info exists ::env(VDI_PICTURE_ROUTED)]} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    # Cells named by the patterns, drawn in the first highlight colour
    if {[info exists ::env(VDI_PICTURE_HIGHLIGHT)]} {
        foreach pattern $::env(VDI_PICTURE_HIGHLIGHT) {
            select -type Inst -name $pattern -highlight 0
        }
    }

    if {[info exists ::env(VDI_PICTURE_AREA)]} {
        lassign $::env(VDI_PICTURE_AREA) left bottom right top
        save_image -area [list $left $bottom $right $top] -resolution [expr {($top - $bottom) / 600.0}] \
            $::env(VDI_PICTURE_PNG)
    } else {
        set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
        save_image -resolution [expr {$height / 400.0}] $::env(VDI_PICTURE_PNG)
    }
}
