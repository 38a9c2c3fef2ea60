# ----------------------------------------------------------------------------
# platform.tcl
# ASAP7 file locations and library lists
# ----------------------------------------------------------------------------
# Sourced by Yosys and OpenROAD alike, so it holds plain data and procs only.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# LVT comes first: flops, ties and clock buffers take the first flavour.
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set site_name   asap7sc7p5t
set row_height  0.270
set site_width  0.054

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# corner is SS, TT or FF
proc liberty_files {corner} {
  global lib_dir vt_tags vt_names
  set files {}
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    lappend files \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

proc flop_liberty {corner} {
  global lib_dir
  return $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
}

# Macros have a typical view only, which serves every corner.
proc macro_liberty {macro} {
  global lib_dir
  return $lib_dir/$macro.lib
}

proc macro_lef {macro} {
  global lef_dir
  return $lef_dir/$macro.lef
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

proc cell_lefs {} {
  global lef_dir vt_tags
  set files {}
  foreach tag $vt_tags {
    lappend files $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl     $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# The platform's own exclusions, and DFFHQx4, which has no scan twin. The FF
# Liberty splits the arcs of the RVT XOR and XNOR cells by unateness, unlike
# SS, so a two-corner session drops their FF arcs (STA-1111): they are barred.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
  XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R
}

set tie_high_cell  {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell   {TIELOx1_ASAP7_75t_L L}
set buffer_cell    {BUFx2_ASAP7_75t_L A Y}
set tap_cell       TAPCELL_ASAP7_75t_L

# plain flop and its scan twin, both with QN only
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
