# ==============================================================================
# check_chains.tcl    Scan chain balance, coverage and lockups
# ==============================================================================

set stitched_odb $::env(SCAN_ODB)
set chain_count  16
set tap_names    {^u_tap[./]}
set first_stages {(^|[./])first_stage(\[|[./$]|$)}

read_db $stitched_odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc property {object key} {
  set found [odb::dbStringProperty_find $object $key]
  if {$found eq "NULL"} { return {} }
  $found getValue
}

proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm getIoType] eq "INPUT"} { incr inputs }
    if {[$iterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && [[$inst getMaster] findMTerm GCLK] eq "NULL"}
}

# ------------------------------------------------------------------------------
# Clock of a flop: source port, and the first gate enabled from a port
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell [$iterm getInst]] }
  }
  return {none {}}
}

proc from_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} { return 1 }
    if {$kind ne "cell" || ![is_repeater $object]} { return 0 }
    foreach iterm [$object getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return 0
}

proc clock_of {inst} {
  global clock_cache
  set net [[$inst findITerm CLK] getNet]
  if {[info exists clock_cache($net)]} { return $clock_cache($net) }
  set start $net
  set clock unknown
  set gate {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      set clock [plain_name $object]
      break
    }
    if {$kind ne "cell"} break
    if {[[$object getMaster] findMTerm GCLK] ne "NULL"} {
      if {$gate eq "" && [from_port [[$object findITerm ENA] getNet]]} { set gate [plain_name $object] }
      set net [[$object findITerm CLK] getNet]
    } elseif {[is_repeater $object]} {
      foreach iterm [$object getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    } else {
      set clock [plain_name $object]
      break
    }
  }
  set clock_cache($start) [expr {$gate eq "" ? $clock : "$clock/$gate"}]
}

# ------------------------------------------------------------------------------
# Scan paths, traced back from each scan input through repeaters
# ------------------------------------------------------------------------------

# Returns {kind object inversions}: a port, a scan cell, a lockup or other logic
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} { return [list port [plain_name $object] $inversions] }
    if {$kind ne "cell"} break
    set master [[$object getMaster] getName]
    if {[string match SDF* $master]} { return [list cell $object $inversions] }
    if {[string match DLL* $master]} { return [list lockup $object $inversions] }
    if {![is_repeater $object]} { return [list logic $object $inversions] }
    if {[string match INV* $master]} { incr inversions }
    foreach iterm [$object getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return {none {} 0}
}

proc link {from to} {
  global successor
  if {[info exists successor($from)]} {
    fail "[lindex $from 1] drives both [lindex $successor($from) 1] and [lindex $to 1]"
  }
  set successor($from) $to
}

proc reaches {net name} {
  global reach_cache
  if {![info exists reach_cache($net)]} { set reach_cache($net) [source_of $net] }
  lassign $reach_cache($net) kind object
  expr {$kind eq "port" && $object eq $name}
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lassign [source_of [[$inst findITerm SI] getNet]] kind object
    if {$kind eq "port" && [string match scan_in* $object]} { link [list port $object] [list cell $inst] }
    if {$kind in {cell lockup}} { link [list $kind $object] [list cell $inst] }
  } elseif {[string match DLL* $master]} {
    lassign [source_of [[$inst findITerm D] getNet]] kind object
    if {$kind ne "cell"} {
      fail "lockup [plain_name $inst] is not driven by a scan cell"
      continue
    }
    link [list cell $object] [list lockup $inst]
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [source_of [[$block findBTerm scan_out\[$chain\]] getNet]] kind object
  if {$kind in {cell lockup}} { link [list $kind $object] [list port scan_out\[$chain\]] }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set lengths {}
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port scan_out\[$chain\]
  set element [list port scan_in\[$chain\]]
  set length 0
  set previous {}
  set latch {}
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    if {![info exists successor($element)]} {
      fail "chain $chain breaks after $length cells"
      break
    }
    set element $successor($element)
    lassign $element kind inst
    if {$kind eq "port"} {
      if {$inst ne $port} {
        fail "chain $chain ends at $inst"
      }
      set ended 1
      break
    }

    if {$kind eq "lockup"} {
      if {[clock_of $inst] ne [clock_of $previous]} {
        fail "chain $chain: lockup [plain_name $inst] not on the clock of [plain_name $previous]"
      }
      set latch $inst
      incr lockup_total
      continue
    }

    # scan cell
    if {[info exists on_chain($inst)]} {
      fail "chain $chain: [plain_name $inst] is already on chain $on_chain($inst)"
      break
    }
    set on_chain($inst) $chain
    if {![reaches [[$inst findITerm SE] getNet] scan_en]} {
      fail "chain $chain: SE of [plain_name $inst] is not driven by scan_en"
    }
    set branch [lindex [property $inst scan_chain] 2]
    if {$branch eq ""} {
      fail "chain $chain: [plain_name $inst] carries no clock branch"
    }
    set cell_clock($inst)  [clock_of $inst]
    set cell_branch($inst) $branch
    if {$previous ne ""} {
      set crossing [expr {$cell_clock($previous) ne $cell_clock($inst) || $cell_branch($previous) ne $branch}]
      if {$crossing && $latch eq ""} {
        fail "chain $chain: no lockup from [plain_name $previous] ($cell_branch($previous), $cell_clock($previous)) to [plain_name $inst] ($branch, $cell_clock($inst))"
      }
      if {!$crossing && $latch ne ""} {
        fail "chain $chain: lockup [plain_name $latch] without a crossing"
      }
      if {$latch ne "" && [regexp $first_stages [plain_name $previous]]} {
        fail "chain $chain: synchronizer first stage [plain_name $previous] drives lockup [plain_name $latch]"
      }
    }
    set latch {}
    set previous $inst
    incr length
  }
  if {$ended && $previous ne "" && [regexp $first_stages [plain_name $previous]]} {
    fail "chain $chain ends on synchronizer first stage [plain_name $previous]"
  }
  lappend lengths $length
}

# ------------------------------------------------------------------------------
# Balance and coverage
# ------------------------------------------------------------------------------

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  fail "chains are $shortest to $longest cells long"
}

set flops 0
set tap_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {[regexp $tap_names [plain_name $inst]]} {
    incr tap_flops
    continue
  }
  incr flops
  if {![info exists on_chain($inst)]} {
    fail "flop [plain_name $inst] ([[$inst getMaster] getName]) is on no chain"
  }
}

puts "chain lengths $lengths"
puts "scan cells    [array size on_chain] of $flops flops outside the TAP ($tap_flops in the TAP)"
puts "lockups       $lockup_total"
if {$failures > 0} {
  puts "CHECK FAIL    $failures faults"
  exit 1
}
puts "CHECK PASS"
