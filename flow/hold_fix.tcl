# ==============================================================================
# hold_fix.tcl    Koto-WCB hold fix in each sign-off mode on the routed database
# ==============================================================================

# The timing ECO repairs hold against the flow's merged constraints, which
# hold scan_mode low. In shift mode the reset bypass takes rst_n and
# axi_rst_n straight to the registers' reset logic, and those ports are timed
# against scan_clk's mean arrival, so paths that the flow never sees can miss
# hold there (run 019: -17.0 ps at FF on u_mbist.locate_valid's D pin). This
# stage times every mode's own constraints on the routed database with its
# extraction and puts delay buffers on the paths that miss a hold target, at
# the pin along each path where the slow corner's setup slack, the worst of
# all modes, leaves the most room (flow/hold_fix.sh runs the steps).
#
# HOLD_STEP:
#   paths  one mode at one corner: the endpoints under HOLD_TARGET ps of hold
#          slack, each with its slack and the input pins along its worst path
#   setup  one mode at the slow corner: the setup slack at each listed pin,
#          and the mode's worst setup and hold slack
#   fix    the delay buffers, legalized next to their loads, with the global
#          routes of their nets
#   route  the changed nets (flow/eco.tcl's route), every other wire kept

set env(ECO_STEP) helpers
source flow/eco.tcl

set hold_step $::env(HOLD_STEP)
set hold_dir  $::env(HOLD_DIR)

# Delay cell and its hold delay per cell in ps, with a short wire and one
# load, early-derated; the slow corner's figure is the setup cost, late-derated.
set delay_cell   BUFx2_ASAP7_75t_L
set delay_ps     [dict create FF 9.0 TT 12.0 SS 24.0]

proc ps {seconds} { return [expr {$seconds * 1e12}] }

# The lines of every file that matches pattern
proc read_lists {pattern} {
  set lines {}
  foreach file [lsort [glob -nocomplain $pattern]] {
    set in [open $file]
    while {[gets $in line] >= 0} { lappend lines $line }
    close $in
  }
  return $lines
}

# A pin by its full name as the timer prints it; the name is not a pattern,
# since flattened names hold brackets.
proc find_pin_named {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "hold_fix.tcl: no pin $name" }
  return $pin
}

# One mode's constraints on the given database and extraction
proc read_mode {mode corner lib_files odb spef} {
  source flow/liberty.tcl
  foreach file $lib_files { read_liberty_mended $file $::hold_dir/liberty_${mode}_$corner }
  read_db $odb
  escape_names
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/wcb_$mode.sdc
}

# ==============================================================================
# paths
# ==============================================================================

if {$hold_step eq "paths"} {
  set mode $::env(HOLD_MODE)
  set corner $::env(HOLD_CORNER)
  read_mode $mode $corner $::env(HOLD_LIB_FILES) $::env(HOLD_ODB) $::env(HOLD_SPEF)
  set target $::env(HOLD_TARGET)
  set setup [ps [sta::worst_slack_cmd max]]
  set hold [ps [sta::worst_slack_cmd min]]
  set out [open $::env(HOLD_OUT) w]
  set count 0
  set misses 0
  foreach end [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    set slack [ps [$end slack]]
    set pins {}
    set points [get_property $end points]
    # The first point is the startpoint: a clock pin or an input port.
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      if {[get_property $pin direction] ne "input"} continue
      lappend pins [get_full_name $pin]
    }
    if {![llength $pins]} { error "hold_fix.tcl: no input pin on the path to [get_full_name [$end pin]]" }
    puts $out [list [lindex $pins end] $slack $pins]
    incr count
    if {$slack < 0} { incr misses }
  }
  close $out
  set out [open $::env(HOLD_OUT).summary w]
  puts $out [list $setup $hold $count $misses]
  close $out
  puts [format "Hold fix paths in mode %s at %s: setup %.2f ps, hold %.2f ps, %d endpoints under %s ps" \
          $mode $corner $setup $hold $count $target]
  exit
}

# ==============================================================================
# setup
# ==============================================================================

if {$hold_step eq "setup"} {
  set mode $::env(HOLD_MODE)
  read_mode $mode SS $::env(HOLD_LIB_FILES) $::env(HOLD_ODB) $::env(HOLD_SPEF)
  set setup [ps [sta::worst_slack_cmd max]]
  set hold [ps [sta::worst_slack_cmd min]]
  set names [dict create]
  foreach line [read_lists $hold_dir/paths_*.txt] {
    foreach name [lindex $line 2] { dict set names $name 1 }
  }
  set out [open $::env(HOLD_OUT) w]
  foreach name [dict keys $names] {
    set pin [find_pin_named $name]
    set slack [get_property $pin slack_max]
    # An unconstrained pin reads as a very large slack.
    if {$slack eq "" || ![string is double $slack]} { error "hold_fix.tcl: no setup slack at $name: '$slack'" }
    puts $out [list $name $slack]
  }
  close $out
  set out [open $::env(HOLD_OUT).summary w]
  puts $out [list $setup $hold]
  close $out
  puts [format "Hold fix setup in mode %s at SS: setup %.2f ps, hold %.2f ps, %d pins" $mode $setup $hold \
          [dict size $names]]
  exit
}

# ==============================================================================
# fix
# ==============================================================================

if {$hold_step eq "fix"} {
  read_corner $::env(FAST_LIB_FILES)
  setup_design $::env(HOLD_ODB) $::env(HOLD_SPEF) -placement
  set target $::env(HOLD_TARGET)
  set margin $::env(HOLD_SETUP_MARGIN)
  set round $::env(HOLD_ROUND)
  write_snapshot $hold_dir/snapshot.txt

  # The worst setup slack at the slow corner of all modes at each pin
  set setup [dict create]
  foreach line [read_lists $hold_dir/setup_*.txt] {
    lassign $line name slack
    if {![dict exists $setup $name] || $slack < [dict get $setup $name]} { dict set setup $name $slack }
  }

  # Each endpoint's worst slack at each corner, and its path at the corner
  # and mode where the fast corner's need is largest
  set need [dict create]
  set path [dict create]
  foreach corner {FF TT SS} {
    foreach line [read_lists $hold_dir/paths_*_$corner.txt] {
      lassign $line endpoint slack pins
      set cells [expr {int(ceil(($target - $slack) / [dict get $delay_ps $corner]))}]
      if {![dict exists $need $endpoint] || $cells > [dict get $need $endpoint]} {
        dict set need $endpoint $cells
        dict set path $endpoint $pins
      }
    }
  }

  # Worst endpoints first; delay put on a pin counts for every later path
  # through it.
  set order [lsort -integer -decreasing -index 1 [lmap {e n} $need {list $e $n}]]
  set added [dict create]
  set plan {}
  foreach entry $order {
    lassign $entry endpoint cells
    set pins [dict get $path $endpoint]
    set credit 0
    foreach pin $pins { if {[dict exists $added $pin]} { incr credit [dict get $added $pin] } }
    set cells [expr {$cells - $credit}]
    if {$cells <= 0} continue
    set cost [expr {$cells * [dict get $delay_ps SS]}]
    # The pin with the most setup room; the one nearest the endpoint on a tie
    set best ""
    set room -1e9
    foreach pin $pins {
      if {![dict exists $setup $pin]} { error "hold_fix.tcl: no setup slack read for $pin" }
      set slack [dict get $setup $pin]
      if {$slack >= $room} { set best $pin; set room $slack }
    }
    if {$room < $cost + $margin} {
      error [format "hold_fix.tcl: %s needs %d delay cells (%.0f ps at SS) and its path has %.1f ps of setup slack at most" \
               $endpoint $cells $cost $room]
    }
    dict incr added $best $cells
    lappend plan [list $endpoint $best $cells $room]
  }

  set block [ord::get_db_block]
  set index 0
  foreach entry $plan {
    lassign $entry endpoint pin cells room
    puts [format "Hold fix: %d x %s at %s for %s (setup slack there %.1f ps at SS)" $cells $::delay_cell $pin $endpoint $room]
    set load [find_pin_named $pin]
    set iterm [sta::sta_to_db_pin $load]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -buffer_cell $::delay_cell -load_pins [list $load] -location [list $x $y] \
        -buffer_name hold_fix_${round}_$index -net_name hold_fix_net_${round}_$index
      incr index
    }
  }
  puts "Hold fix: $index delay cells on [llength $plan] pins"

  legalize $hold_dir/snapshot.txt $::env(REPORTS_DIR)/hold_fix_legalize.rpt
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_fix.rpt
  lassign [changes [read_snapshot $hold_dir/snapshot.txt]] changed nets
  set out [open $hold_dir/fix_nets.txt w]
  foreach net $nets { puts $out $net }
  close $out
  puts "Hold fix: [llength $changed] cells changed, [llength $nets] nets changed"
  write_db $hold_dir/fix.odb
  exit
}

# ==============================================================================
# route
# ==============================================================================

if {$hold_step eq "route"} {
  route_changed $hold_dir/fix.odb $hold_dir/fix_nets.txt $::env(HOLD_OUT) $hold_dir/hold-failed.odb hold_fix
  exit
}

error "hold_fix.tcl: unknown HOLD_STEP $hold_step"
