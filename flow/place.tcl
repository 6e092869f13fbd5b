# ==============================================================================
# place.tcl    Koto-WCB global and detailed placement
# ==============================================================================

source flow/setup.tcl
set place_step $::env(PLACE_STEP)

if {$place_step eq "global"} {
  read_db $results_dir/2_floorplan.odb
} else {
  read_db $results_dir/3_2_place_stitched.odb
}
read_sdc constraints/wcb_flow.sdc
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

source flow/reports.tcl

# The floorplan's keep-out over the macro field is a hard placement blockage
# with its rows cut, which detailed placement holds. Global placement only
# counts its area: with the RTL of the RFO wait change it left 8 inverters
# between the east columns' address registers and their macro pins 0.2 um
# inside the keep-out, where the floorplan check and the scan stitching read
# them. Every cell that reaches into a hard blockage goes to the blockage's
# nearer side, at the same height.
proc hold_blockages {} {
  set block [ord::get_db_block]
  set moved 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
      set box [$inst getBBox]
      if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
          [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
      set width [expr {[$box xMax] - [$box xMin]}]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre - [$area xMin] < [$area xMax] - $centre} {
        set x [expr {[$area xMin] - $width}]
      } else {
        set x [$area xMax]
      }
      $inst setLocation $x [$box yMin]
      incr moved
    }
  }
  puts "Blockages held: $moved cells moved out of hard blockages"
}

if {$place_step eq "global"} {

  # ============================================================================
  # Global placement
  # ============================================================================

  # Every endpoint must be constrained before placement starts.
  check_constraints 3_place_check_setup.txt

  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

  global_placement -density $place_density -timing_driven
  hold_blockages
  write_db $results_dir/3_1_global_place.odb

  # Chains are stitched by placement here, so repair_design then buffers
  # scan_en and the longer scan wires.
  source flow/scan_stitch.tcl

  # Cells are not yet on rows here, so the grid check takes the floorplan
  # view of connectivity.
  global_connect
  check_supplies -floorplanning
  write_db $results_dir/3_2_place_stitched.odb
  exit
}

# ==============================================================================
# Electrical repair and detailed placement
# ==============================================================================

estimate_parasitics -placement
repair_design

detailed_placement
estimate_parasitics -placement
report_setup_summary 3_place_before_repair.txt
report_worst_paths 3_place_worst_paths_before_repair.txt 25

# ==============================================================================
# Setup repair
# ==============================================================================

repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_passes 20
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# ==============================================================================
# Checks and reports
# ==============================================================================

global_connect
check_supplies
check_constraints 3_place_check_setup.txt

write_db $results_dir/3_place.odb

estimate_parasitics -placement
report_setup_summary 3_place_timing.txt
report_worst_paths 3_place_worst_paths.txt 25
report_bands 3_place_bands.txt
report_loop_window 3_place_loop_window.txt
