# ==============================================================================
# libraries.tcl
# ASAP7 views, corners and cell lists
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# LVT comes first, so flops, clock buffers and ties are LVT.
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set sram_masters {fakeram_256x64 fakeram7_256x34 fakeram7_128x64 fakeram7_256x32}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
    lappend sram_lefs $lef_dir/$master.lef
    lappend sram_libs $lib_dir/$master.lib
}

# ------------------------------------------------------------------------------
# Timing views by corner
# ------------------------------------------------------------------------------

# The SRAM Liberty files are typical only and stand in every corner.
set corner_code {slow SS fast FF}
foreach {corner code} $corner_code {
    set libs($corner) {}
    foreach tag $vt_tags {
        set vt [dict get $vt_names $tag]
        lappend libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ------------------------------------------------------------------------------
# Cell choices
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low  {TIELOx1_ASAP7_75t_L L}
set buffer   {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set lockup_latch DLLx1_ASAP7_75t_L
