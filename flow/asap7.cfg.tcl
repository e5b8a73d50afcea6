# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LIBERTY BY CORNER
# LVT is the main flavour and gives every flop. SLVT is read for logic only, so
# that no flop or clock gate can take it. RVT is read for the sequential cells
# that the RTL places by hand (clock gates and synchronizers).
proc kit_libs {corner} {
    global lib_dir
    set files {}
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        foreach flavour {L SL} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$stamp.lib.gz
        }
    }
    foreach flavour {L R} {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
    }
    return $files
}
set libs_slow [kit_libs SS]
set libs_fast [kit_libs FF]
set libs_typical [kit_libs TT]
set sram_lib $lib_dir/fakeregfile_64x64.lib

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_lef $lef_dir/fakeregfile_64x64.lef
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set layer_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# CELLS
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop), latches
# and RVT stay out of both synthesis and layout, and synthesis leaves scan
# flops and clock gates to the flow, so that every register comes out as a
# DFFHQN that the scan swap turns into an SDFH. The kit bars the x1p/xp sizes.
set layout_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN*_* DFFASRHQN*_* DHLx*_* DLLx*_*
    *_ASAP7_75t_R
}
set synth_dont_use [concat $layout_dont_use {SDF*_* ICG*_*}]
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set power_net VDD
set ground_net VSS
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
# Each flavour has its own fillers, because the implant runs through the row.
set filler_cells {
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
}
set driver_cell BUFx4_ASAP7_75t_L
# Hold is padded with the kit's delay cells, which give two to three times a
# buffer's delay for its area at FF. The layout bars them everywhere else.
set hold_cells {
    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
}
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}

# CONFIGURATION
# Make names the build folder of the configuration that it builds, and for
# release 1.0's configuration a generated copy of the package, which then
# stands in for rtl/xbar_pkg.sv among the sources.
set build_root build
if {[info exists ::env(XBAR_BUILD)]} {
    set build_root $::env(XBAR_BUILD)
}
proc configured_sources {patterns} {
    if {![info exists ::env(XBAR_PKG)]} {
        return $patterns
    }
    set files [list $::env(XBAR_PKG)]
    foreach pattern $patterns {
        foreach file [lsort [glob -nocomplain $pattern]] {
            if {$file ne "rtl/xbar_pkg.sv" && $file ni $files} {
                lappend files $file
            }
        }
    }
    return $files
}
