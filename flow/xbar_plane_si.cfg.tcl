source [file join [file dirname [info script]] xbar_plane_eco.cfg.tcl]

# RELEASE 2.3 CROSSTALK ECO
# Release 2.2's routed plane is the start.
set si_start_dir $build_root/xbar_plane_eco
set si_tile_pitch 100.0              ;# um, tile t in row t

# WIRES
# Both fixes of the listed nets, the spacing rule and the upper layers, routed
# at the cost of longer wires, which slowed the spine more than they gained
# (run X3), so the listed nets keep their wires: none, spacing or layers.
set si_wire_fix none
set si_upper_layers M4-M7
set si_spacing_rule si_double_spacing
set si_spacing_factor 2
set si_spacing_layers {M3 M5 M7}   ;# the channel's vertical layers
set si_over_tile_top_layer M6

# CELLS
# A listed driver takes the next larger size of its kind and Vt. A hold pin
# takes delay cells by its miss at FF with crosstalk, each about the delay in
# ps after its name's size, with 3 ps to spare.
set si_larger_cells {
    INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 INVx4 INVx6
    BUFx2 BUFx4 BUFx3 BUFx5 BUFx4 BUFx6f
}
set si_hold_steps {
    9 {HB1xp67} 15 {HB2xp67} 21 {HB3xp67} 27 {HB4xp67} 1000 {HB4xp67 HB2xp67}
}
set si_hold_vt _ASAP7_75t_L
set si_max_displacement 10           ;# um, a resized or new cell from its place
set si_cell_prefix si_
