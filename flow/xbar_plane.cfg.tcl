source [file join [file dirname [info script]] asap7.cfg.tcl]

set design xbar_plane

# SYNTHESIS
# The tile is hardened on its own and stays a black box here.
set rtl_files {
    rtl/xbar_pkg.sv
    rtl/*.sv
}
set rtl_files [configured_sources $rtl_files]
set blackboxes {xbar_tile}
set macros {fakeregfile_64x64}
set reset_inputs {rst_n presetn}
set synth_libs $libs_slow
set sdc_func constraints/xbar_plane.func.sdc
set sdc_shift constraints/xbar_plane.shift.sdc

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude_cells {DFFASRHQN*}  ;# synchronizer flops stay off the chains
set scan_chains_per_tile 4
set scan_strip 5.4                  ;# height of one turn of a chain
set apb_clock pclk                  ;# its flops make the last chain

# TILE VIEWS
# The tile's abstract, GDS and per-corner timing models, copied from the
# routed tile once it has them, else written from its latest placed stage.
# A scratch run, and the floorplan check's failing case, may point elsewhere
# through the environment.
set tile_settings flow/xbar_tile.cfg.tcl
set tile_master xbar_tile
set tile_sdc constraints/xbar_tile.func.sdc
set tile_views_dir $build_root/xbar_plane/tile_views
if {[info exists ::env(TILE_VIEWS_DIR)]} {
    set tile_views_dir $::env(TILE_VIEWS_DIR)
}
set tile_lef $tile_views_dir/xbar_tile.lef
set tile_gds $tile_views_dir/xbar_tile.gds
set tile_lib_slow $tile_views_dir/xbar_tile.slow.lib
set tile_lib_fast $tile_views_dir/xbar_tile.fast.lib
set tile_lib_typical $tile_views_dir/xbar_tile.typical.lib
if {[info exists ::env(TILE_LEF)]} {
    set tile_lef $::env(TILE_LEF)
}
if {[info exists ::env(TILE_LIB)]} {
    set tile_lib_slow $::env(TILE_LIB)
}

# FLOORPLAN
# Instance names from the netlist keep the escapes of their brackets.
set tile_count 8
set die_step 50.0                   ;# die width in whole bump pitches
set core_margin 1.08
set tile_row_pattern {^g_tile\\?\[(\d+)\\?\]\.u_tile$}
set sram_master fakeregfile_64x64
set sram_row_pattern {^g_input\\?\[(\d+)\\?\]\.u_sram\.}
set sram_orientation MY             ;# pins face east, towards the ingress logic and the spine
set sram_west_gap 2.0               ;# die edge to the SRAM, for the rx wires around it
set sram_hold_band 6.0              ;# in front of the SRAM pins, kept sparse for hold buffers
set sram_hold_density 35            ;# percent, placement limit in that band
set ingress_width 20.0              ;# SRAM, its hold band and the ingress logic of one row
set channel_min_width 26.0          ;# spine and credit trunks, repeaters and taps
set east_width 6.0                  ;# tx buffers beside each tile
set apb_register_pattern {^u_control\.u_apb_regs\.}
set counter_register_pattern {^u_control\.u_core_regs\.(accepted|dropped|sent|hold_accepted|hold_dropped|hold_sent)\\?\[(\d+)\\?\]}
set counter_width 32
set pin_edge_gap 2.0                ;# pins of a row keep off its ends
set west_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set clock_pin_layer M4
set row_ports {rx_valid rx_soc rx_dest rx_data rx_credit}
set tile_row_ports {tx_valid tx_soc tx_data}
set apb_ports {pclk presetn psel penable pwrite paddr pwdata pstrb pprot prdata pready pslverr}
set scan_ports {scan_en scan_in scan_out}
set routing_layers {M2 M7}
set top_signal_layer M7             ;# M8 and M9 carry the supplies alone
set tap_reach 30.0                  ;# the kit's well-tap rule, along a row

# POWER GRID
set bump_pitch 50.0
set vdd_bump_origin {12.5 12.5}
set vss_bump_offset {25.0 25.0}
set bump_pad 16.0                   ;# pad side, for the feed points on the straps below it
set bump_straps {-4.0 0.0 4.0}      ;# M9 and M8 straps of one bump, from its centre
# The SRAMs lie under the VDD bump column and 30 um from the VSS one, so VSS
# carries their current that far on M8, which set most of its drop there.
# Between the bump straps VSS gets five more M8 and M9 straps per bump pitch
# and VDD one more, every strap at least 4 um from the next. pdngen dropped
# every other strap at 2 um gaps, which bounds the count and the width.
set mesh_straps {VDD {16.7} VSS {8.0 12.5 17.0 33.4 37.4}}
set m9_width 1.6
set m8_width 1.9                     ;# the deck allows M8 at most 2 um wide
set m7_width 0.544                    ;# the deck allows M7 at most 0.64 um wide
set m7_pitch 5.4
set m7_offset 2.7
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set sram_m5_band 6.0                ;# east of each SRAM, a second set of M5 straps
set edge_strap_inset 0.3            ;# row end to the edge of its own strap
set edge_strap_reach 1.5            ;# a strap of the rail this close to a row end serves it
set sram_m5_width 0.312             ;# over the SRAM M4 supply pins
set sram_m5_pitch 1.08
set sram_m6_width 0.416
set sram_m6_pitch 1.35
set sram_m6_offset 0.3
set sram_m7_width 0.544             ;# dense M7 over the SRAM down from the M8 straps
set sram_m7_pitch 2.16
set sram_m7_offset 0.5
set rail_width 0.018
set cut_pitch_v6 0.078              ;# V6 and V7 cuts 45 nm apart, as the deck wants
set cut_pitch_v7 0.078
set cut_pitch_v8 0.114
set power_sources_file power_sources.toml

# GLOBAL PLACEMENT
set place_density 0.55
set place_seed 1

# DETAILED PLACEMENT
set setup_margin 0.0
set slew_margin 10                  ;# percent of each limit kept for the clock tree round
set cap_margin 10
set max_displacement 20

# PICTURE
set picture_resolution 0.25         ;# um a pixel

# CLOCK TREE
# The register trees route on M5 to M7 and are estimated on M5 and M6, whose
# resistance is a third of the platform's default for clock wires. They take
# the tile's SLVT buffers, so that both levels' trees move alike from SS to
# FF. The trunk to the tile pins routes on M6 and M7 alone. The estimate
# after the tree reads it about 20 ps slower than extraction after routing.
set clock_port clk
set clock_layers {M5 M7}
set clock_wire_layers {M6 M5}       ;# horizontal, vertical
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_tap_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_offset 2.0          ;# trunk buffers west of the tile clk pins, um
set clock_trunk_segment 220.0       ;# longest trunk arm without a repeater, um
set clock_trunk_branch_lead 5.4     ;# branch pairs below the root, towards their feed, um
set clock_trunk_layers {M6 M7}
set clock_trunk_spacing 5           ;# times each layer's own
set clock_trunk_detour 1.1          ;# longest route against its pins' span
set clock_trunk_access 10.0         ;# um on top, for the ways into the pins
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cell_padding 8              ;# sites each side of a clock buffer or gate when the tree is legalized
set repeater_padding 4              ;# sites each side of a strong repair buffer after the tree
set repeater_padding_drive 3        ;# drive strength from which a repair buffer counts as strong
set clock_leaf_fanout 32
set clock_skew_target 40            ;# the top's share of the hierarchy's 100 ps
set clock_slew_target 60            ;# at SS, about 45 ps at TT
set tile_pin_insertion 200          ;# clk pin to each tile's clk pin, SS
set port_register_insertion 350     ;# clk pin to any port register, SS
set sram_clock_pins {wclk rclk}

# TIMING REPAIR
# Setup and hold are repaired at both corners in one session: against the
# placement's wires after the tree, with a margin for what routing moves, and
# against the extracted wires after detailed routing, with a margin for the
# difference to sign-off's own extraction. Global routes read the clock tree
# slower than extraction does, so nothing is repaired there.
set repair_corners {slow fast}
set tree_setup_margin 30            ;# sign-off's extraction read the spine up to 12 ps later
# Hold margins go by class of path, on top of the 8 ps uncertainty. On the
# extracted routes each class keeps the largest amount by which sign-off read
# its hold at FF below the flow's, rounded up. The rx ports also keep the
# 8.3 ps by which flat timing of the plane reads them worse than the plane
# alone at FF, because there the mean clock arrival that their budget counts
# from takes in the tiles' registers. After the tree each class also keeps
# what routing took off its hold for 95% of its endpoints.
set hold_margins {rx_port 23 sram_pin 17 scan_hop 6 spine_pin 3 other 9}
set routed_hold_margins {rx_port 12 sram_pin 6 scan_hop 5 spine_pin 3 other 6}
set hold_buffer_limit 40            ;# percent of the cells

# ROUTING
# With the spine and credit trunks held to M5 to M7 by the router's own
# command, detailed routing left some 250,000 markers in the channel and at
# the tile pins, so the router chooses their layers.
set signal_layers {M2 M7}
set spine_layers {M5 M7}
set steer_trunks 0
set layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route_threads 8

# HAND-OFF
# The timing models are written one corner a session. The SRAM has no
# layout, so the stream keeps it as an empty cell.
set view_corners {slow typical fast}
set gds_allow_empty {fakeregfile_64x64}
set pin_datatype 251                ;# pin shapes in the streamed layout
set drawn_datatype 0                ;# what the rule deck reads as metal

# MEASUREMENTS
set slvt_share_limit 35             ;# percent of standard cells, fill, taps and blocks aside
