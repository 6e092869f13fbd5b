# ==============================================================================
# eco.tcl    Koto-WCB timing ECO on the routed database
# ==============================================================================

# ==============================================================================
# Design, corners and parasitics
# ==============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF.
set input_odb $::env(RESULTS_DIR)/5_route.odb
set spef      $::env(RESULTS_DIR)/5_route.spef
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  read_db $input_odb
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  exit
}
exec env ECO_STEP=extract openroad -no_init -exit -threads 4 [info script] >@ stdout 2>@ stderr

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }

read_db $input_odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# A fresh global route gives the repair its estimates for the nets it
# changes. The kit has one set of extraction rules, so both corners then
# read one SPEF for the rest.
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
foreach corner {slow fast} { read_spef -corner $corner $spef }
set block [ord::get_db_block]

proc violations {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slew  [sta::max_slew_violation_count]
  set cap   [sta::max_capacitance_violation_count]
  puts [format "Setup %.1f ps, hold %.1f ps, slew %d, capacitance %d" $setup $hold $slew $cap]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0}]
}

if {![violations]} {
  puts "No violations: the routed database passes unchanged."
  write_db $::env(RESULTS_DIR)/5_eco.odb
  exit
}

# ==============================================================================
# Repair
# ==============================================================================

# Only new and resized cells may move: every other cell is locked while the
# placement is legalized.
# A threshold swap keeps the footprint and the pins, so it counts as no
# change.
proc footprint {inst} {
  return [list [regsub {_(L|SL|R)$} [[$inst getMaster] getName] ""] [$inst getLocation]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 5 -max_passes 5 -max_iterations 60 -skip_gate_cloning -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# repair_timing can leave a few hold endpoints each round. Each gets a delay
# cell in front of its own pin.
set hold_cell HB1xp67_ASAP7_75t_L
set patched 0
foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set net [get_nets -of_objects [get_pins $endpoint]]
  incr patched
  insert_buffer -buffer_cell $hold_cell -net $net -load_pins [get_pins $endpoint] \
    -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
}
puts "Hold endpoints patched by hand: $patched"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Wires of every net on a new, resized or moved cell are torn up, so the
# router joins them again.
set torn [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set torn [$net getName] $net
  }
}
dict for {name net} $torn {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Cells changed: [llength $changed], nets torn up: [dict size $torn]"

if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt} message]} {
  write_db $::env(RESULTS_DIR)/5_eco-failed.odb
  error "Incremental global route after the ECO did not converge: $message"
}

# ==============================================================================
# Detailed route
# ==============================================================================

set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 1
  detailed_route {*}$route_args
}

write_db $::env(RESULTS_DIR)/5_eco.odb

# Estimated from the global route; sign-off extracts the layout again.
estimate_parasitics -global_routing
violations
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
