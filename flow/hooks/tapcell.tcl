source flow/hooks/macro_plan.tcl

# No tap or endcap cells on this kit. Rows stop a halo short of every macro.
cut_rows -halo_width_x $macro_plan::halo -halo_width_y $macro_plan::halo
