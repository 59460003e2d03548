# ==============================================================================
# kit.tcl   ASAP7 views, corners and cell choices
# ==============================================================================

set kit_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $kit_dir/lib/NLDM
set lef_dir  $kit_dir/lef

# Threshold flavours
# LVT is the base, so flops, ties and clock buffers come from it.
set vt_tags  {L R SL}
set vt_names {LVT RVT SLVT}

# Physical views
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set sram_names {fakeram7_256x32 fakeram_256x64}
set sram_lefs  {}
foreach name $sram_names {
    lappend sram_lefs $lef_dir/$name.lef
}

# Liberty by corner
# The SRAMs have a typical view only, so it stands in at every corner.
array set corner_tag {ss SS ff FF tt TT}
proc corner_libs {corner {vts {LVT RVT SLVT}}} {
    global lib_dir corner_tag sram_names
    set tag $corner_tag($corner)
    set files {}
    foreach vt $vts {
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach name $sram_names {
        lappend files $lib_dir/$name.lib
    }
    return $files
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the xp cells crowd the M1 pins. RVT is left
# out, so that LVT is the base and repair can only step up to SLVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* *_ASAP7_75t_R}

# Named cells
set tie_high     TIEHIx1_ASAP7_75t_L
set tie_low      TIELOx1_ASAP7_75t_L
set tap_cell     TAPCELL_ASAP7_75t_L
set site_name    asap7sc7p5t
set row_height   0.270
