# ==============================================================================
# tree_loss_report.tcl    Setup loss, clock arrivals and hold buffers after the tree
# ==============================================================================

set results   $::env(LOSS_RESULTS)
set out_dir   $::env(LOSS_OUT)
set threads   [expr {[info exists ::env(LOSS_THREADS)] ? $::env(LOSS_THREADS) : 2}]
set sdc       [expr {[info exists ::env(LOSS_SDC)] ? $::env(LOSS_SDC) : "constraints/wcb_flow.sdc"}]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set endpoint_count  200
set listed_count    10
set slew_limit      60.0
set free_memory_gb  12
# The specification's bar for a register on a port path, as a share of its
# clock's period from the mean arrival
set port_skew_pct   5.0

file mkdir $out_dir

# ==============================================================================
# One session for each stage and corner
# ==============================================================================

if {![info exists ::env(LOSS_STEP)]} {
  foreach step {{tree SS} {place SS} {grt SS} {tree TT} {tree FF}} {
    # Other runs share the machine, so each session waits for memory.
    while {1} {
      set available 0
      regexp {MemAvailable:\s+(\d+)} [exec cat /proc/meminfo] -> available
      if {$available >= $free_memory_gb * 1048576} break
      puts "Waiting for $free_memory_gb GB of free memory"
      after 60000
    }
    set log $out_dir/[join $step _].log
    puts "Session $step"
    set status [catch {exec env LOSS_STEP=$step openroad -no_init -exit -threads $threads [info script] > $log 2>@1}]
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {$status || [regexp -line {^Error:} $text] || ![string match "*Session done*" $text]} {
      puts "FAIL: session $step stopped, see $log"
      exit 1
    }
  }

  # ----------------------------------------------------------------------------
  # Setup loss by endpoint
  # ----------------------------------------------------------------------------

  proc read_table {file} {
    set table [dict create]
    set stream [open $file]
    foreach line [split [string trim [read $stream]] \n] {
      set fields [split $line \t]
      dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    close $stream
    return $table
  }

  set summary [open $out_dir/summary.txt w]
  proc say {text} {
    puts $::summary $text
    puts $text
  }

  say [format "%-7s %10s %12s %8s" stage wns_ps tns_ps failing]
  foreach stage {place tree grt} {
    set stream [open $out_dir/setup_$stage.txt]
    say [string trim [read $stream]]
    close $stream
  }

  set place [read_table $out_dir/paths_place.tsv]
  foreach stage {tree grt} {
    set paths [read_table $out_dir/paths_$stage.tsv]
    set totals {0.0 0.0 0.0 0.0 0.0 0.0}
    set buffered 0
    set rows {}
    dict for {endpoint fields} $paths {
      lassign $fields slack start skew_term capture launch nominal q_delay hold_count hold_delay
      lassign [dict get $place $endpoint] place_slack - place_term - - - place_q
      set loss    [expr {$place_slack - $slack}]
      set skew    [expr {$skew_term - $place_term}]
      set q_loss  [expr {$q_delay - $place_q}]
      set rest    [expr {$loss + $skew - $q_loss - $hold_delay}]
      set parts   [list $loss [expr {-$nominal}] [expr {$nominal - $skew}] $q_loss $hold_delay $rest]
      set totals  [lmap total $totals part $parts {expr {$total + $part}}]
      if {$hold_count} { incr buffered }
      lappend rows [list $endpoint $slack $place_slack $loss $skew $nominal $q_loss $hold_count $hold_delay $rest $start]
    }
    set count [dict size $paths]
    say ""
    say [format "Loss from placement to %s over %d endpoints: %.1f ns, of which skew %.1f ns nominal and %.1f ns derate,\
      launch clock-to-output %.1f ns, hold buffers %.1f ns, rest %.1f ns" $stage $count \
      {*}[lmap total $totals {expr {$total / 1000.0}}]]
    say [format "Mean loss %.1f ps: skew %.1f nominal and %.1f derate, clock-to-output %.1f, hold buffers %.1f,\
      rest %.1f ps; %d of the paths hold a hold buffer" {*}[lmap total $totals {expr {$total / max(1, $count)}}] $buffered]
    say [format "%-7s %-7s %-6s %-6s %-7s %-6s %-5s %-7s %-6s %-38s %s" \
      slack place loss skew nominal q_ps holds hold_ps rest start endpoint]
    foreach row [lrange [lsort -real -index 1 $rows] 0 [expr {$listed_count - 1}]] {
      lassign $row endpoint slack place_slack loss skew nominal q_loss hold_count hold_delay rest start
      say [format "%-7.1f %-7.1f %-6.1f %-6.1f %-7.1f %-6.1f %-5d %-7.1f %-6.1f %-38s %s" \
        $slack $place_slack $loss $skew $nominal $q_loss $hold_count $hold_delay $rest $start $endpoint]
    }
  }

  # ----------------------------------------------------------------------------
  # Arrivals, hold buffers and slew
  # ----------------------------------------------------------------------------

  foreach file {port_groups_SS port_groups_TT port_groups_FF macros_SS macros_FF
                slew_SS hold_classes scan_heads} {
    say ""
    set stream [open $out_dir/$file.txt]
    say [string trim [read $stream]]
    close $stream
  }
  close $summary
  exit 0
}

# ==============================================================================
# Design, parasitics and constraints
# ==============================================================================

lassign $::env(LOSS_STEP) stage corner

foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $results/[dict get {place 3_place.odb tree 4_cts.odb grt 5_1_grt.odb} $stage]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
if {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Placement is timed with ideal clocks and port budgets from the clock edge,
# as place.tcl times it.
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc $sdc
if {$stage ne "place"} { set_propagated_clock [all_clocks] }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# db_inst, is_hold_buffer, scan_branch and write_hold_classes
source [file join [file dirname [info script]] hold_classes.tcl]

# Clock latency at a register or macro clock pin, midway between early and
# late. A register on the falling edge of tck sees its clock half a period
# later, which is taken off.
proc pin_latency {pin} {
  set clock [lindex [get_property $pin clocks] 0]
  set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  set half [expr {[get_property $clock period] / 2.0}]
  if {$latency >= $half} { set latency [expr {$latency - $half}] }
  return [list [get_full_name $clock] $latency]
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

# ==============================================================================
# Setup at SS
# ==============================================================================

if {$corner eq "SS"} {
  set stream [open $out_dir/setup_$stage.txt w]
  puts $stream [format "%-7s %10.1f %12.1f %8d" $stage [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
  close $stream

  # The endpoints are the tree stage's worst, whose session runs first.
  set list_file $out_dir/endpoints.txt
  if {$stage eq "tree"} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count $endpoint_count \
                    -endpoint_path_count 1 -sort_by_slack] {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set stream [open $list_file w]
    puts $stream [join [lrange $endpoints 0 [expr {$endpoint_count - 1}]] \n]
    close $stream
  }
  set stream [open $list_file]
  set endpoints [split [string trim [read $stream]] \n]
  close $stream

  # An input's budget counts from the register at the mean arrival, whose
  # latency the path folds into the input delay.
  set reference [dict create]
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
      dict set reference [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
    }
  }

  # The skew term is capture less launch latency with the pessimism removed
  # and the uncertainty taken off: -40 ps with ideal clocks. The nominal
  # skew takes each pin midway between early and late, so the rest of the
  # skew is the derate on the clock paths that the two do not share. The
  # launch register's clock-to-output delay is kept apart, since it follows
  # the load that scan reordering puts on its output.
  set stream [open $out_dir/paths_$stage.tsv w]
  set missing 0
  foreach endpoint $endpoints {
    set end_pin [get_pins -quiet $endpoint]
    # A clock gate's copy (NAME_part_N) is made by the tree on its
    # original's enable net, so before the tree its enable check is the
    # original's.
    if {![llength $end_pin] && [regexp {^(.*)_part_\d+(/[A-Z]+)$} $endpoint -> gate pin]} {
      set end_pin [get_pins -quiet $gate$pin]
    }
    set target [expr {[llength $end_pin] ? $end_pin : [get_ports -quiet $endpoint]}]
    if {![llength $target]} {
      puts "No pin or port $endpoint"
      incr missing
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -to $target -sort_by_slack] 0]
    if {$path eq ""} {
      puts "No setup path to $endpoint"
      incr missing
      continue
    }
    # Pin arrivals below end the path's lifetime, so it is read out first.
    set slack       [get_property $path slack]
    set start       [get_property $path startpoint]
    set start_clock [get_full_name [get_property $path startpoint_clock]]
    set skew_term   [expr {-1e12 * [$path clk_skew]}]
    set capture     [expr {1e12 * [$path target_clk_delay]}]
    set points      [lmap point [get_property $path points] {list [get_property $point pin] [get_property $point arrival]}]
    set launch_pin ""
    if {[$start is_top_level_port]} {
      set start_name [get_full_name $start]
      if {[dict exists $reference $start_clock]} { set launch_pin [dict get $reference $start_clock] }
    } else {
      set start_name [get_full_name [$start instance]]
      set launch_pin [clock_pin_of [$start instance]]
    }
    set launch  0.0
    set nominal 0.0
    set q_delay 0.0
    set capture_pin [expr {[llength $end_pin] ? [clock_pin_of [$end_pin instance]] : ""}]
    if {$stage ne "place" && $launch_pin ne "" && $capture_pin ne ""} {
      set launch [get_property $launch_pin arrival_max_rise]
      set nominal [expr {[lindex [pin_latency $capture_pin] 1] - [lindex [pin_latency $launch_pin] 1]}]
      if {[$start is_top_level_port]} { set skew_term [expr {$skew_term - $launch}] }
    }
    if {![$start is_top_level_port]} { set q_delay [expr {[lindex $points 0 1] - $launch}] }
    set hold_count 0
    set hold_delay 0.0
    set previous 0.0
    foreach point $points {
      lassign $point pin arrival
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" \
            && [is_hold_buffer [get_full_name [$pin instance]]]} {
        incr hold_count
        set hold_delay [expr {$hold_delay + $arrival - $previous}]
      }
      set previous $arrival
    }
    puts $stream [join [list $endpoint [format %.1f $slack] $start_name \
      [format %.1f $skew_term] [format %.1f $capture] [format %.1f $launch] [format %.1f $nominal] \
      [format %.1f $q_delay] $hold_count [format %.1f $hold_delay]] \t]
  }
  close $stream
  if {$missing} { error "tree_loss_report: $missing endpoints have no setup path" }

  set hold_buffers 0
  foreach inst [$block getInsts] { if {[is_hold_buffer [$inst getName]]} { incr hold_buffers } }
  puts "Hold buffers in the $stage database: $hold_buffers"
}

if {$stage ne "tree"} {
  puts "Session done"
  exit
}

# ==============================================================================
# Clock arrival of the port registers
# ==============================================================================

set sums [dict create]
set counts [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[db_inst $pin] getMaster] isBlock]} continue
  lassign [pin_latency $pin] clock latency
  dict incr counts $clock
  dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $latency}]
}
set mean [dict map {clock sum} $sums { expr {$sum / [dict get $counts $clock]} }]

# scan_en reaches every scan flop and scan_mode is held by case analysis, so
# neither marks port registers; the clock ports have none.
set port_groups {
  elem   elem_*
  drain  drain_*
  rfo    rfo_*
  fill   fill_*
  axi    axi_*
  jtag   {jtag_tms jtag_tdi jtag_trst_n jtag_tdo jtag_tdo_en}
  scan   {scan_in* scan_out*}
  core   {rst_n clk_phase}
}

proc register_clock_pins {pins} {
  set found [dict create]
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [db_inst $pin]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock_pin [clock_pin_of [$pin instance]]
    if {$clock_pin ne ""} { dict set found [get_full_name $clock_pin] $clock_pin }
  }
  return [dict values $found]
}

set stream [open $out_dir/arrivals_$corner.tsv w]
set group_rows [dict create]
foreach {group patterns} $port_groups {
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set registers [register_clock_pins [get_fanout -from $port -endpoints_only -flat]]
    } else {
      set registers [register_clock_pins [get_fanin -to $port -startpoints_only -flat]]
    }
    foreach pin $registers {
      lassign [pin_latency $pin] clock latency
      set offset [expr {$latency - [dict get $mean $clock]}]
      puts $stream [join [list $group [get_full_name $port] [get_full_name $pin] $clock \
        [format %.1f $latency] [format %.1f $offset]] \t]
      dict lappend group_rows "$group $clock" [list [get_full_name $pin] $offset]
    }
  }
}
close $stream

set stream [open $out_dir/port_groups_$corner.txt w]
puts $stream "Port registers at $corner on the tree database, clock arrival against the mean of all registers"
puts $stream [format "%-6s %-8s %8s %6s %9s %9s %9s %7s %5s  %s" \
  group clock mean_ps bar_ps low_ps high_ps mean_off pins over worst]
foreach key [lsort [dict keys $group_rows]] {
  lassign $key group clock
  set rows [lsort -unique -index 0 [dict get $group_rows $key]]
  set offsets [lmap row $rows {lindex $row 1}]
  set bar [expr {$port_skew_pct / 100.0 * [get_property [get_clocks $clock] period]}]
  set over 0
  foreach offset $offsets { if {abs($offset) > $bar} { incr over } }
  set worst [lindex [lsort -real -decreasing -index 1 [lmap row $rows {list [lindex $row 0] [expr {abs([lindex $row 1])}]}]] 0]
  set worst_offset [lindex [lsearch -exact -inline -index 0 $rows [lindex $worst 0]] 1]
  puts $stream [format "%-6s %-8s %8.1f %6.1f %9.1f %9.1f %9.1f %7d %5d  %s %+.1f" \
    $group $clock [dict get $mean $clock] $bar [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [llength $rows] $over [lindex $worst 0] $worst_offset]
}
close $stream

# ==============================================================================
# Macro clock pins
# ==============================================================================

set stream [open $out_dir/macros_$corner.txt w]
puts $stream [format "Macro clock pins at %s, register mean %.1f ps" $corner [dict get $mean clk]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set line [format "%-36s" $name]
  foreach clock_pin {wclk rclk} {
    lassign [pin_latency [get_pins $name/$clock_pin]] clock latency
    append line [format "  %s %6.1f ps (%+6.1f)" $clock_pin $latency [expr {$latency - [dict get $mean clk]}]]
  }
  puts $stream $line
}
close $stream

# ==============================================================================
# Clock pin slew
# ==============================================================================

set slews {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![llength [get_property $pin clocks]]} continue
    lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
  }
}
set slews [lsort -real -decreasing -index 1 $slews]
set over {}
foreach item $slews { if {[lindex $item 1] > $slew_limit} { lappend over $item } }
set stream [open $out_dir/slew_$corner.tsv w]
foreach item $slews { puts $stream [join [list [lindex $item 0] [format %.1f [lindex $item 1]]] \t] }
close $stream
set stream [open $out_dir/slew_$corner.txt w]
puts $stream [format "Clock pins at %s: %d, over %.0f ps: %d" $corner [llength $slews] $slew_limit [llength $over]]
foreach item [lrange $slews 0 9] { puts $stream [format "  %-60s %6.1f ps" {*}$item] }
close $stream

if {$corner ne "FF"} {
  puts "Session done"
  exit
}

# ==============================================================================
# Hold buffers by the endpoint they protect
# ==============================================================================

write_hold_classes $block $out_dir

# ==============================================================================
# Scan chain heads
# ==============================================================================

set stream [open $out_dir/scan_heads.txt w]
puts $stream [format "Scan chain heads at FF, register mean %.1f ps" [dict get $mean clk]]
puts $stream [format "%-12s %-44s %8s %8s %8s %6s %8s %7s %7s %8s" \
  port first_flop port_ps clock_ps offset holds slack_ps x_um y_um wire_um]
foreach port [get_ports scan_in*] {
  set path [lindex [find_timing_paths -path_delay min -from $port -sort_by_slack] 0]
  if {$path eq ""} {
    puts $stream "[get_full_name $port]: no hold path"
    continue
  }
  set end     [get_property $path endpoint]
  set slack   [get_property $path slack]
  set points  [get_property $path points]
  set arrival [get_property [lindex $points 0] arrival]
  set holds 0
  foreach point $points {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" \
          && [is_hold_buffer [get_full_name [$pin instance]]]} { incr holds }
  }
  lassign [pin_latency [clock_pin_of [$end instance]]] clock latency
  set port_box [[$block findBTerm [get_full_name $port]] getBBox]
  set flop_box [[db_inst $end] getBBox]
  set wire [expr {(abs(([$port_box xMin] + [$port_box xMax] - [$flop_box xMin] - [$flop_box xMax]) / 2.0) \
    + abs(([$port_box yMin] + [$port_box yMax] - [$flop_box yMin] - [$flop_box yMax]) / 2.0)) / $dbu}]
  puts $stream [format "%-12s %-44s %8.1f %8.1f %+8.1f %6d %8.1f %7.1f %7.1f %8.1f" [get_full_name $port] \
    [get_full_name [$end instance]] $arrival $latency [expr {$latency - [dict get $mean $clock]}] $holds $slack \
    [expr {[$flop_box xMin] / double($dbu)}] [expr {[$flop_box yMin] / double($dbu)}] $wire]
}
close $stream
puts "Session done"
