# ==============================================================================
# setup.tcl    Koto-WCB libraries and paths for the flow stages
# ==============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set flow_dir      [expr {[info exists ::env(WCB_FLOW_DIR)] ? $::env(WCB_FLOW_DIR) : "build/flow"}]
set results_dir   $flow_dir/results
set reports_dir   $flow_dir/reports
file mkdir $results_dir $reports_dir

source flow/settings.tcl

# ------------------------------------------------------------------------------
# Liberty at SS (0.63 V, 100 C)
# ------------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl

foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/$macro_master.lib

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

proc read_layout_views {} {
  global platform_dir macro_master
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform_dir/lef/$macro_master.lef
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # M8 and M9 carry the grid only; the kit gives them no resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# The platform bars its smallest drives, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*}
