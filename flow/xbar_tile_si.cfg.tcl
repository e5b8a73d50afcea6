source [file join [file dirname [info script]] xbar_tile.cfg.tcl]

# CROSSTALK ECO
# Release 2.1's routed tile with one delay cell ahead of each scan input in
# the change list. Pins, outline, abstract and supply pins stay as they are.
set eco_start_dir $build_root/xbar_tile
set eco_change_list flow/xbar_tile_si.change.tcl
set eco_cell_prefix si_hold_
set si_hold_cell HB1xp67_ASAP7_75t_L  ;# smallest of the kit's delay cells
set si_hold_gain 3.0                  ;# ps at FF that each hop must gain
set eco_max_displacement 3            ;# um from the capturing register
set eco_route_rounds 4                ;# rip-up rounds at the router's leftover violations
