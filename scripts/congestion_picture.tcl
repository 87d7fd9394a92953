# save_image works only inside the GUI, so the database is read and routed
# globally here, and the headless GUI sources this file a second time.
if {![gui::enabled]} {
    read_db $::env(VDI_PICTURE_ODB)
    source flow/hooks/fastroute.tcl
    source flow/hooks/route_layers.tcl
    global_route -allow_congestion -congestion_iterations 10
    gui::show "source [info script]" false
} else {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1

    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 300.0}] $::env(VDI_PICTURE_PNG)
}
