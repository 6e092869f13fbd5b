# ==============================================================================
# design_report.tcl    Koto-WCB utilization, cell count and SLVT share
# ==============================================================================

set slvt_limit_pct 35.0

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# ==============================================================================
# Cells by kind and threshold
# ==============================================================================

array set count {logic 0 slvt 0 lvt 0 other_vt 0 fill 0 tap 0 macro 0}
array set area  {logic 0.0 slvt 0.0 fill 0.0 tap 0.0 macro 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set size   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } elseif {[regexp {^TAPCELL} $name]} {
    set kind tap
  } else {
    set kind logic
    if {[string match *_SL $name]} {
      incr count(slvt)
      set area(slvt) [expr {$area(slvt) + $size}]
    } elseif {[string match *_L $name]} {
      incr count(lvt)
    } else {
      incr count(other_vt)
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $size}]
}

set core_area [area_um2 [$block getCoreArea]]
set die_area  [area_um2 [$block getDieArea]]
set placed    [expr {$area(logic) + $area(tap) + $area(macro)}]
set total     [expr {$count(logic) + $count(tap) + $count(macro)}]
set slvt_pct  [expr {$count(logic) ? 100.0 * $count(slvt) / $count(logic) : 0.0}]

# ==============================================================================
# Report
# ==============================================================================

puts "Design report for $::env(DESIGN_ODB)"
puts [format "  %-34s %12.1f um2" "Die area" $die_area]
puts [format "  %-34s %12.1f um2" "Core area" $core_area]
puts [format "  %-34s %12.1f um2" "Standard cell area" $area(logic)]
puts [format "  %-34s %12.1f um2" "Tap cell area" $area(tap)]
puts [format "  %-34s %12.1f um2" "Macro area" $area(macro)]
puts [format "  %-34s %12.1f %%" "Utilization (cells, taps, macros)" [expr {100.0 * $placed / $core_area}]]
puts [format "  %-34s %12d" "Placed instances (no fill)" $total]
puts [format "  %-34s %12d" "Standard cells" $count(logic)]
puts [format "  %-34s %12d" "Tap cells" $count(tap)]
puts [format "  %-34s %12d" "Macros" $count(macro)]
puts [format "  %-34s %12d" "Fill and decap cells" $count(fill)]
puts [format "  %-34s %12d" "LVT cells" $count(lvt)]
puts [format "  %-34s %12d" "SLVT cells" $count(slvt)]
puts [format "  %-34s %12d" "Cells of another threshold" $count(other_vt)]
puts [format "  %-34s %12.1f %%" "SLVT share of cells" $slvt_pct]
puts [format "  %-34s %12.1f %%" "SLVT share of cell area" \
  [expr {$area(logic) > 0 ? 100.0 * $area(slvt) / $area(logic) : 0.0}]]

if {$count(logic) == 0} {
  puts "FAIL: no standard cells in the database"
  exit 1
}
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "FAIL: SLVT share %.1f %% is over the limit of %.0f %%" $slvt_pct $slvt_limit_pct]
  exit 1
}
puts [format "PASS: SLVT share %.1f %% is within the limit of %.0f %%" $slvt_pct $slvt_limit_pct]
