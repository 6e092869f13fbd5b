# ==============================================================================
# hold_classes.tcl    Hold buffers classed by the endpoint that they protect
# ==============================================================================
#
# Sourced by tree_loss_report.tcl (after the tree, placement estimate) and by
# hold_report.tcl (a routed database with its extraction), after the design,
# parasitics and constraints are read at one corner. A hold buffer is a cell
# that repair_timing -hold inserted (hold<N>), at the tree or in the ECO.

proc db_inst {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

proc is_hold_buffer {name} {
  return [regexp {^hold[0-9]+$} $name]
}

# The tree branch that scan stitching gave a flop or a lockup latch
proc scan_branch {inst} {
  foreach {key field} {scan_chain 2 scan_lockup 1} {
    set property [odb::dbStringProperty_find $inst $key]
    if {$property ne "NULL"} { return [lindex [$property getValue] $field] }
  }
  return ""
}

# Each buffer is classed by the worst hold path through it, a path from a
# port also by the port's prefix, and a shift path by the tree branches
# that scan stitching gave its two flops. Writes OUT_DIR/hold_buffers.tsv
# (one line a buffer) and OUT_DIR/hold_classes.txt (the table), and returns
# the number of hold buffers.
proc write_hold_classes {block out_dir} {
  set found [dict create]
  set count 0
  set stream [open $out_dir/hold_buffers.tsv w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_hold_buffer $name]} continue
    incr count
    set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -sort_by_slack] 0]
    if {$path eq ""} {
      set class untimed
      set start_name ""
      set end_name ""
      set slack ""
    } else {
      set start [get_property $path startpoint]
      set end   [get_property $path endpoint]
      set slack [get_property $path slack]
      set start_name [get_full_name $start]
      set end_name   [get_full_name $end]
      set from_port  [$start is_top_level_port]
      if {[$end is_top_level_port]} {
        set class "output port"
      } elseif {[[[db_inst $end] getMaster] isBlock]} {
        set class "macro input"
      } elseif {[get_property $end lib_pin_name] eq "SI"} {
        if {$from_port} {
          set class "scan SI from scan_in"
        } elseif {[scan_branch [db_inst $start]] eq [scan_branch [db_inst $end]]} {
          set class "scan SI in shift, within a branch"
        } else {
          set class "scan SI in shift, across branches"
        }
      } elseif {$from_port} {
        set class "functional D from input port"
      } else {
        set class "functional register to register"
      }
      if {$from_port && ![string match scan* $class]} {
        append class " ([regsub {[_\[].*} $start_name {}]_*)"
      }
    }
    dict lappend found $class [list $end_name $slack]
    puts $stream [join [list $name $class $start_name $end_name $slack] \t]
  }
  close $stream

  set stream [open $out_dir/hold_classes.txt w]
  puts $stream "Hold buffers at FF by the endpoint of the worst hold path through them"
  puts $stream [format "  %-44s %8s %10s %14s" class buffers endpoints still_failing]
  foreach class [lsort [dict keys $found]] {
    set items [dict get $found $class]
    set ends [lsort -unique [lmap item $items {lindex $item 0}]]
    set failing [lsort -unique [lmap item $items {expr {[lindex $item 1] ne "" && [lindex $item 1] < 0 ? [lindex $item 0] : ""}}]]
    set failing [lsearch -all -inline -not -exact $failing ""]
    puts $stream [format "  %-44s %8d %10d %14d" $class [llength $items] [llength $ends] [llength $failing]]
  }
  close $stream
  return $count
}
