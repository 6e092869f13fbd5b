# ==============================================================================
# clock_fix.tcl    Koto-WCB trunk tap split and macro lead on the routed database
# ==============================================================================

# The tree stage puts the trunk's two tap buffers (BUFx24) and the feeders and
# branch heads that they drive (28 each in release 1.2's tree, 27 each in run
# 020's) at one point, where legalization
# packs them into about 6 um square. The placement estimate, which prices
# clock wire at M5's resistance with no via, put the tap loads' slew under 60
# ps; on release 1.2's extraction the tap nets' wire delay to their loads was
# 21 to 26 ps and 48 of those loads' inputs were at 61 to 95 ps of slew at SS
# (runs/019_clock_tree.rst, section 10). The tap inputs, at the end of the
# trunk's 88 um wire, were at 59 ps there, so the trunk's net can take no
# more load. This stage mends the tap nets on the routed database, before
# sign-off, in these steps (flow/backend.mk runs them):
#
#   split  each tap keeps its place and its input, and its loads are
#          divided by place into CLOCK_FIX_TAPS groups whose sizes differ by
#          at most one, each
#          driven by a BUFx16f of its own at the group's centre on the tap's
#          net (clk_tap_north_1 and so on). The new cells are legalized with
#          every other cell locked, and the changed nets get incremental
#          global routes.
#   lead   the tap stage is then faster and clocks the registers earlier,
#          while the macros, whose branch leaves the trunk at the clk pin,
#          keep their arrival, so each macro's lead over its column port
#          registers at FF falls. Each macro clock pin's own chain of delay
#          buffers (the tree's clk_skew_* cells and the ECO's *_lead_delay
#          cells) is shortened, nearest the driver first, by the fewest
#          cells that bring the lead to 36 ps or more; a pin that then leads
#          by more than 44 ps gets one delay buffer ahead of its driver. The
#          lead is measured as the project's clock report measures it
#          (flow/macro_lead.tcl), with the changed nets timed on their global
#          routes and every other net on its extraction.
#   route  the changed nets of both steps (flow/eco.tcl's route), every
#          other wire kept.

set env(ECO_STEP) helpers
source flow/eco.tcl

# The macro lead step's procedures (lead_macros, lead_registers, lead_of,
# lead_driver). Sourced without a mode, the file defines them and then stops
# with the error below, which is the only one accepted here.
set lead_mode none
if {![catch {source flow/macro_lead.tcl} message] || \
    $message ne "macro_lead.tcl: lead_mode is none, not slew or choose"} {
  error "clock_fix.tcl: flow/macro_lead.tcl did not stop where expected: $message"
}

set clock_step $::env(CLOCK_FIX_STEP)
set clock_dir  $::env(CLOCK_FIX_DIR)

set tap_master  BUFx16f_ASAP7_75t_L
set old_taps    {clk_tap_north clk_tap_south}

# ==============================================================================
# split
# ==============================================================================

# The loads of a net, each {iterm x y} at its cell's centre
proc load_points {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $loads
}

# The loads in groups whose sizes differ by at most one: two rows by height
# (the lower one with the smaller half), each cut into groups/2 columns by x;
# one group is the whole set. Where the count divides, every group has
# count/groups loads.
proc load_groups {name loads groups} {
  set count [llength $loads]
  if {$groups == 1} { return [list $loads] }
  if {$groups % 2 != 0 || $count < $groups} {
    error "clock_fix.tcl: $count loads of $name do not make $groups groups in two rows"
  }
  set lower [expr {$count / 2}]
  set columns [expr {$groups / 2}]
  set by_y [lsort -integer -index 2 $loads]
  set clusters {}
  foreach row [list [lrange $by_y 0 [expr {$lower - 1}]] [lrange $by_y $lower end]] {
    set by_x [lsort -integer -index 1 $row]
    set n [llength $by_x]
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {$column * $n / $columns}]
      set last [expr {($column + 1) * $n / $columns - 1}]
      lappend clusters [lrange $by_x $first $last]
    }
  }
  return $clusters
}

# Places a cell of the given master at a group's centre
proc place_at_centre {inst group} {
  set sum_x 0
  set sum_y 0
  foreach load $group {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
    [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A new buffer of the given master, named name, on input_net, driving the
# group's loads on a net of its own with the given routing rule
proc buffer_group {name master input_net group rule} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
  place_at_centre $buffer $group
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

proc group_names {group} {
  return [join [lmap load $group {[[lindex $load 0] getInst] getName}] ", "]
}

proc cell_place {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [format "%.2f, %.2f um" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Clock drivers that are copied: the fill data gate's copies u_cell_part_1
# and u_cell_part_2 each drive 16 BUFx24 through one BUFx24. On release
# 1.2's extraction part 2's loads read 60 to 69 ps at SS; on run 020's, with
# the hold fix's layout finished, 7 of part 1's read 61.3 to 63.2 ps.
# Each driver and a copy beside it drive one half of its loads, the southern
# and the northern.
set copied_drivers {
  clkbuf_0_u_fill.u_data_gate.u_cell_part_1_gclk 2
  clkbuf_0_u_fill.u_data_gate.u_cell_part_2_gclk 2
}

if {$clock_step eq "split"} {
  read_db $::env(CLOCK_FIX_ODB)
  escape_names
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_routing_adjustments
  global_route -start_incremental
  write_snapshot $clock_dir/snapshot_split.txt

  set block [ord::get_db_block]
  set groups $::env(CLOCK_FIX_TAPS)
  set master [[ord::get_db] findMaster $tap_master]
  set new_cells {}

  # Each tap keeps its place, and each group's buffer stands at the group's
  # centre on the tap's net.
  foreach name $old_taps {
    set tap [$block findInst $name]
    if {$tap eq "NULL"} { error "clock_fix.tcl: no tap buffer $name" }
    set tap_net [[$tap findITerm Y] getNet]
    set loads [load_points $tap_net]
    puts "Tap split: [llength $loads] loads of $name into $groups groups"
    set index 0
    foreach group [load_groups $name $loads $groups] {
      incr index
      set buffer [buffer_group ${name}_$index $master $tap_net $group [$tap_net getNonDefaultRule]]
      lappend new_cells $buffer
      puts "Tap group ${name}_$index at [cell_place $buffer]: [group_names $group]"
    }
  }

  # Each copy of a driver stands beside the driver, on the driver's input
  # net, which stays short; the driver keeps the first group.
  foreach {name copies} $copied_drivers {
    set driver [$block findInst $name]
    if {$driver eq "NULL"} { error "clock_fix.tcl: no clock driver $name" }
    set input_net [[$driver findITerm A] getNet]
    set output_net [[$driver findITerm Y] getNet]
    set loads [load_points $output_net]
    puts "Driver copies: [llength $loads] loads of $name into $copies groups"
    set index 0
    foreach group [load_groups $name $loads $copies] {
      incr index
      if {$index == 1} {
        set cell $driver
      } else {
        set cell [buffer_group ${name}_copy_$index [$driver getMaster] $input_net $group \
                    [$output_net getNonDefaultRule]]
        $cell setLocation {*}[$driver getLocation]
      }
      lappend new_cells $cell
      puts "Driver group [$cell getName] at [cell_place $cell]: [group_names $group]"
    }
  }
  global_connect

  legalize $clock_dir/snapshot_split.txt $::env(REPORTS_DIR)/clock_split_legalize.rpt
  foreach cell $new_cells { puts "Legalized: [$cell getName] at [cell_place $cell]" }

  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_split.rpt
  lassign [changes [read_snapshot $clock_dir/snapshot_split.txt]] changed nets
  set out [open $clock_dir/split_nets.txt w]
  foreach net $nets { puts $out $net }
  close $out
  puts "Tap split: [llength $changed] cells changed, [llength $nets] nets changed"
  write_db $clock_dir/split.odb
  exit
}

# ==============================================================================
# lead
# ==============================================================================

# The delay cells of a macro clock pin's own chain, nearest its driver
# first: each cell upstream of the driver whose output drives that one
# input alone and that the tree or the ECO put there as delay.
proc padding_chain {driver} {
  set chain {}
  set inst $driver
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    set output [$net getFirstOutput]
    if {$loads != 1 || $output eq "NULL"} break
    set upstream [$output getInst]
    if {![regexp {(^|_)clk_skew_[0-9]+|_lead_delay$} [$upstream getName]]} break
    if {![string match BUF* [[$upstream getMaster] getName]]} break
    lappend chain $upstream
    set inst $upstream
  }
  return $chain
}

# A buffer taken out: its load joins its input net.
proc remove_padding {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  foreach iterm $loads { $iterm disconnect }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads { $iterm connect $input }
}

if {$clock_step eq "lead"} {
  read_corner $::env(FAST_LIB_FILES)
  setup_design $clock_dir/split.odb $clock_dir/split.spef -global_routing
  write_snapshot $clock_dir/snapshot_lead.txt
  report_parasitic_annotation
  violations "lead, split"

  set lead_target 40.0
  set lead_band 8.0
  set removed 0
  set delays_added 0
  foreach macro [lead_macros] {
    set name [lead_plain_name $macro]
    set registers [lead_registers $macro]
    if {![llength $registers]} { error "clock_fix.tcl: no column port registers found for $name" }
    foreach clock_pin {wclk rclk} {
      set pin [get_pins $name/$clock_pin]
      lassign [lead_driver $name $clock_pin] driver size vt
      set lead [lead_of $registers $pin]
      # Each cell's share of the pin's arrival: from its input to the input
      # that it drives
      set gains {}
      set load [get_pins [lead_plain_name $driver]/A]
      foreach cell [padding_chain $driver] {
        set input [get_pins [lead_plain_name $cell]/A]
        lappend gains [list $cell [expr {[get_property $load arrival_max_rise] - \
                                         [get_property $input arrival_max_rise]}]]
        set load $input
      }
      # The fewest cells whose removal brings the lead to at least the band's
      # lower half (36 ps): a smaller lead leaves the macro inputs less hold,
      # since the lead is what answers their hold.
      set floor [expr {$lead_target - $lead_band / 2}]
      set best 0
      set best_lead $lead
      foreach entry $gains {
        if {$best_lead >= $floor} break
        incr best
        set best_lead [expr {$best_lead + [lindex $entry 1]}]
      }
      puts [format "Macro lead %s/%s: %.1f ps at FF after the split, %d delay cells in its chain (%s), %d taken out for %.1f ps" \
              $name $clock_pin $lead [llength $gains] \
              [join [lmap entry $gains {format "%s %.1f ps" [lead_plain_name [lindex $entry 0]] [lindex $entry 1]}] ", "] \
              $best $best_lead]
      foreach entry [lrange $gains 0 [expr {$best - 1}]] { remove_padding [lindex $entry 0] }
      incr removed $best
      if {$best > 0} { set best_lead [lead_of $registers $pin] }

      # A pin that then leads by more than the band's upper half (44 ps)
      # gets one delay buffer ahead of its driver, of the size (macro_lead.tcl's
      # lead_delays) that brings it nearest the target.
      set delay_text ""
      if {$best_lead > $lead_target + $lead_band / 2} {
        set choice ""
        foreach delay_size $lead_delays {
          set chain [lead_insert_chain $driver [lead_master $delay_size $vt] 1]
          set delayed [lead_of $registers $pin]
          lead_remove_chain $driver $chain
          puts [format "  %s/%s with 1 x %s ahead: lead %.1f ps" $name $clock_pin $delay_size $delayed]
          if {abs($delayed - $lead_target) < abs($best_lead - $lead_target) && \
              ($choice eq "" || abs($delayed - $lead_target) < abs([lindex $choice 1] - $lead_target))} {
            set choice [list $delay_size $delayed]
          }
        }
        if {$choice ne ""} {
          lassign $choice delay_size best_lead
          lead_insert_chain $driver [lead_master $delay_size $vt] 1
          set delay_text [format " 1 x %s put ahead" $delay_size]
          incr delays_added
        }
      }
      puts [format "Macro lead %s/%s: %.1f ps at FF with %d cells taken out%s" $name $clock_pin $best_lead $best $delay_text]
      if {abs($best_lead - $lead_target) > $lead_band} {
        error [format "clock_fix.tcl: %s/%s leads by %.1f ps at best, outside %.0f +/- %.0f ps" \
                 $name $clock_pin $best_lead $lead_target $lead_band]
      }
    }
  }
  puts "Macro lead: $removed delay cells taken out, $delays_added put in"

  # A delay buffer stands at its driver's place until it is legalized.
  legalize $clock_dir/snapshot_lead.txt $::env(REPORTS_DIR)/clock_lead_legalize.rpt

  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_lead.rpt
  lassign [changes [read_snapshot $clock_dir/snapshot_lead.txt]] changed nets
  # Both steps' nets are routed together.
  set all [dict create]
  foreach file [list $clock_dir/split_nets.txt] {
    set in [open $file]
    while {[gets $in name] >= 0} { dict set all $name 1 }
    close $in
  }
  foreach net $nets { dict set all $net 1 }
  set out [open $clock_dir/lead_nets.txt w]
  foreach net [dict keys $all] { puts $out $net }
  close $out
  puts "Macro lead: [llength $changed] cells changed, [llength $nets] nets changed, [dict size $all] nets to route"
  write_db $clock_dir/lead.odb
  exit
}

# ==============================================================================
# route
# ==============================================================================

if {$clock_step eq "route"} {
  route_changed $clock_dir/lead.odb $clock_dir/lead_nets.txt $::env(CLOCK_FIX_OUT) $clock_dir/clock-failed.odb clock_fix
  exit
}

error "clock_fix.tcl: unknown CLOCK_FIX_STEP $clock_step"
