# ASAP7 views, read in place from the platform folder

set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# LIBERTY
# Threshold flavours given to synthesis and repair. SLVT is left out while
# timing closes without it, to keep well under the 25% limit.
set vt_flavours {RVT LVT}
set corner_tags {slow SS fast FF typical TT}

proc cell_liberty {corner {flavours ""}} {
  global lib_dir vt_flavours corner_tags
  if {$flavours eq ""} {
    set flavours $vt_flavours
  }
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# MACROS
# The memories have one typical view, which is used at every corner.
proc macro_views {masters} {
  global lef_dir lib_dir
  set lefs {}
  set libs {}
  foreach master $masters {
    lappend lefs $lef_dir/$master.lef
    lappend libs $lib_dir/$master.lib
  }
  return [list $lefs $libs]
}

# CELLS
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set row_height 0.270
set site_width 0.054
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_flop_pattern SDFH*             ;# repair may size them up to x4

# Flops without a scan twin (DFFHQx4 and the falling-edge and latch cells),
# the kit's smallest drive strengths and the scan flops stay out of
# synthesis. The scan flops come in by swap after the floorplan.
set synthesis_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*
}
set layout_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*
}

# CLOCK GATES
# The gate that synthesis puts in for a register enable. It is the regional
# gates' cell at its smallest drive, since the tree builder buffers below it.
set local_clock_gate ICGx1_ASAP7_75t_R

# WIRES
set rc_script $platform_dir/setRC.tcl
