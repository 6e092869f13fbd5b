# ==============================================================================
# clock_report.tcl    Koto-WCB clock skew, latency and slew by mode and corner
# ==============================================================================

set odb        $::env(CLOCK_ODB)
set out_dir    $::env(CLOCK_OUT)
set spef_dir   [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set modes      [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : {func bist shift jtag}}]
set corners    {SS TT FF}

# The kit's clock-pin slew limit is 60 ps at the typical corner. The tree is
# built to meet it at the slow corner, so it binds at every corner here.
set kit_limit  60.0
# Mean latency of one first-level branch against another, and the macros'
# lead over their column port registers at the fast corner
set skew_target  25.0
set lead_target  40.0
set lead_band    8.0

file mkdir $out_dir

# ==============================================================================
# One session for each mode and corner
# ==============================================================================

if {![info exists ::env(CLOCK_MODE)]} {
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      set log $out_dir/clock_${mode}_$corner.log
      set status [catch {
        exec env CLOCK_MODE=$mode CLOCK_CORNER=$corner \
          openroad -no_init -exit -threads 4 [info script] > $log 2>@1
      }]
      set result "RESULT $mode $corner fail: the session ended without a result"
      catch {set result [exec grep -h "^RESULT" $log]}
      puts $result
      if {$status || ![string match "RESULT * pass*" $result]} { lappend failed $mode/$corner }
    }
  }
  if {[llength $failed]} {
    puts "FAIL: clock report over the limit or not run in [join $failed {, }]"
    exit 1
  }
  puts "PASS: clock slew within the limit in every mode and corner"
  exit 0
}

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# ==============================================================================
# Design, parasitics and constraints
# ==============================================================================

# The clock gates' Liberty is mended as sign-off mends it, or a gate held
# open in shift mode would pass no rising edge (flow/liberty.tcl).
source flow/liberty.tcl
foreach vt {LVT SLVT} {
  read_liberty_mended $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib $out_dir/liberty_${mode}_$corner
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $odb

# Sign-off's own extraction is read where it exists. Otherwise the layout is
# extracted here once, and later sessions read that.
set spef $spef_dir/$corner.spef
if {$spef_dir eq "" || ![file exists $spef]} {
  set spef $out_dir/extracted.spef
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
  }
}
read_spef $spef

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/wcb_$mode.sdc"}]
read_sdc $sdc

# read_sdc runs the constraints at global level, where they set mode for
# the shared file. A file written for another mode would relabel this one.
if {$mode ne $::env(CLOCK_MODE)} {
  puts "RESULT $::env(CLOCK_MODE) $corner fail: $sdc holds the constraints of mode $mode"
  exit 1
}
puts "Constraints: $sdc"

# A limit from the constraints binds at every corner.
set sdc_copy $out_dir/clock_${mode}_$corner.sdc
write_sdc $sdc_copy
set sdc_limit ""
set file [open $sdc_copy]
foreach line [split [read $file] \n] {
  if {[regexp {^set_max_transition\s.*-clock_path} $line] && [regexp {\s([0-9.]+)(\s|$)} $line -> value]} {
    set sdc_limit [expr {$sdc_limit eq "" ? $value : min($sdc_limit, $value)}]
  }
}
close $file

set limit ""
set limit_source "none at this corner"
if {$sdc_limit ne ""} {
  set limit $sdc_limit
  set limit_source "constraints"
} else {
  set limit $kit_limit
  set limit_source "kit's typical-corner limit, built for at every corner"
}

# ==============================================================================
# Clock network pins
# ==============================================================================

# Every cell pin that carries a clock: buffers, inverters, gates, muxes and
# the clock pins of registers and macros.
set block [ord::get_db_block]
set tree_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [get_pins -quiet [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![llength [get_property $pin clocks]]} continue
    lappend tree_pins $pin
  }
}

set over {}
set worst_slew 0.0
set worst_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
}

puts [format "Mode %s, corner %s: %d clock tree pins, worst slew %.1f ps at %s" \
  $mode $corner [llength $tree_pins] $worst_slew $worst_pin]
puts "Slew limit: [expr {$limit eq "" ? "none" : "$limit ps"}] ($limit_source)"
foreach item [lsort -real -decreasing -index 1 $over] {
  puts [format "  over limit: %-60s %6.1f ps" {*}$item]
}

# ==============================================================================
# Latency and skew
# ==============================================================================

set register_pins {}
foreach pin $tree_pins {
  if {[get_property $pin is_register_clock]} { lappend register_pins $pin }
}

# Transition at which a register samples, taken from its setup check, so
# falling-edge flops and latches are measured on their own edge
set active_transitions [dict create]
proc active_transition {pin} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set port [get_property $pin lib_pin_name]
  set key [get_full_name $cell]/$port
  if {![dict exists $::active_transitions $key]} {
    set transition rise
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] ne "setup" || [get_full_name [$arc_set from]] ne $port} continue
      set transition [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      break
    }
    dict set ::active_transitions $key $transition
  }
  return [dict get $::active_transitions $key]
}

# Arrival of that transition less the time of the clock edge that caused it,
# or empty where no edge of the clock reaches the pin as that transition
proc insertion_delay {pin clock} {
  set sources {}
  foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  set waveform [$clock waveform]
  set delay ""
  set paths [[lindex [$pin vertices] 0] path_iterator [active_transition $pin] max]
  while {[$paths has_next]} {
    set path [$paths next]
    set start [$path start_path]
    if {$start eq "NULL" || [get_full_name [$start pin]] ni $sources} continue
    set edge_time [lindex $waveform [expr {[$start edge] eq "^" ? 0 : 1}]]
    set value [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    if {$delay eq "" || $value > $delay} { set delay $value }
  }
  $paths finish
  return $delay
}

sta::find_timing
set latency [dict create]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set arrivals {}
  set left_out {}
  foreach pin $register_pins {
    set names {}
    foreach pin_clock [get_property $pin clocks] { lappend names [get_full_name $pin_clock] }
    if {$name ni $names} continue
    set delay [insertion_delay $pin $clock]
    if {$delay eq ""} {
      lappend left_out [get_full_name $pin]
      continue
    }
    lappend arrivals $delay
    dict set latency [get_full_name [$pin instance]] $delay
  }
  if {[llength $left_out]} {
    puts [format "Clock %-9s %5d registers left out, no %s edge reaches their clock pin as the transition that clocks them, e.g. %s" \
      $name [llength $left_out] $name [lindex $left_out 0]]
  }
  if {![llength $arrivals]} continue
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  puts [format "Clock %-9s %5d registers, insertion delay mean %6.1f min %6.1f max %6.1f ps, spread %6.1f ps" \
    $name [llength $arrivals] $mean $low $high [expr {$high - $low}]]
}
report_clock_skew -setup
report_clock_skew -hold

# ------------------------------------------------------------------------------
# Skew by branch pair
# ------------------------------------------------------------------------------

# Scan stitching tags each scan flop with its first-level branch. Every
# tagged cell is counted, so a branch that lost its clock still shows up.
set branch_sum [dict create]
set branch_count [dict create]
set branch_left_out [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_chain]
  if {$property eq "NULL"} continue
  set branch [lindex [$property getValue] 2]
  if {![dict exists $branch_sum $branch]} {
    dict set branch_sum $branch 0.0
    dict set branch_count $branch 0
    dict set branch_left_out $branch 0
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $latency $name]} {
    dict incr branch_left_out $branch
    continue
  }
  dict incr branch_count $branch
  dict set branch_sum $branch [expr {[dict get $branch_sum $branch] + [dict get $latency $name]}]
}
set branch_mean [dict create]
set empty_branches {}
foreach branch [lsort [dict keys $branch_count]] {
  set count [dict get $branch_count $branch]
  set left [dict get $branch_left_out $branch]
  if {!$count} {
    lappend empty_branches $branch
    puts [format "Branch %-8s %5d registers, none measured" $branch $left]
    continue
  }
  dict set branch_mean $branch [expr {[dict get $branch_sum $branch] / $count}]
  puts [format "Branch %-8s %5d registers, mean latency %6.1f ps%s" $branch $count [dict get $branch_mean $branch] \
    [expr {$left ? ", $left left out" : ""}]]
}
set skew_over 0
foreach first [lsort [dict keys $branch_mean]] {
  foreach second [lsort [dict keys $branch_mean]] {
    if {[string compare $first $second] >= 0} continue
    set skew [expr {[dict get $branch_mean $first] - [dict get $branch_mean $second]}]
    set mark [expr {abs($skew) > $skew_target ? "over target" : "within target"}]
    if {abs($skew) > $skew_target} { incr skew_over }
    puts [format "Branch pair %-8s %-8s skew %6.1f ps, %s of %.0f ps" $first $second $skew $mark $skew_target]
  }
}

# ==============================================================================
# Macro clock lead
# ==============================================================================

# Registers that drive a macro's inputs, through buffers and inverters.
proc column_port_registers {macro} {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {wclk rclk}} continue
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set name [string map {\\ ""} [$inst getName]]
      if {[[$inst getMaster] isSequential]} {
        if {[$inst findITerm CLK] ne "NULL"} { dict set found $name/CLK 1 }
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
      set net "NULL"
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { set net [$pin getNet] }
      }
    }
  }
  return [dict keys $found]
}

set lead_misses {}
if {$mode ne "shift"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set name [string map {\\ ""} [$inst getName]]
    set registers [column_port_registers $inst]
    if {![llength $registers]} {
      puts "Macro $name: no column port registers found"
      continue
    }
    set sum 0.0
    foreach pin $registers { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
    set register_arrival [expr {$sum / [llength $registers]}]
    foreach clock_pin {wclk rclk} {
      set arrival [get_property [get_pins $name/$clock_pin] arrival_max_rise]
      set lead [expr {$register_arrival - $arrival}]
      puts [format "Macro %-28s %s arrival %6.1f ps, column port registers %6.1f ps (%d), lead %6.1f ps" \
        $name $clock_pin $arrival $register_arrival [llength $registers] $lead]
      if {$corner eq "FF" && abs($lead - $lead_target) > $lead_band} { lappend lead_misses $name/$clock_pin }
    }
  }
}

# ==============================================================================
# Result
# ==============================================================================

if {![llength $tree_pins]} {
  puts "RESULT $mode $corner fail: no clock tree pins found"
} elseif {![dict size $branch_count]} {
  puts "RESULT $mode $corner fail: no register carries a branch tag, so branch skew was not measured"
} elseif {[llength $empty_branches]} {
  puts "RESULT $mode $corner fail: no register measured in branch [join $empty_branches {, }]"
} elseif {[llength $over]} {
  puts "RESULT $mode $corner fail: [llength $over] pins over $limit ps, worst [format %.1f $worst_slew] ps"
} elseif {[llength $lead_misses]} {
  puts "RESULT $mode $corner fail: macro clock lead outside $lead_target +/- $lead_band ps at [join $lead_misses {, }]"
} else {
  puts "RESULT $mode $corner pass: worst slew [format %.1f $worst_slew] ps, limit $limit ps, $skew_over branch pairs over the skew target"
}
