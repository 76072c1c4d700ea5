# ============================================================================
# platform.tcl         ASAP7 views, corners and wire values
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Flops, taps and clock buffers come from the first threshold.
set thresholds {L R SL}
set primary_vt [lindex $thresholds 0]

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [lmap vt $thresholds { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_names {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_32x46}
set sram_lefs  [lmap name $sram_names { string cat $lef_dir/$name.lef }]
set sram_libs  [lmap name $sram_names { string cat $lib_dir/$name.lib }]

set site_name  asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell   TAPCELL_ASAP7_75t_$primary_vt
set tie_high   TIEHIx1_ASAP7_75t_$primary_vt
set tie_low    TIELOx1_ASAP7_75t_$primary_vt

# Corner names as the kit spells them in its Liberty files
set corner_tags {slow SS fast FF typical TT}

# The Liberty files of one corner, SRAM views last because they are in ns.
proc corner_libraries {corner} {
  global lib_dir thresholds sram_libs corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $thresholds {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return [concat $files $sram_libs]
}

# Cells that synthesis and repair must not choose. The kit's own flow bars
# the xp and x1p cells. The x4 flops with Q have no scan twin, and scan flops
# and clock gates come only from the scan swap and the RTL's wrappers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
foreach vt [lrange $thresholds 1 end] {
  lappend dont_use_cells DFF*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt
}
