# ASAP7 kit files

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib $kit_dir/lib/NLDM

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_site asap7sc7p5t
set kit_tap TAPCELL_ASAP7_75t_R

# Cells that no step may use: the smallest sizes, which crowd the pins,
# scan flops and clock gates, which come from the flow and the RTL, and
# DFFHQx4, which has no scan twin. Hold repair gets the HB delay cells
# back after the clock tree.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set kit_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Liberty of one corner and threshold flavour
proc kit_liberty {corner vt} {
    global kit_lib
    set files {}
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    return $files
}

# Macros and their views
set kit_sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
proc kit_sram_views {} {
    global kit_dir kit_lib kit_sram_masters
    set views {}
    foreach master $kit_sram_masters {
        lappend views $kit_dir/lef/$master.lef $kit_lib/$master.lib
    }
    return $views
}

# Routing tracks as x offset, x pitch, y offset, y pitch. M2 has seven
# tracks in every 0.27 um row.
set kit_tracks {
    M1 {0.009 0.036 0.009 0.036}
    M3 {0.009 0.036 0.009 0.036}
    M4 {0.009 0.036 0.012 0.048}
    M5 {0.012 0.048 0.012 0.048}
    M6 {0.012 0.048 0.016 0.064}
    M7 {0.016 0.064 0.016 0.064}
    M8 {0.116 0.080 0.116 0.080}
    M9 {0.116 0.080 0.116 0.080}
    Pad {0.116 0.080 0.116 0.080}
}
set kit_m2_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}

# Fill and decap cells of every flavour
set kit_fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend kit_fillers ${cell}_ASAP7_75t_$vt
    }
}

# Spare cell masters by kind, in the regular threshold flavour
set kit_spare_masters {
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    inv INVx1_ASAP7_75t_R
    ao21 AO21x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    xnor2 XNOR2x1_ASAP7_75t_R
    buf2 BUFx2_ASAP7_75t_R
    buf4 BUFx4_ASAP7_75t_R
    hold HB1xp67_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}
