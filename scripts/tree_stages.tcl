# ==============================================================================
# tree_stages.tcl    Clock tree stages from clk to each branch
# ==============================================================================

set odb       $::env(STAGES_ODB)
set corner    [expr {[info exists ::env(STAGES_CORNER)] ? $::env(STAGES_CORNER) : "SS"}]
set out_file  [expr {[info exists ::env(STAGES_OUT)] ? $::env(STAGES_OUT) : ""}]
set sdc       [expr {[info exists ::env(STAGES_SDC)] ? $::env(STAGES_SDC) : "constraints/wcb_flow.sdc"}]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# placement, global_routing, extract, or the path of a SPEF
set parasitics [expr {[info exists ::env(STAGES_PARASITICS)] ? $::env(STAGES_PARASITICS) : "placement"}]
set slew_limit 60.0

# ==============================================================================
# Design, parasitics and constraints
# ==============================================================================

foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $odb

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {$parasitics eq "extract"} {
  # The extraction reaches the timer only through a SPEF read back.
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $odb]_stages.spef
  write_spef $spef
  read_spef $spef
} else {
  read_spef $parasitics
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::find_timing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}

# ==============================================================================
# Netlist walk
# ==============================================================================

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc pin_name {iterm} {
  return [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc cell_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc is_clock_sink {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK wclk rclk}}]
}

proc late {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Sinks below a net, through buffers, inverters and clock gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
      set output [cell_output $inst]
      if {$output ne ""} { lappend sinks {*}[sinks_below [$output getNet]] }
    } elseif {[is_clock_sink $iterm]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc tree_cells_below {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} continue
    # The builder's dummy loads are inverters with a floating output.
    if {[cell_output $inst] eq ""} continue
    lappend cells $inst
    set output [cell_output $inst]
    if {$output ne ""} { lappend cells {*}[tree_cells_below [$output getNet]] }
  }
  return $cells
}

# Half-perimeter of a net's pins, on a routed layout as on a placed one
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0.0 }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

proc net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

# Stages from the clk port to a sink: each entry is the cell input pin that
# the stage starts at, with the sink's own pin last.
proc stages_to {sink} {
  set chain [list $sink]
  set iterm $sink
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [cell_clock_input [$driver getInst]]
    if {$input eq ""} break
    set chain [linsert $chain 0 $input]
    set iterm $input
  }
  return $chain
}

# ==============================================================================
# Branches
# ==============================================================================

set root_net [[$block findBTerm clk] getNet]
set all_cells [tree_cells_below $root_net]

proc scan_tag {inst} {
  foreach {key field} {scan_chain 2 scan_lockup 1} {
    set property [odb::dbStringProperty_find $inst $key]
    if {$property ne "NULL"} { return [lindex [$property getValue] $field] }
  }
  return ""
}

# The head whose tree a cell hangs on, or empty where the cell takes its
# clock from the trunk
proc head_above {inst} {
  while {1} {
    set input [cell_clock_input $inst]
    if {$input eq ""} { return "" }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match clk_branch_* [plain_name $inst]]} { return $inst }
  }
}

# Branch heads, and clock gates that stand beside them, each count for the
# branch of their registers' scan tags.
set units {}
foreach inst $all_cells {
  set name [plain_name $inst]
  if {[regexp {^clk_branch_([a-z]+)(_[0-9]+)?$} $name -> branch]} {
    lappend units [list $branch $inst]
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [head_above $inst] eq ""} {
    set tags [dict create]
    foreach sink [sinks_below [[cell_output $inst] getNet]] {
      set tag [scan_tag [$sink getInst]]
      if {$tag ne ""} { dict incr tags $tag }
    }
    set branch [expr {[string match u_clock_reset* $name] ? "axi" : ""}]
    if {$branch eq "" && [dict size $tags]} {
      set branch [lindex [lsort -stride 2 -index 1 -integer -decreasing $tags] 0]
    }
    if {$branch eq ""} { set branch entry }
    lappend units [list $branch $inst]
  }
}
set heads [dict create]
foreach unit $units {
  dict lappend heads [lindex $unit 0] [lindex $unit 1]
}

set buffers 0
set inverters 0
set gates 0
foreach inst $all_cells {
  switch -regexp -- [[$inst getMaster] getName] {
    ^BUF    { incr buffers }
    ^ICG    { incr gates }
    default { incr inverters }
  }
}
set dummies 0
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} { incr dummies }
}

say [format "Tree of clk at %s, parasitics %s: %d buffers, %d inverters, %d clock gates, %d dummy loads" \
  $corner $parasitics $buffers $inverters $gates $dummies]

# ==============================================================================
# Stage table of each branch's latest sink
# ==============================================================================

set summary {}
foreach branch [lsort [dict keys $heads]] {
  set unit_insts [dict get $heads $branch]
  set sinks {}
  foreach inst $unit_insts {
    lappend sinks {*}[sinks_below [[cell_output $inst] getNet]]
  }
  if {![llength $sinks]} continue
  set latest ""
  set latest_arrival -1e9
  set sum 0.0
  foreach sink $sinks {
    set arrival [late [pin_name $sink]]
    set sum [expr {$sum + $arrival}]
    if {$arrival > $latest_arrival} {
      set latest $sink
      set latest_arrival $arrival
    }
  }
  set mean [expr {$sum / [llength $sinks]}]
  set chain [stages_to $latest]

  say ""
  say [format "Branch %s: %d sinks below %d heads or gates, mean %.1f ps, latest %.1f ps at %s" \
    $branch [llength $sinks] [llength $unit_insts] $mean $latest_arrival [pin_name $latest]]
  say [format "  %-3s %-34s %-22s %6s %7s %8s %8s %8s %8s %7s" \
    "" stage cell fanout wire_um slew_ps cell_ps wire_ps arrival x_y_um]
  set port_arrival 0.0
  set trunk_stages 0
  set cell_total 0.0
  set wire_total 0.0
  set in_branch 0
  set head ""
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    set input [lindex $chain $index]
    set inst  [$input getInst]
    set out   [cell_output $inst]
    set next  [lindex $chain [expr {$index + 1}]]
    set in_arrival   [late [pin_name $input]]
    set out_arrival  [late [pin_name $out]]
    set next_arrival [late [pin_name $next]]
    if {$index == 0} {
      set wire_in [expr {$in_arrival - $port_arrival}]
      set wire_total [expr {$wire_total + $wire_in}]
      say [format "  %-3s %-34s %-22s %6d %7.1f %8s %8s %8.1f %8.1f" \
        "" clk port [net_fanout [$input getNet]] [net_length [$input getNet]] - - $wire_in $in_arrival]
    }
    set cell_delay [expr {$out_arrival - $in_arrival}]
    set wire_delay [expr {$next_arrival - $out_arrival}]
    set cell_total [expr {$cell_total + $cell_delay}]
    set wire_total [expr {$wire_total + $wire_delay}]
    if {$inst in $unit_insts} {
      set in_branch 1
      set head $inst
    }
    if {!$in_branch} {
      incr trunk_stages
    }
    set box [$inst getBBox]
    say [format "  %-3d %-34s %-22s %6d %7.1f %8.1f %8.1f %8.1f %8.1f %4.0f,%-4.0f" \
      [expr {$index + 1}] [string range [plain_name $inst] end-33 end] \
      [regsub {_ASAP7_75t} [[$inst getMaster] getName] ""] [net_fanout [$out getNet]] \
      [net_length [$out getNet]] [get_property [get_pins [pin_name $input]] slew_max] \
      $cell_delay $wire_delay $next_arrival [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  set head_arrival [late [pin_name [cell_clock_input $head]]]
  say [format "  sink %s, slew %.1f ps" [pin_name $latest] [get_property [get_pins [pin_name $latest]] slew_max]]
  say [format "  %d stages: %d above the head (%.1f ps at the head's input), cells %.1f ps, wires %.1f ps" \
    [expr {[llength $chain] - 1}] $trunk_stages $head_arrival $cell_total $wire_total]
  lappend summary [list $branch [llength $sinks] $mean $latest_arrival [expr {[llength $chain] - 1}] \
    $trunk_stages $head_arrival $cell_total $wire_total]
}

# ==============================================================================
# Summary by branch
# ==============================================================================

say ""
say [format "%-8s %6s %8s %10s %7s %6s %9s %8s %8s" branch sinks mean_ps latest_ps stages above head_ps cells_ps wires_ps]
foreach row [lsort -real -decreasing -index 3 $summary] {
  say [format "%-8s %6d %8.1f %10.1f %7d %6d %9.1f %8.1f %8.1f" {*}$row]
}

# Registers carry the branch that scan stitching gave them, the branch
# whose latency the clock report compares pair by pair.
set sums [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_chain]
  if {$property eq "NULL"} continue
  set branch [lindex [$property getValue] 2]
  set pin [get_pins -quiet [plain_name $inst]/CLK]
  if {$pin eq ""} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  dict incr counts $branch
  dict set sums $branch [expr {([dict exists $sums $branch] ? [dict get $sums $branch] : 0.0) + $arrival}]
}
set means [dict map {branch sum} $sums { expr {$sum / [dict get $counts $branch]} }]
say ""
set worst_pair ""
set worst_skew 0.0
foreach first [lsort [dict keys $means]] {
  foreach second [lsort [dict keys $means]] {
    if {[string compare $first $second] >= 0} continue
    set skew [expr {[dict get $means $first] - [dict get $means $second]}]
    if {abs($skew) > abs($worst_skew)} {
      set worst_skew $skew
      set worst_pair "$first $second"
    }
  }
}
say [format "Scan-tagged branch means: %s" [join [lmap {branch value} $means {format "%s %.1f" $branch $value}] ", "]]
say [format "Worst branch pair: %s, %.1f ps" $worst_pair $worst_skew]

# ==============================================================================
# Clock pin slew
# ==============================================================================

set worst 0.0
set worst_pin ""
set over 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [pin_name $iterm]]
    if {$pin eq "" || ![llength [get_property $pin clocks]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
say [format "Clock pin slew at %s: worst %.1f ps at %s, %d pins over %.0f ps" $corner $worst $worst_pin $over $slew_limit]

if {$out_file ne ""} {
  set stream [open $out_file w]
  puts $stream [join $lines \n]
  close $stream
}
