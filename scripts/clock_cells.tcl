# ==============================================================================
# clock_cells.tcl    Koto-WCB clock tree cells by size
# ==============================================================================
#
# Counts the buffers, inverters and clock gates that drive a clock net, and
# the dummy loads (a buffer or inverter on a clock net whose output drives
# nothing), by master with the threshold suffix taken off. Used to compare
# two trees' clock power.
#
#   CC_ODB=build/flow/results/6_final.odb openroad -no_init -exit scripts/clock_cells.tcl

read_db $::env(CC_ODB)
set block [ord::get_db_block]
set counts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] ""]
    if {![regexp {^(BUF|INV|CKINV|ICG)} $name]} continue
    if {[$iterm isOutputSignal]} {
      set kind driver
    } else {
      set drives 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set drives 1 }
      }
      if {$drives} continue
      set kind dummy
    }
    dict incr counts "$kind $name"
  }
}
if {![dict size $counts]} { error "clock_cells.tcl: no clock net in $::env(CC_ODB)" }
set totals [dict create]
foreach key [lsort -dictionary [dict keys $counts]] {
  puts [format "%-24s %6d" $key [dict get $counts $key]]
  dict incr totals [lindex $key 0] [dict get $counts $key]
}
dict for {kind count} $totals { puts [format "%-24s %6d" "total $kind" $count] }
