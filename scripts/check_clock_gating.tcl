# ==============================================================================
# check_clock_gating.tcl    Each clock pin keeps its clock and its gates
# ==============================================================================
#
# The tree stage copies clock gates (NAME_part_N, one copy a part of a
# gate's registers), copies overloaded drivers of the tree builder
# (NAME_clone) and adds buffers, inverters and delay cells; the ECO sizes
# and delays the macro clock drivers. None of that may change which clock
# edges reach a pin. This check traces, in a reference database (placement,
# before the tree) and in a later one (the tree, or the final layout), every
# input pin that the clock ports reach through buffers, inverters and clock
# gates, and gives each pin a signature:
#
#   - the clock port,
#   - the number of inversions on the way,
#   - each clock gate passed, from the port down, by its original's name
#     (a copy's _part_N taken off) and the logic that drives its ENA and SE
#     pins, found by tracing back through buffers and delay cells.
#
# It fails unless the two databases have the same pins with the same
# signatures, leaving out only buffers and inverters of the later database
# that drive nothing (the tree builder's dummy loads). A gate copy on a
# different enable or test enable, a sink moved to another gate, a clone on
# another clock net or an inverter added on a path each change a signature.
#
#   CLOCK_GATING_REF=build/flow/results/3_place.odb \
#   CLOCK_GATING_ODB=build/flow/results/4_cts.odb \
#   CLOCK_GATING_OUT=build/clock_gating \
#     openroad -no_init -exit scripts/check_clock_gating.tcl

set roots   {clk jtag_tck}
set out_dir $::env(CLOCK_GATING_OUT)
file mkdir $out_dir

# A cell that passes its input unchanged (1), inverted (-1), or a clock gate
# (gate); anything else ends the trace.
proc cell_kind {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB)} $name]} { return 1 }
  if {[regexp {^(INV|CKINV)} $name]} { return -1 }
  if {[regexp {^ICG} $name]} { return gate }
  return ""
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "check_clock_gating: [plain_name $inst] has no input"
}

# The logic that drives a pin, traced back through buffers and delay cells,
# with the inversions on the way.
proc logic_source {iterm} {
  set parity 1
  set net [$iterm getNet]
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq "NULL"} { return "unconnected" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set names [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list port $names $parity]
    }
    set inst [$driver getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind ni {1 -1}} {
      return [list [plain_name $inst]/[[$driver getMTerm] getName] $parity]
    }
    set parity [expr {$parity * $kind}]
    set net [[input_iterm $inst] getNet]
  }
  error "check_clock_gating: no logic source within 1000 buffers of [plain_name [$iterm getInst]]"
}

# Every pin that a clock port reaches, with its signature
proc write_signatures {odb file} {
  read_db $odb
  set block [ord::get_db_block]
  set found [dict create]
  set dummies 0
  set stack {}
  foreach root $::roots {
    set bterm [$block findBTerm $root]
    if {$bterm eq "NULL"} { error "check_clock_gating: no port $root in $odb" }
    lappend stack [list [$bterm getNet] [list $root 1 {}]]
  }
  while {[llength $stack]} {
    set item [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lassign $item net signature
    lassign $signature root parity gates
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      set pin [[$iterm getMTerm] getName]
      if {$kind in {1 -1} || ($kind eq "gate" && $pin eq "CLK")} {
        set next [output_net $inst]
        if {$next eq ""} {
          if {$kind in {1 -1}} { incr dummies; continue }
          error "check_clock_gating: clock gate [plain_name $inst] drives nothing"
        }
        if {$kind eq "gate"} {
          set gate [regsub {_part_[0-9]+$} [plain_name $inst] ""]
          set enable [logic_source [$inst findITerm ENA]]
          set test   [logic_source [$inst findITerm SE]]
          lappend stack [list $next [list $root $parity [concat $gates [list [list $gate $enable $test]]]]]
        } else {
          lappend stack [list $next [list $root [expr {$parity * $kind}] $gates]]
        }
        continue
      }
      set name [plain_name $inst]/$pin
      if {[dict exists $found $name]} { error "check_clock_gating: $name reached twice" }
      dict set found $name [list $root $parity $gates]
    }
  }
  set stream [open $file w]
  foreach name [lsort [dict keys $found]] {
    puts $stream [list $name {*}[dict get $found $name]]
  }
  close $stream
  puts "Clock pins [dict size $found], buffers and inverters that drive nothing $dummies"
  puts "Signatures done"
}

if {[info exists ::env(CLOCK_GATING_STEP)]} {
  write_signatures $::env(CLOCK_GATING_STEP_ODB) $::env(CLOCK_GATING_STEP_FILE)
  exit 0
}

# ==============================================================================
# Both databases, one session each, then the comparison
# ==============================================================================

proc read_signatures {file} {
  set table [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $table
}

foreach {label odb} [list reference $::env(CLOCK_GATING_REF) later $::env(CLOCK_GATING_ODB)] {
  if {![file exists $odb]} { error "check_clock_gating: no database $odb" }
  set log $out_dir/$label.log
  set status [catch {exec env CLOCK_GATING_STEP=1 CLOCK_GATING_STEP_ODB=$odb \
    CLOCK_GATING_STEP_FILE=$out_dir/$label.txt openroad -no_init -exit [info script] > $log 2>@1}]
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {$status || ![string match "*Signatures done*" $text]} {
    puts "CLOCK GATING FAIL: the $label session stopped, see $log"
    exit 1
  }
  regexp {Clock pins[^\n]*} $text summary
  puts "$label $odb: $summary"
}

set reference [read_signatures $out_dir/reference.txt]
set later     [read_signatures $out_dir/later.txt]
set report [open $out_dir/differences.txt w]
set differences 0
dict for {name signature} $reference {
  if {![dict exists $later $name]} {
    puts $report "missing in the later database: $name"
    incr differences
  } elseif {[dict get $later $name] ne $signature} {
    puts $report "changed: $name\n  reference: $signature\n  later:     [dict get $later $name]"
    incr differences
  }
}
dict for {name signature} $later {
  if {![dict exists $reference $name]} {
    puts $report "new in the later database: $name $signature"
    incr differences
  }
}
close $report

set gates [dict create]
dict for {name signature} $later {
  foreach gate [lindex $signature 2] { dict set gates [lindex $gate 0] 1 }
}
puts "Clock pins compared: [dict size $reference], clock gates on their paths: [dict size $gates]"
if {$differences} {
  puts "CLOCK GATING FAIL: $differences pins differ, see $out_dir/differences.txt"
  exit 1
}
puts "CLOCK GATING PASS"
