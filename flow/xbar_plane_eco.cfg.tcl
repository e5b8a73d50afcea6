source [file join [file dirname [info script]] xbar_plane.cfg.tcl]

# RELEASE 2.2 ECO
# The plane's own settings, with the patched RTL for synthesis and the ECO's
# own build folder. The module keeps its name.
set rtl_files [list $build_root/eco/rtl/xbar_pkg.sv $build_root/eco/rtl/*.sv]
set eco_start_dir $build_root/xbar_plane
set eco_max_displacement 30         ;# um, a new cell from the centre of what it connects
set eco_cell_prefix eco_
set eco_route_rounds 4               ;# rip-up rounds at the router's leftover violations
set inverter_cell INVx1_ASAP7_75t_L   ;# for a cone input that is the complement of a start net

# EQUIVALENCE
# The routed plane against the patched RTL. It has two clocks, so the proof
# leaves out the pulse rule, and the crossings stay with the sign-off.
set equiv_clocks {clk pclk}
