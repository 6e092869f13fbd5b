# ==============================================================================
# route.tcl    Koto-WCB global and detailed routing
# ==============================================================================

# ==============================================================================
# Design and corners
# ==============================================================================

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }

set route_step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "all"}]
if {$route_step eq "detail"} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
} else {
  read_db $::env(RESULTS_DIR)/4_cts.odb
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# M8 and M9 carry only the power grid.
set_routing_layers -signal M2-M7 -clock M4-M7

proc report_stage {stage} {
  puts "Stage $stage"
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
}

if {$route_step ne "detail"} {

  # ============================================================================
  # Global route
  # ============================================================================

  # M2 and M3 lose most to pin access and to the rails, and the upper layers
  # carry the long buses across the macro field.
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.15
  set_global_routing_layer_adjustment M7 0.15

  pin_access
  set congestion $::env(REPORTS_DIR)/congestion.rpt
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
    write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
    error "Global route did not converge: $message"
  }

  # ============================================================================
  # Repair at global route
  # ============================================================================

  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_stage global_route

  # Only design rules are repaired here. Setup repair at this point aborted
  # twice in the resizer's journal (ODB commitEco, SIGABRT), inside and
  # outside an incremental route, so setup and hold are left to the ECO stage
  # on the routed database.
  global_route -start_incremental
  repair_design
  detailed_placement
  if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
    write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
    error "Incremental global route did not converge: $message"
  }
  check_placement -verbose

  # ============================================================================
  # Antennas
  # ============================================================================

  # The platform's technology LEF has no antenna rules, so this normally
  # finds nothing. It stays for a LEF that has them.
  if {[check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose
  }

  estimate_parasitics -global_routing
  report_stage global_route_repaired
  write_guides $::env(RESULTS_DIR)/route.guide
  write_db $::env(RESULTS_DIR)/5_1_grt.odb
}

if {$route_step eq "global"} {
  exit
}

# ==============================================================================
# Detailed route
# ==============================================================================

set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_args
# Saved before the antenna loop, whose check can take long on a net of many
# pins, so that the route is kept whatever follows.
write_db $::env(RESULTS_DIR)/5_route.odb

# Antennas are checked again on the real wires, and each repair needs
# another pass of the router.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 1
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

set routed_drc 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set routed_drc [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "Detailed route violations: $routed_drc"

write_db $::env(RESULTS_DIR)/5_route.odb
