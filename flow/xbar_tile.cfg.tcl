source [file join [file dirname [info script]] asap7.cfg.tcl]

set design xbar_tile

# SYNTHESIS
set rtl_files {
    rtl/xbar_pkg.sv
    rtl/xbar_clock_gate.sv
    rtl/xbar_sync.sv
    rtl/xbar_tile*.sv
}
set rtl_files [configured_sources $rtl_files]
set blackboxes {}
set macros {}
set reset_inputs {rst_n}
set synth_libs $libs_slow
set sdc_func constraints/xbar_tile.func.sdc
set sdc_shift constraints/xbar_tile.shift.sdc

# FLOORPLAN
set target_utilization 52.0         ;# post-swap cells over the core, percent
set utilization_tolerance 1.0       ;# either way, percent
set bump_pitch 50.0
set pitch_choices {100.0 150.0}
set channel_min 4.0                 ;# between stacked tiles, a free choice
set channel_max 10.0
set channel_step 0.5
set channel_snap 0.048              ;# the plane puts tiles on the 48 nm track grid, which may widen a channel by that much
set target_aspect 3.0               ;# height over width
set aspect_tolerance 0.3            ;# "about 3:1" reads as 2.7:1 to 3.3:1
set core_margin 1.08                ;# die edge to core on every side
set band_utilization 70.0           ;# capture and output register bands
set routing_layers {M1 M6}          ;# every wire of the tile, rails included
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# PINS
set spine_ports {sp_valid sp_soc sp_dest sp_data}
set west_ports [concat $spine_ports {xp_credit clk rst_n tile_index scan_en scan_in scan_out}]
set east_ports {out_valid out_soc out_data}
set west_pin_layers {M4 M6}
set east_pin_layers {M4 M6}
set clock_port clk
set clock_pin_window 2.0            ;# from mid-height
set pin_strap_clearance 0.2         ;# from an M6 strap

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m5_band_offset 2.7              ;# extra M5 straps halfway between the others
set band_strap_reach 8.0            ;# over this much of the west edge
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set grid_pin_layer M6

# GLOBAL PLACEMENT
set place_density 0.60

# SCAN
set scan_chains 4
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude_cells {DFFASRHQN*} ;# synchronizer flops stay off the chains
set scan_strip 2.7                  ;# height of one turn of a chain

# DETAILED PLACEMENT
set setup_margin 0.0
set max_displacement 20

# CLOCK TREE
# Clock wires are estimated on the layers that they will be routed on, at the
# platform's per-layer values, not at its single clock value.
set clock_tree_layers {M5 M6}
set clock_wire_layers {M6 M5}       ;# horizontal, vertical
# SLVT buffers take about 15 ps off the insertion at SS, which LVT ones miss
# by that much.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cell_padding 8              ;# sites each side of a clock buffer or gate when the tree is legalized
set clock_leaf_fanout 64
set clock_leaf_span 60              ;# widest sink cluster, um
set clock_skew_target 20            ;# the tile's 30 ps share, less what routing adds
set clock_slew_target 55            ;# at SS, under the 60 ps limit at TT
set clock_insertion_limit 150       ;# clk pin to the registers at SS
set clock_skew_limit 30

# TIMING REPAIR
# Hold inside the plane reads 4 to 6 ps worse than in the tile alone on paths
# through the tile's pins. A scan hop between two of its flops reads the same
# in the plane, and sign-off's extraction read it at most 2.4 ps worse than
# the flow's at FF, so hops get a margin of their own. The routed layout is
# repaired again on its extracted wires, because routing moves the worst
# hold ends.
set repair_corners {slow fast}
set hold_margin 6
set scan_hop_hold_margin 2.5

# ROUTING
set drc_markers_allowed 0

# VIEWS
set view_corners {slow typical fast}
set pin_datatype 251                ;# pin shapes in the streamed layout
set drawn_datatype 0                ;# what the rule deck reads as metal

# MEASUREMENTS
set slvt_share_limit 35             ;# percent of cells, fill and taps aside
