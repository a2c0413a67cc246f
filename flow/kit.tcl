# ======================================================================
# flow/kit.tcl
# ASAP7 views, corners and cell choices
# ======================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------
# RVT first: it gives the tie, tap and fill cells. SLVT is capped at 28% of
# the cells, which the placement report counts.
set vt_flavours {R L SL}
set vt_slvt_cap 0.28

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set macro_lefs    [lmap m $macro_masters { string cat $lef_dir/$m.lef }]

# The macros have no layout: the GDS keeps them as empty cells.
set cell_gds      [lmap vt $vt_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set klayout_tech  $platform_dir/KLayout/asap7.lyt

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------
# The SRAM views are typical only and serve every corner.
proc kit_cell_libs {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}
set slow_libs  [kit_cell_libs SS]
set slow_supply 0.63
set fast_libs  [kit_cell_libs FF]
set typical_libs [kit_cell_libs TT]
set macro_libs [lmap m $macro_masters { string cat $lib_dir/$m.lib }]

# ----------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------
# Fractional drives crowd the pins. DFFHQx4 and DFFLQx4 have no scan twin,
# and every flop of the netlist must swap to a muxed scan flop after the
# floorplan. Flops stay off SLVT, whose leakage buys them little. Synthesis
# also leaves scan flops and clock gates alone: they come only from the RTL
# and from the swap.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
    DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
}
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]

set site_name     asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_R
set physical_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_*}
set tie_high_cell {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell  {TIELOx1_ASAP7_75t_R L}
set hold_buffer   BUFx2_ASAP7_75t_R
set port_buffer   BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
# Each plain flop has a muxed twin with the same drive and flavour. Both
# carry QN only, so the chains invert from flop to flop.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# ----------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
