# ==============================================================================
# scan_reorder.tcl    Scan order by clock leaf cluster
# ==============================================================================

# Sourced by scan_stitch.tcl in its reorder step, after the clock tree. Shift
# paths between two leaf buffers took their skew and missed hold at the fast
# corner, where paths on one leaf met it, so each branch segment of a chain is
# walked leaf cluster by leaf cluster. Segments keep their cells, so chain
# lengths, lockups and inversions stay as stitched.

set released {}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

foreach cell $cells {
  set property [odb::dbStringProperty_find $cell scan_chain]
  if {$property eq "NULL"} {
    utl::error FLW 906 "scan cell [plain_name $cell] carries no chain tag"
  }
  lassign [$property getValue] chain position branch clock
  lappend stitched($chain) [list $position $cell "$branch $clock"]
}
if {[array size stitched] != $chain_count} {
  utl::error FLW 906 "[array size stitched] tagged chains, not $chain_count"
}

# Returns {load kind driver}: the pin where a scan path leaves its source
# net, traced back from the far end through repeaters that carry the scan
# path alone. A repeater whose output has other loads also drives functional
# logic, so the path stops ahead of it: in runs 014 and 016 the restitch
# moved such a buffer, with its functional loads, to another cell's output,
# and the final netlist of run 016 failed equivalence on lane_line[140].
proc scan_path {net load} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    set sinks [expr {[llength [net_loads $net]] + [llength [$net getBTerms]] - ($kind eq "port")}]
    if {$kind ne "cell" || ![is_repeater [$driver getInst]] || $sinks != 1} {
      return [list $load $kind $driver]
    }
    set load [lindex [signal_pins [$driver getInst] INPUT] 0]
    set net [$load getNet]
  }
  return {{} none {}}
}

# Returns {kind driver}: the cell or port where a net's signal starts,
# through every repeater
proc net_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell" || ![is_repeater [$driver getInst]]} {
      return [list $kind $driver]
    }
    set net [[lindex [signal_pins [$driver getInst] INPUT] 0] getNet]
  }
  return {none {}}
}

proc source_name {net} {
  lassign [net_source $net] kind driver
  if {$kind eq "port"} { return [$driver getName] }
  if {$kind eq "cell"} { return [[$driver getInst] getName]/[[$driver getMTerm] getName] }
  return $kind
}

# Source of every functional input, through repeaters: the reorder may change
# scan inputs and lockup latches alone.
proc functional_sources {} {
  set sources [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_repeater $inst] || [string match DLL* [[$inst getMaster] getName]]} continue
    foreach iterm [signal_pins $inst INPUT] {
      if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      dict set sources [$inst getName]/[[$iterm getMTerm] getName] [source_name $net]
    }
  }
  return $sources
}

proc source_place {kind driver} {
  if {$kind eq "port"} { return [port_place [plain_name $driver]] }
  center [$driver getInst]
}

# A segment runs between two lockups or ports: its cells, the net into its
# first cell, the pin that its last cell drives and the lockup's leaf net
set segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set runs {}
  set run {}
  set key {}
  foreach item [lsort -integer -index 0 $stitched($chain)] {
    lassign $item position cell label
    if {$label ne $key && [llength $run] > 0} {
      lappend runs $run
      set run {}
    }
    set key $label
    lappend run $cell
  }
  lappend runs $run

  foreach run $runs next [lrange $runs 1 end] {
    set entry [[[lindex $run 0] findITerm SI] getNet]
    lassign [scan_path $entry [[lindex $run 0] findITerm SI]] load kind driver
    set entry_place [source_place $kind $driver]
    if {$next eq ""} {
      set far_end [[$block findBTerm scan_out\[$chain\]] getNet]
      lassign [scan_path $far_end {}] exit kind driver
      if {$exit eq ""} {
        utl::error FLW 907 "chain $chain: scan_out\[$chain\] has no port buffer"
      }
      set latch_leaf {}
    } else {
      lassign [net_source [[[lindex $next 0] findITerm SI] getNet]] kind latch
      if {$kind ne "cell" || ![string match DLL* [[[$latch getInst] getMaster] getName]]} {
        utl::error FLW 907 "chain $chain: no lockup ahead of [plain_name [lindex $next 0]]"
      }
      set latch [$latch getInst]
      set latch_leaf [[$latch findITerm CLK] getNet]
      lassign [scan_path [[$latch findITerm D] getNet] [$latch findITerm D]] exit kind driver
    }
    lassign [net_source [$exit getNet]] kind driver
    if {$kind ne "cell" || [$driver getInst] ne [lindex $run end]} {
      utl::error FLW 907 "chain $chain: the path after [plain_name [lindex $run end]] starts elsewhere"
    }
    lappend segments [list $chain $run $entry $entry_place $exit [center [$exit getInst]] $latch_leaf]
  }
}

# ------------------------------------------------------------------------------
# Leaf cluster order
# ------------------------------------------------------------------------------

proc leaf {cell} {
  [$cell findITerm CLK] getNet
}

proc leaf_changes {order} {
  set changes 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[leaf $from] ne [leaf $to]} { incr changes }
  }
  return $changes
}

proc path_length {start order end} {
  global cell_place
  expr {[distance $start $cell_place([lindex $order 0])] + [wire_length $order] +
        [distance $cell_place([lindex $order end]) $end]}
}

# From the segment's entry, the walk takes the cluster with the cell nearest
# to it, then walks that cluster by nearest neighbour. The lockup's own leaf
# cluster comes last, so that the latch shares its launching cell's leaf.
set wire_before 0
set wire_after 0
set changes_before 0
set changes_after 0
set reordered {}
foreach segment $segments {
  lassign $segment chain run entry entry_place exit exit_place latch_leaf
  array unset cluster
  set remaining {}
  foreach cell $run {
    if {![info exists cluster([leaf $cell])]} { lappend remaining [leaf $cell] }
    lappend cluster([leaf $cell]) $cell
  }
  set order {}
  set previous $entry_place
  while {[llength $remaining] > 0} {
    set nearest {}
    foreach net $remaining {
      if {$net eq $latch_leaf && [llength $remaining] > 1} continue
      foreach cell $cluster($net) {
        set gap [distance $previous $cell_place($cell)]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $net] }
      }
    }
    set net [lindex $nearest 1]
    set remaining [lsearch -all -inline -not -exact $remaining $net]
    set part [nearest_walk $cluster($net) $previous]
    lappend order {*}$part
    set previous $cell_place([lindex $part end])
  }

  # A synchronizer's first stage must not drive a lockup or scan_out, so it
  # trades places with the latest other cell, of its own leaf where there is one.
  set last [expr {[llength $order] - 1}]
  if {$cell_first([lindex $order end])} {
    set swap -1
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
      set other [lindex $order $k]
      if {$cell_first($other)} continue
      if {$swap < 0} { set swap $k }
      if {[leaf $other] eq [leaf [lindex $order end]]} {
        set swap $k
        break
      }
    }
    if {$swap < 0} {
      utl::error FLW 904 "no cell to swap with first stage [plain_name [lindex $order end]]"
    }
    set order [lreplace [lreplace $order $swap $swap [lindex $order end]] $last $last [lindex $order $swap]]
  }

  set wire_before    [expr {$wire_before + [path_length $entry_place $run $exit_place]}]
  set wire_after     [expr {$wire_after + [path_length $entry_place $order $exit_place]}]
  set changes_before [expr {$changes_before + [leaf_changes $run]}]
  set changes_after  [expr {$changes_after + [leaf_changes $order]}]
  lappend reordered [list $chain $entry $exit $order]
}

# ------------------------------------------------------------------------------
# Restitching
# ------------------------------------------------------------------------------

# A hop between two leaf clusters can be long, and its wire then loads the
# functional output of the cell that launches it: in run 014 a 99 um hop
# from a lane line register slowed its clock-to-output from 72 to 163 ps on
# the worst lookup paths. A hop longer than this gets a buffer beside the
# launching cell, so that the cell drives the buffer's pin alone.
set hop_buffer_length 20.0
set hop_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hop_buffers 0

proc hop_net {net from to_place} {
  global block dbu cell_place hop_buffer_length hop_buffer_master hop_buffers
  if {[distance $cell_place($from) $to_place] <= $hop_buffer_length * $dbu} { return $net }
  set number [incr hop_buffers]
  set buffer [odb::dbInst_create $block $hop_buffer_master scan_hop_buffer_$number]
  set buffered [odb::dbNet_create $block scan_hop_net_$number]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}$cell_place($from)
  $buffer setPlacementStatus PLACED
  return $buffered
}

# Every segment's entry and exit pins were found before any change.
set sources_before [functional_sources]
set dbu [$block getDbUnitsPerMicron]
foreach segment $reordered {
  lassign $segment chain net exit order
  set previous {}
  foreach cell $order {
    if {$previous ne ""} { set net [hop_net $net $previous $cell_place($cell)] }
    set input [$cell findITerm SI]
    if {[$input getNet] ne $net} { reconnect $input $net }
    set net [[$cell findITerm QN] getNet]
    set previous $cell
  }
  set net [hop_net $net $previous [center [$exit getInst]]]
  if {[$exit getNet] ne $net} { reconnect $exit $net }
}
remove_unloaded

set moved 0
dict for {pin source} [functional_sources] {
  if {![dict exists $sources_before $pin] || [dict get $sources_before $pin] ne $source} {
    if {[incr moved] <= 10} { puts "functional input moved: $pin from [expr {[dict exists $sources_before $pin] ? [dict get $sources_before $pin] : {nothing}}] to $source" }
  }
}
if {$moved} {
  utl::error FLW 908 "scan reorder moved $moved functional inputs to another source"
}
puts "functional inputs unchanged: [dict size $sources_before]"

set position_of {}
foreach segment $reordered {
  lassign $segment chain entry exit order
  foreach cell $order {
    dict incr position_of $chain
    set property [odb::dbStringProperty_find $cell scan_chain]
    lassign [$property getValue] old_chain old_position branch clock
    $property setValue "$chain [expr {[dict get $position_of $chain] - 1}] $branch $clock"
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts "scan reorder  [llength $segments] segments in $chain_count chains"
puts [format "leaf changes  %d stitched, %d reordered" $changes_before $changes_after]
puts [format "scan wire     %.0f um stitched, %.0f um reordered" \
  [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
puts [format "hop buffers   %d on hops over %.0f um" $hop_buffers $hop_buffer_length]
