# ==============================================================================
# eco.tcl    Koto-WCB timing ECO on the routed database
# ==============================================================================

set step   $::env(ECO_STEP)
set eco    $::env(ECO_DIR)
set routed $::env(RESULTS_DIR)/5_route.odb

# ==============================================================================
# Helpers
# ==============================================================================

proc read_corner {files} {
  foreach file $files { read_liberty $file }
}

# The kit's technology LEF gives its cut layers no resistance; these are the
# kit's via resistances (setRC.tcl), in ohms, which sign-off also uses. V9
# joins only the two power layers and takes V8's value.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Global routing capacity as in the route stage
proc set_routing_adjustments {} {
  foreach {layer adjustment} {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The database escapes the brackets of every flattened name
# (g_slot\[0\]); a cell or net named with plain brackets is not found by
# the timer when it reads the SPEF back, so its net goes unannotated. The
# tree stage names its copies of clock drivers from the original's name
# without its escapes (two copies in the drain slots' trees), so every
# routed database is read through this renaming: the extraction and every
# later step see the same escaped names. Port nets keep their bus names.
proc escape_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {(^|[^\\])[][]} $name]} {
      if {![$inst rename [escape_brackets $name]]} { error "eco.tcl: cannot rename cell $name" }
      incr renamed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[llength [$net getBTerms]] == 0 && [regexp {(^|[^\\])[][]} $name]} {
      if {![$net rename [escape_brackets $name]]} { error "eco.tcl: cannot rename net $name" }
      incr renamed
    }
  }
  puts "Names given escaped brackets: $renamed"
}

proc escape_brackets {name} {
  return [regsub -all {(^|[^\\])([][])} [regsub -all {(^|[^\\])([][])} $name {\1\\\2}] {\1\\\2}]
}

# Routed nets are timed with their extracted parasitics, and the nets that a
# repair changes with the given estimate. The global router takes the routed
# nets' guides from the database and routes again only the nets that the
# repair and the legalization change. The constraints are read after the
# parasitics, since the port budgets take their reference clock pin from the
# propagated arrivals. A step given as the last argument runs on the
# extracted parasitics and the constraints before the estimate is set up,
# since a cell that it resizes after that leaves the estimate inconsistent
# (EST-0104) for the repair.
proc setup_design {odb spef estimate {before_estimate ""}} {
  read_db $odb
  escape_names
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_routing_adjustments
  # The incremental route starts before the step, so that the nets that the
  # step makes (the macro lead's delay buffers) are routed with the repair's.
  # Started after it, the route left three of eleven such nets without
  # guides, and the next step's estimate stopped (EST-0005).
  global_route -start_incremental
  if {$before_estimate ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    uplevel #0 $before_estimate
  }
  estimate_parasitics $estimate
  read_spef $spef
  if {$before_estimate eq ""} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
  }
}

proc violations {label} {
  puts "ECO $label:"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -violators
}

# ------------------------------------------------------------------------------
# Changed cells and nets
# ------------------------------------------------------------------------------

# An instance's footprint is its master without the threshold suffix and its
# location, so a threshold swap, which keeps both, is no change; its nets are
# listed pin by pin, so a move of a load to a new net is seen.
proc footprint {inst} {
  return [list [regsub {_(L|SL|R)$} [[$inst getMaster] getName] ""] [$inst getLocation]]
}

proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

proc write_snapshot {file} {
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $out [list [$inst getName] [footprint $inst] [pin_nets $inst]]
  }
  close $out
}

proc read_snapshot {file} {
  set snapshot [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set snapshot [lindex $line 0] [lrange $line 1 2]
  }
  close $in
  return $snapshot
}

# Instances that are new or whose footprint changed, and every net whose pins
# changed: the nets of those instances, of removed instances, and of pins
# moved from one net to another.
proc changes {snapshot} {
  set block [ord::get_db_block]
  set changed {}
  set nets [dict create]
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set now [pin_nets $inst]
    if {![dict exists $snapshot $name] || [lindex [dict get $snapshot $name] 0] ne [footprint $inst]} {
      lappend changed $inst
      foreach net $now { if {$net ne ""} { dict set nets $net 1 } }
      if {[dict exists $snapshot $name]} {
        foreach net [lindex [dict get $snapshot $name] 1] { if {$net ne ""} { dict set nets $net 1 } }
      }
      continue
    }
    foreach old [lindex [dict get $snapshot $name] 1] new $now {
      if {$old ne $new} {
        if {$old ne ""} { dict set nets $old 1 }
        if {$new ne ""} { dict set nets $new 1 }
      }
    }
  }
  dict for {name entry} $snapshot {
    if {![dict exists $seen $name]} {
      foreach net [lindex $entry 1] { if {$net ne ""} { dict set nets $net 1 } }
    }
  }
  return [list $changed [dict keys $nets]]
}

# Lists the nets that changed since the routed database for the route step.
proc record_changes {label file} {
  lassign [changes [read_snapshot $::eco/snapshot.txt]] changed nets
  set out [open $file w]
  foreach net $nets { puts $out $net }
  close $out
  puts "ECO $label: [llength $changed] cells changed, [llength $nets] nets changed since the route"
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only the cells that the step added or changed may move, by at most 10 um
# along the row and 3 um across it, and every other cell is locked where the
# route left it. In run 018 the fast step's hold buffers left 21 cells with
# no free site that near, so those go as far as 40 um and 12 um in a second
# pass. Legalization fails rather than move a cell farther.
proc legalize {snapshot_file report} {
  lassign [changes [read_snapshot $snapshot_file]] changed
  set movable [dict create]
  foreach inst $changed { dict set movable [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {detailed_placement -max_displacement {10 3} -report_file_name $report} message]} {
    puts "ECO legalization within 10 um: $message"
    detailed_placement -max_displacement {40 12} -report_file_name $report
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  puts "ECO legalization: [llength $changed] cells movable, [llength $locked] locked"
}

proc drc_count {report} {
  if {![file exists $report]} { error "eco.tcl: no DRC report $report" }
  set in [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  return $count
}

# ==============================================================================
# extract
# ==============================================================================

if {$step eq "extract"} {
  read_db $::env(ECO_ODB)
  escape_names
  set_cut_resistance
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

# ==============================================================================
# lead: the macro clock drivers' slews at the slow and typical corners
# ==============================================================================

# The fast step sizes the macro clock drivers for their lead at the fast
# corner (flow/macro_lead.tcl); these sessions, one for each other corner,
# give it the slew of every candidate size on the extracted load.
if {$step eq "lead"} {
  read_corner $::env(LEAD_LIB_FILES)
  read_db $routed
  escape_names
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $eco/route.spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set lead_mode slew
  set lead_table $eco/lead_slew_$::env(LEAD_CORNER).txt
  source flow/macro_lead.tcl
  exit
}

# ==============================================================================
# fast: hold at the fast corner
# ==============================================================================

# One corner a session: with both corners loaded, the generated AXI clock
# takes the slow corner's source latency at the fast corner as well, which
# shows hold violations of about 100 ps on the AXI reset synchronizer that
# neither corner has on its own.
if {$step eq "fast"} {
  read_corner $::env(FAST_LIB_FILES)
  set lead_mode choose
  set lead_tables [list $eco/lead_slew_SS.txt $eco/lead_slew_TT.txt]
  setup_design $routed $eco/route.spef -placement {
    write_snapshot $eco/snapshot.txt
    violations "fast, routed"
    source flow/macro_lead.tcl
  }

  source flow/port_nets.tcl
  keep_port_nets 1
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  keep_port_nets 0
  violations "fast, repaired"

  # The resizer places a hold buffer along the path to its load, often over
  # a macro, so a buffer with one load is first put on that load's pin and
  # then legalized next to it. A macro's pins lie on its edge, from which
  # the halo's edge is within the legalizer's reach, while its middle was
  # not in a trial on run 016's routed layout.
  set snapshot [read_snapshot $eco/snapshot.txt]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $snapshot [$inst getName]]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} { lappend loads $load }
      }
    }
    if {[llength $loads] != 1} continue
    set box [[lindex $loads 0] getBBox]
    set master [$inst getMaster]
    $inst setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] [$box yMin]
  }
  legalize $eco/snapshot.txt $::env(REPORTS_DIR)/eco_fast_legalize.rpt

  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fast.rpt
  record_changes fast $eco/fast_nets.txt
  write_db $eco/fast.odb
  exit
}

# ==============================================================================
# slow: design rules, setup and hold at the slow corner
# ==============================================================================

if {$step eq "slow"} {
  # Changed nets are timed on their global routes. With placement estimates,
  # the stage after a new buffer on a 53-load net read 100 ps against 198 ps
  # routed, and the repair left at +68 ps a path that extraction put at
  # -107 ps. The fast step's nets are left out of the extracted parasitics
  # and take the guides that it saved.
  read_corner $::env(SLOW_LIB_FILES)
  setup_design $eco/fast.odb $eco/route_slow.spef -global_routing
  report_parasitic_annotation
  write_snapshot $eco/snapshot_slow.txt
  violations "slow, routed"

  repair_design -slew_margin 10 -cap_margin 10
  violations "slow, design rules repaired"
  # Buffers are not removed, so the fast step's hold buffers stay.
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10 \
    -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  violations "slow, setup repaired"
  source flow/port_nets.tcl
  keep_port_nets 1
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  keep_port_nets 0
  violations "slow, hold repaired"

  legalize $eco/snapshot_slow.txt $::env(REPORTS_DIR)/eco_slow_legalize.rpt

  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_slow.rpt
  record_changes slow $eco/slow_nets.txt
  write_db $eco/slow.odb
  exit
}

# ==============================================================================
# route: the changed nets, with every other wire kept
# ==============================================================================

# Pin shapes of a net on routing layers, each {layer xmin ymin xmax ymax}
proc pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set xa [$geometry xMin]
        set xb [$geometry xMax]
        set ya [$geometry yMin]
        set yb [$geometry yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $xb}] [expr {$width - $xa}]] xa xb
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $yb}] [expr {$height - $ya}]] ya yb
        }
        if {$orient ni {R0 MX MY R180}} {
          error "eco.tcl: orientation $orient of [$inst getName] not handled"
        }
        lappend shapes [list [$layer getName] [expr {[$box xMin] + $xa}] [expr {[$box yMin] + $ya}] \
                          [expr {[$box xMin] + $xb}] [expr {[$box yMin] + $yb}]]
      }
    }
  }
  return $shapes
}

# A wire as the list of its decoder's records, and the points of its paths
# and vias, each {layer x y}, in the given variable
proc wire_records {wire points_name} {
  upvar $points_name points
  set points {}
  set records {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      lappend records $op $layer
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      lappend records $op $x $y
      lappend points [list $layer $x $y]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      lappend records $op $x $y $ext
      lappend points [list $layer $x $y]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend records $op [$via getName]
      lappend points [list $bottom $x $y] [list $top $x $y]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } else {
      lappend records $op
    }
  }
  return $records
}

# Routes the nets listed in nets_file on the database odb, keeping every
# other wire, and writes the result to out; a route that ends with a
# violation or an unrouted net writes failed and stops. The router's and the
# antenna check's reports take the name given as tag.
proc route_changed {odb nets_file out failed {tag eco}} {
  read_db $odb
  set_routing_layers -signal M2-M7 -clock M4-M7
  set block [ord::get_db_block]

  # ----------------------------------------------------------------------------
  # Nets to route
  # ----------------------------------------------------------------------------

  # The resizer has already removed the wires of the nets that it rebuilt,
  # but a resized or moved cell keeps the wires to its old pins. Every net
  # to route must have the guides of the incremental global routes.
  set reroute [dict create]
  set in [open $nets_file]
  while {[gets $in name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {![llength [$net getGuides]]} { error "eco.tcl: changed net $name has no guides" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set reroute $name 1
  }
  close $in
  set changed_count [dict size $reroute]

  # Supply pins of the new cells
  global_connect

  # The detailed router's memory grows with its number of workers, which are
  # seven gcells square: with the route stage's 0.57 um gcells it held 23 GB
  # at four threads on this design. The ECO routes with gcells three times
  # as large (18 GB at its peak) and puts the route stage's grid back after.
  set grid [$block getGCellGrid]
  set route_grid [list [$grid getGridPatternX 0] [$grid getGridPatternY 0]]
  set step_size [expr {3 * [lindex $route_grid 0 2]}]
  set die [$block getDieArea]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step_size}] $step_size
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step_size}] $step_size

  # The detailed router stops with DRT-1231 when a kept wire has a point on
  # a gcell line over a pin of its own net: the worker whose edge is that
  # line takes the pin from the wire but finds none of its access points in
  # its own box. The routed database has such points where its detailed
  # route left a wire split at a worker's edge, so these nets are routed
  # again as well.
  set kept [dict create]
  set boundary {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set kept [$net getName] [wire_records [$net getWire] points]
    set on_line {}
    foreach point $points {
      lassign $point layer x y
      if {($x - [$die xMin]) % $step_size == 0 || ($y - [$die yMin]) % $step_size == 0} {
        lappend on_line $point
      }
    }
    if {![llength $on_line]} continue
    set hit 0
    foreach shape [pin_shapes $net] {
      lassign $shape pin_layer xa ya xb yb
      foreach point $on_line {
        lassign $point layer x y
        if {$layer eq $pin_layer && $x >= $xa && $x <= $xb && $y >= $ya && $y <= $yb} { set hit 1 }
      }
    }
    if {$hit} {
      lappend boundary [$net getName]
      odb::dbWire_destroy [$net getWire]
      dict set reroute [$net getName] 1
      dict unset kept [$net getName]
    }
  }
  puts "ECO route: $changed_count changed nets, [llength $boundary] nets with a wire point on a gcell line over their own pin, [dict size $kept] wires kept"
  foreach name $boundary { puts "  routed again: $name" }

  # ----------------------------------------------------------------------------
  # Detailed route
  # ----------------------------------------------------------------------------

  # Nets with a wire are kept in the router's first three iterations, which
  # route only the nets without one. Later iterations route a kept net again
  # where it takes part in a violation, which they also find on kept clock
  # wires on M1 and M2 that the route stage had passed.
  set report $::env(REPORTS_DIR)/5_${tag}_drc.rpt
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas.log

  $grid resetGrid
  $grid addGridPatternX {*}[lindex $route_grid 0]
  $grid addGridPatternY {*}[lindex $route_grid 1]

  # ----------------------------------------------------------------------------
  # Kept and routed nets
  # ----------------------------------------------------------------------------

  set same 0
  set moved {}
  dict for {name records} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && [wire_records $wire points] eq $records} {
      incr same
    } else {
      lappend moved $name
    }
  }
  set signal 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr signal
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  puts "ECO route: [dict size $reroute] nets routed ($changed_count changed, [llength $boundary] on a gcell line), [llength $moved] kept wires changed, $same of $signal signal nets unchanged"
  foreach name $moved { puts "  kept wire changed: $name" }

  set violations [drc_count $report]
  puts "ECO detailed route violations: $violations"
  if {$violations > 0 || [llength $unrouted]} {
    write_db $failed
    error "The ECO route ended with $violations violations and [llength $unrouted] unrouted nets"
  }
  write_db $out
}

# Another script sources this file for its helpers alone.
if {$step eq "helpers"} { return }

if {$step eq "route"} {
  route_changed $eco/slow.odb $eco/slow_nets.txt $::env(ECO_OUT) $eco/eco-failed.odb
  exit
}

# ==============================================================================
# check: the routed and the repaired layout, each with its own extraction
# ==============================================================================

# The flow's merged constraints by default; CHECK_MODE names one of
# sign-off's modes, whose own constraints file is then timed, to show what
# the repair against the merged constraints leaves in each mode.
if {$step eq "check"} {
  set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "flow"}]
  if {$mode eq "flow"} {
    read_corner $::env(CHECK_LIB_FILES)
  } else {
    source flow/liberty.tcl
    foreach file $::env(CHECK_LIB_FILES) { read_liberty_mended $file $eco/liberty_${mode}_$::env(CHECK_CORNER) }
  }
  read_db $::env(CHECK_ODB)
  escape_names
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc [expr {$mode eq "flow" ? $::env(FLOW_SDC) : "constraints/wcb_$mode.sdc"}]
  violations "check of [file tail $::env(CHECK_ODB)] at $::env(CHECK_CORNER) in mode $mode"
  report_tns -min
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
  if {$mode ne "flow"} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    # Figures for the run record; sign-off judges each mode.
    puts [format "ECO mode %s of %s at %s: setup %.1f ps, hold %.1f ps" $mode $::env(CHECK_ROLE) \
            $::env(CHECK_CORNER) $setup $hold]
    exit
  }

  # Setup against the routed database
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set figures $eco/check_setup_$::env(CHECK_CORNER).txt
  if {$::env(CHECK_ROLE) eq "routed"} {
    set out [open $figures w]
    puts $out [list $wns $tns]
    close $out
    exit
  }
  if {![file exists $figures]} { error "eco.tcl: no routed setup figures $figures" }
  set in [open $figures]
  lassign [gets $in] routed_wns routed_tns
  close $in
  puts [format "ECO setup at %s: WNS %.1f ps, TNS %.1f ps, routed WNS %.1f ps, TNS %.1f ps" \
          $::env(CHECK_CORNER) $wns $tns $routed_wns $routed_tns]
  # A corner that met setup when routed must still meet it, and one that
  # missed must not miss by more, since the ECO's own timing of the nets
  # that it changed rests on global routes.
  if {$wns < min($routed_wns, 0.0) || $tns < $routed_tns} {
    error "The ECO left setup at $::env(CHECK_CORNER) worse than the routed database"
  }
  exit
}

error "eco.tcl: unknown ECO_STEP $step"
