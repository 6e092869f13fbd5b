# ==============================================================================
# hold_report.tcl    Hold buffers by cause on a routed database
# ==============================================================================
#
# Reads a routed or final database with its extracted parasitics at one
# corner (FF by default), times the flow's constraints with propagated
# clocks, and classes every hold buffer by the endpoint of the worst hold
# path through it (scripts/hold_classes.tcl), as tree_loss_report.tcl does
# after the tree on placement estimates.
#
#   HOLD_ODB=build/flow/results/6_final.odb HOLD_SPEF=build/flow/results/eco/eco.spef \
#   HOLD_OUT=build/hold openroad -no_init -exit scripts/hold_report.tcl

set odb     $::env(HOLD_ODB)
set spef    $::env(HOLD_SPEF)
set out_dir $::env(HOLD_OUT)
set corner  [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
set sdc     [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "constraints/wcb_flow.sdc"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file [list $odb $spef $sdc] {
  if {![file exists $file]} { error "hold_report: no file $file" }
}
file mkdir $out_dir

foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every driver with a load must have its extracted parasitics. The report
# also lists drivers that reach no load (dummy clock loads, unread ports),
# which the extraction leaves out.
set block [ord::get_db_block]
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> listed names partial]} {
  error "hold_report: unread parasitic annotation report"
}
if {[llength $names] != $listed} { error "hold_report: $listed unannotated drivers, [llength $names] read" }
set unannotated $partial
foreach name $names {
  # A port's net has the port's name.
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
if {$unannotated} { error "hold_report: $unannotated drivers with loads have no parasitics" }

source [file join [file dirname [info script]] hold_classes.tcl]
set count [write_hold_classes $block $out_dir]

set lead 0
foreach inst [$block getInsts] {
  if {[string match *_lead_delay [$inst getName]]} { incr lead }
}

set stream [open $out_dir/summary.txt w]
puts $stream "Database   $odb"
puts $stream "Parasitics $spef ($unannotated drivers with loads and without parasitics, $listed without loads)"
puts $stream [format "Corner %s: hold WNS %.1f ps, TNS %.1f ps, %d endpoints failing" $corner \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
puts $stream "Hold buffers (hold<N>) $count, macro lead delay buffers $lead, instances [llength [$block getInsts]]"
puts $stream ""
set classes [open $out_dir/hold_classes.txt]
puts $stream [string trim [read $classes]]
close $classes
close $stream
set stream [open $out_dir/summary.txt]
puts [read $stream]
close $stream
