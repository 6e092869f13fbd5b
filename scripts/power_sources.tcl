# ==============================================================================
# power_sources.tcl    Bump feed points for the IR-drop check
# ==============================================================================

# Each rail has bumps on a 50 um pitch, VSS offset by half a pitch in x and y
# from VDD. A bump is modelled as its 16 um pad footprint: every M9 strap of
# its net under the pad gets three feed points across the pad.
set odb_file  [expr {[info exists ::env(SOURCES_ODB)] ? $::env(SOURCES_ODB) : "build/flow/results/6_final.odb"}]
set pitch     50.0
set pad       16.0
set offsets   {VDD {25.0 25.0} VSS {50.0 50.0}}

read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# M9 straps by net
proc straps {block net_name dbu} {
  set found {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "power_sources: no net $net_name" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength $found]} { error "power_sources: no M9 strap on $net_name" }
  return $found
}

# feed points under each pad
foreach {net offset} $offsets {
  lassign $offset x0 y0
  set points {}
  for {set cx $x0} {$cx < $die_w} {set cx [expr {$cx + $pitch}]} {
    for {set cy $y0} {$cy < $die_h} {set cy [expr {$cy + $pitch}]} {
      foreach strap [straps $block $net $dbu] {
        lassign $strap sx sy0 sy1
        if {abs($sx - $cx) > $pad / 2.0} continue
        foreach dy {-6.0 0.0 6.0} {
          set y [expr {$cy + $dy}]
          if {$y > $sy0 && $y < $sy1} {
            lappend points [format {["M9", %.3f, %.3f]} $sx $y]
          }
        }
      }
    }
  }
  if {![llength $points]} { error "power_sources: no bump of $net lands on the die" }
  puts "sources.$net = \[[join $points {, }]\]"
}
