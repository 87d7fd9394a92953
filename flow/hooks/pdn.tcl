source rules/track_grid.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# Metal4 and Metal5 straps are 1.40 um wide and centred between two reserved
# tracks. A pitch of 100.8 um is 42 reserved periods on Metal4 and 48 on
# Metal5, and VSS runs half a pitch after VDD.
set core [[ord::get_db_block] getCoreArea]
set core_x [track_grid::microns [$core xMin]]
set core_y [track_grid::microns [$core yMin]]
set width $track_grid::strap_width
set pitch 100.8
set spacing [expr {$pitch / 2 - $width}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $width -pitch $pitch -spacing $spacing \
    -offset [track_grid::strap_offset Metal4 $core_x]
add_pdn_stripe -grid core -layer Metal5 -width $width -pitch $pitch -spacing $spacing \
    -offset [track_grid::strap_offset Metal5 $core_y]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $pitch -spacing [expr {$pitch / 2 - 4.0}] \
    -offset 20.0

# Rails reach the Metal5 straps only through the Metal4 straps, because a
# via stack from a rail straight up could land on a reserved Metal5 track.
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# Metal4 over a macro is its own, so Metal5 straps cross its VDD!, VDDARRAY!
# and VSS! columns. The pitch of 12.6 um puts three VDD straps across the
# part of the periphery supply that is only 38.8 um tall.
set sram_pitch 12.6
# Every macro sits on the Metal5 reserved period, so one offset from any
# macro's lower edge serves them all.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_y [track_grid::microns [[$inst getBBox] yMin]]
    }
}

define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width $width -pitch $sram_pitch \
    -spacing [expr {$sram_pitch / 2 - $width}] \
    -offset [track_grid::strap_offset Metal5 $sram_y]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
