source rules/reserved_tracks.tcl

# The grid was drawn between the reserved tracks. Prove it before the
# obstructions go in, since pdngen would not have been told about them.
set supply_faults [reserved_tracks::check_supply]
foreach fault [lrange $supply_faults 0 19] {
    puts "Reserved track crossed: $fault"
}
if {[llength $supply_faults]} {
    error "[llength $supply_faults] supply shapes sit on reserved Metal4 or Metal5 tracks"
}

reserved_tracks::block
