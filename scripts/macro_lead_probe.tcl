# ==============================================================================
# macro_lead_probe.tcl    Macro lead choice at another lead target
# ==============================================================================

# Runs the ECO's choice of macro clock drivers (flow/macro_lead.tcl) on the
# routed database at the fast corner with the lead target of PROBE_TARGET,
# which reaches the delay-ahead and error branches that the real target
# leaves unused. Needs the ECO's route.spef and slew tables in PROBE_BUILD,
# FAST_LIB_FILES, PLATFORM_DIR and FLOW_SDC. The database is not written.

set build $::env(PROBE_BUILD)
foreach file $::env(FAST_LIB_FILES) { read_liberty $file }
read_db $build/flow/results/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $build/flow/results/eco/route.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set lead_target $::env(PROBE_TARGET)
set lead_mode choose
set lead_tables [list $build/flow/results/eco/lead_slew_SS.txt $build/flow/results/eco/lead_slew_TT.txt]
if {[catch {source flow/macro_lead.tcl} message]} {
  puts "PROBE ERROR: $message"
  exit
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_lead_delay [$inst getName]]} {
    puts "PROBE DELAY [$inst getName] [[$inst getMaster] getName]"
  }
}
puts "PROBE DONE"
