# ==============================================================================
# doc_figures.tcl    Layout figures of the documents from one database
# ==============================================================================

set odb       $::env(DOC_FIGURES_ODB)
set out_file  $::env(DOC_FIGURES_OUT)
# The routed database before the timing ECO, where given, splits the hold
# buffers and the macro clock drivers by stage.
set route_odb [expr {[info exists ::env(DOC_FIGURES_ROUTE_ODB)] ? $::env(DOC_FIGURES_ROUTE_ODB) : ""}]

read_db $odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

file mkdir [file dirname $out_file]
set out [open $out_file w]

proc say {text} {
  puts $::out $text
}

proc title {text} {
  say "\n[string repeat = 78]\n$text\n[string repeat = 78]"
}

proc um {value {places 3}} {
  format "%.${places}f" [expr {double($value) / $::dbu}]
}

proc grouped {value {places 0}} {
  set text [format "%.${places}f" $value]
  regexp {^(-?)([0-9]+)(.*)$} $text -> sign whole rest
  while {[regsub {([0-9])([0-9]{3})($|,)} $whole {\1,\2\3} whole]} {}
  return $sign$whole$rest
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc short_master {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} name
  return $name
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc master_range {names} {
  set sorted [lsort -dictionary -unique $names]
  switch -- [llength $sorted] {
    0 { return none }
    1 { return [lindex $sorted 0] }
    2 { return "[lindex $sorted 0] and [lindex $sorted 1]" }
  }
  return "[lindex $sorted 0] to [lindex $sorted end]"
}

proc net_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

say "Layout figures of $odb"

# ==============================================================================
# Outline
# ==============================================================================

title "Outline (floorplan 1.1, integration 8)"

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_area  [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
say "Die                   [um [$die dx]] x [um [$die dy]] um, [grouped $die_area 1] um2,\
height over width [format %.4f [expr {double([$die dy]) / [$die dx]}]]"
say "Core                  [um [$core dx]] x [um [$core dy]] um, [grouped $core_area 1] um2"

# ==============================================================================
# Instances
# ==============================================================================

title "Instances (floorplan 1.1, integration 8)"

array set count {cells 0 slvt 0 tap 0 decap 0 filler 0 macro 0 scan 0 tap_flop 0 lockup 0 gate 0 hold 0}
array set area  {cells 0.0 tap 0.0 macro 0.0 hold 0.0}
array set kinds {scan {} tap_flop {} lockup {} gate {} decap {} filler {}}
set hold_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set short  [short_master $inst]
  if {[$master isBlock]} {
    incr count(macro)
    set area(macro) [expr {$area(macro) + [cell_area $inst]}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr count(tap)
    set area(tap) [expr {$area(tap) + [cell_area $inst]}]
    continue
  }
  if {[string match DECAP* $name]} {
    incr count(decap)
    lappend kinds(decap) $short
    continue
  }
  if {[string match FILLER* $name]} {
    incr count(filler)
    lappend kinds(filler) $short
    continue
  }
  incr count(cells)
  set area(cells) [expr {$area(cells) + [cell_area $inst]}]
  if {[string match *_SL $name]} { incr count(slvt) }

  set inst_name [plain_name $inst]
  if {[string match SDFH* $short]} {
    incr count(scan)
    lappend kinds(scan) $short
  } elseif {[string match DFF* $short] && [regexp {^u_tap[./]} $inst_name]} {
    incr count(tap_flop)
    lappend kinds(tap_flop) $short
  } elseif {[string match DLL* $short]} {
    incr count(lockup)
    lappend kinds(lockup) $short
  } elseif {[string match ICG* $short]} {
    incr count(gate)
    lappend kinds(gate) $short
  }
  if {[regexp {^hold[0-9]+$} $inst_name]} {
    incr count(hold)
    set area(hold) [expr {$area(hold) + [cell_area $inst]}]
    lappend hold_names $inst_name
  }
}

set placed       [expr {$count(cells) + $count(tap) + $count(macro)}]
set placed_area  [expr {$area(cells) + $area(tap) + $area(macro)}]
say "Standard cells        [grouped $count(cells)], [grouped $area(cells) 1] um2, of which [grouped $count(slvt)] SLVT\
([format %.1f [expr {100.0 * $count(slvt) / max(1, $count(cells))}]]%)"
say "Scan flops            [grouped $count(scan)] ([master_range $kinds(scan)])"
say "TAP flops             [grouped $count(tap_flop)] ([master_range $kinds(tap_flop)])"
say "Lockup latches        [grouped $count(lockup)] ([master_range $kinds(lockup)])"
say "Clock gates           [grouped $count(gate)] ([master_range $kinds(gate)])"
say "Hold buffers          [grouped $count(hold)], [grouped $area(hold) 1] um2"
say "Macros                [grouped $count(macro)], [grouped $area(macro) 1] um2"
say "Tap cells             [grouped $count(tap)]"
say "Decap cells           [grouped $count(decap)] ([master_range $kinds(decap)])"
say "Filler cells          [grouped $count(filler)] ([master_range $kinds(filler)])"
say "Placed, no decap or filler  [grouped $placed]"
say "Standard cells and macros   [grouped [expr {$count(cells) + $count(macro)}]]"
say "Tap, decap and filler       [grouped [expr {$count(tap) + $count(decap) + $count(filler)}]]"
say "Cells, taps and macros      [grouped $placed_area 1] um2, [format %.1f [expr {100.0 * $placed_area / $core_area}]]% of the core"

# ==============================================================================
# Macros
# ==============================================================================

title "Macros (floorplan 2.2)"

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $macros]
set row_bottoms {}
foreach inst $macros {
  set box [$inst getBBox]
  say [format "%-34s x %7s to %7s  y %7s to %7s  %-3s %s" [plain_name $inst] [um [$box xMin] 2] [um [$box xMax] 2] \
    [um [$box yMin] 2] [um [$box yMax] 2] [$inst getOrient] [$inst getPlacementStatus]]
  lappend row_bottoms [$box yMin]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set macro_height [[[lindex $macros 0] getMaster] getHeight]
set gaps {}
for {set row 1} {$row < [llength $row_bottoms]} {incr row} {
  lappend gaps [um [expr {[lindex $row_bottoms $row] - [lindex $row_bottoms [expr {$row - 1}]] - $macro_height}] 2]
}
say "Gaps between macro rows, south to north: [join $gaps {, }] um"

# ==============================================================================
# Tracks over the macro field
# ==============================================================================

title "Free tracks over the macro field (floorplan 2.3)"

# A track centre is blocked where a wire of the layer's width on it would
# come within the spacing rule of a supply wire, the rule taken at the
# supply wire's own width. Over the field only the horizontal layers count.
set field_x0 [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set field_x1 [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set field_x  [expr {($field_x0 + $field_x1) / 2}]

set supply_bands [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getDX] < [$box getDY]} continue
      if {$field_x < [$box xMin] || $field_x > [$box xMax]} continue
      set layer [$box getTechLayer]
      set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing [$box getDY] [$box getDX]]}]
      dict lappend supply_bands [$layer getName] [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
}

proc free_tracks {layer_name low high} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set bands [expr {[dict exists $::supply_bands $layer_name] ? [dict get $::supply_bands $layer_name] : {}}]
  set total 0
  set blocked 0
  foreach y [$grid getGridY] {
    if {$y <= $low || $y >= $high} continue
    incr total
    foreach band $bands {
      if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
        incr blocked
        break
      }
    }
  }
  return [list $total $blocked [expr {$total - $blocked}]]
}

set row 0
foreach bottom $row_bottoms {
  lassign [free_tracks M6 $bottom [expr {$bottom + $macro_height}]] total blocked free
  say [format "Macro row %d  M6 tracks %d, blocked by straps %d, free %d" $row $total $blocked $free]
  incr row
}
for {set row 1} {$row < [llength $row_bottoms]} {incr row} {
  set gap_low  [expr {[lindex $row_bottoms [expr {$row - 1}]] + $macro_height}]
  set gap_high [lindex $row_bottoms $row]
  set line [format "Gap %d (y %s to %s)" [expr {$row - 1}] [um $gap_low 2] [um $gap_high 2]]
  foreach layer_name {M2 M4 M6} {
    lassign [free_tracks $layer_name $gap_low $gap_high] total blocked free
    append line [format "  %s free %d of %d" $layer_name $free $total]
  }
  say $line
}

# ==============================================================================
# Pins
# ==============================================================================

title "Pins (floorplan 3, integration 8)"

proc pin_group {name} {
  if {![regexp {^([a-z_]+)(\[([0-9]+)\])?$} $name -> base - bit]} { return north }
  switch -- $base {
    elem_addr - elem_valid - elem_ready { return west_address }
    elem_data { return [expr {$bit / 64 < 2 ? "west_lanes_01" : "west_lanes_23"}] }
    elem_be   { return [expr {$bit / 8 < 2 ? "west_lanes_01" : "west_lanes_23"}] }
    fill_data - drain_data { return "east_row_[expr {($bit / 64) % 4}]" }
    drain_mask { return "east_row_[expr {($bit / 8) % 4}]" }
  }
  if {[regexp {^(rfo|fill|drain)_} $base]} { return east_other }
  return north
}

set group_order {west_address west_lanes_01 west_lanes_23 east_row_0 east_row_1 east_row_2 east_row_3 east_other north}
foreach group $group_order {
  set pins($group) 0
  set low($group) {}
  set high($group) {}
  set lower($group) 0
  set upper($group) 0
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name  [$bterm getName]
  set group [pin_group $name]
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {$group eq "north" ? $x : $y}]
  incr pins($group)
  if {$layer in {M4 M5}} { incr lower($group) } else { incr upper($group) }
  if {$low($group) eq "" || $along < $low($group)} { set low($group) $along }
  if {$high($group) eq "" || $along > $high($group)} { set high($group) $along }
  if {$name eq "clk"} { say "Pin clk on $layer at x = [um $x 2] um, y = [um $y 2] um" }
}
set all_pins 0
set all_lower 0
set all_upper 0
foreach group $group_order {
  set axis [expr {$group eq "north" ? "x" : "y"}]
  say [format "%-14s %5s pins  %s %7s to %7s  lower %4d  upper %4d" $group [grouped $pins($group)] $axis \
    [um $low($group) 2] [um $high($group) 2] $lower($group) $upper($group)]
  incr all_pins $pins($group)
  incr all_lower $lower($group)
  incr all_upper $upper($group)
}
say [format "%-14s %5s pins  lower %s  upper %s" all [grouped $all_pins] [grouped $all_lower] [grouped $all_upper]]

# ==============================================================================
# Power grid
# ==============================================================================

title "Power grid (floorplan 4, integration 7.1)"

# Straps are grouped by layer and width, and those of the macro grid by
# lying over a macro. The pitch is the most common distance from one VDD
# strap to the next, and the spacing the least edge-to-edge distance from
# a VDD strap to a VSS strap of its group.
proc over_macro {box} {
  foreach inst $::macros {
    set macro [$inst getBBox]
    if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]
        && [$box yMin] >= [$macro yMin] - $::dbu && [$box yMax] <= [$macro yMax] + $::dbu} { return 1 }
  }
  return 0
}

set straps [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set supply [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN}} continue
      set vertical [expr {[$box getDY] > [$box getDX]}]
      set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
      set low_edge [expr {$vertical ? [$box xMin] : [$box yMin]}]
      set region [expr {[$box getWireShapeType] eq "STRIPE" && $vertical && [over_macro $box] ? "macro" : "core"}]
      set key [list [[$box getTechLayer] getName] [expr {$vertical ? "vertical" : "horizontal"}] $width $region]
      dict lappend straps $key [list $supply $low_edge]
    }
  }
}

foreach key [lsort -dictionary [dict keys $straps]] {
  lassign $key layer direction width region
  set vdd {}
  set vss {}
  foreach strap [dict get $straps $key] {
    lassign $strap supply edge
    if {$supply eq "VDD"} { lappend vdd $edge } else { lappend vss $edge }
  }
  set vdd [lsort -integer -unique $vdd]
  set vss [lsort -integer -unique $vss]
  set steps [dict create]
  for {set index 1} {$index < [llength $vdd]} {incr index} {
    dict incr steps [expr {[lindex $vdd $index] - [lindex $vdd [expr {$index - 1}]]}]
  }
  set pitch "-"
  if {[dict size $steps]} {
    set pitch [lindex [lsort -integer -index 1 -decreasing [lmap {step times} $steps {list $step $times}]] 0 0]
    set pitch [um $pitch]
  }
  set spacing ""
  foreach edge $vdd {
    foreach other $vss {
      set gap [expr {$other > $edge ? $other - $edge - $width : $edge - $other - $width}]
      if {$gap >= 0 && ($spacing eq "" || $gap < $spacing)} { set spacing $gap }
    }
  }
  set spacing [expr {$spacing eq "" || $spacing >= 2 * $width + 2 * $dbu ? "-" : [um $spacing]}]
  say [format "%-3s %-10s %-5s width %s  spacing %-6s pitch %-6s  VDD %d VSS %d positions" \
    $layer $direction $region [um $width] $spacing $pitch [llength $vdd] [llength $vss]]
}

# ==============================================================================
# Clock trees
# ==============================================================================

title "Clock trees (floorplan 5.1, scan 3)"

# Each tree is walked from its port through buffers, inverters and clock
# gates. A cell below a clk_branch_* head, or below the AXI clock gate,
# belongs to that branch; the cells above the heads are the trunk. A
# repeater whose output drives nothing is a dummy load.
proc walk_tree {port} {
  set queue [list [list [[$::block findBTerm $port] getNet] trunk]]
  set seen [dict create]
  set found {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net branch
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend found [list $branch sink [plain_name $inst]/[[$iterm getMTerm] getName] macro]
        continue
      }
      set name [plain_name $inst]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set short [short_master $inst]
      set inst_branch $branch
      if {[regexp {^clk_branch_(.*)$} $name -> head]} { set inst_branch $head }
      if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $short]} {
        lappend found [list $branch sink $name $short]
        continue
      }
      set outputs [net_outputs $inst]
      if {![llength $outputs]} {
        lappend found [list $branch dummy $name $short]
        continue
      }
      set kind [expr {[string match ICG* $short] ? "gate" : [regexp {^(INV|CKINV)} $short] ? "inverter" : "buffer"}]
      lappend found [list $inst_branch $kind $name [[$inst getMaster] getName]]
      if {$kind eq "gate" && [string match *axi_clock_gate* $name]} { set inst_branch axi }
      foreach output $outputs { lappend queue [list $output $inst_branch] }
    }
  }
  return $found
}

# Drivers of the macro clock pins, by instance name
set macro_drivers [dict create]
foreach inst $macros {
  foreach pin {wclk rclk} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    dict set macro_drivers [plain_name [[$net getFirstOutput] getInst]] [plain_name $inst]/$pin
  }
}

foreach port {clk jtag_tck} {
  set tree [walk_tree $port]
  say "\nTree of $port"
  set branches {}
  foreach item $tree { lappend branches [lindex $item 0] }
  foreach branch [lsort -unique $branches] {
    set sinks 0
    set buffers 0
    set inverters 0
    set masters [dict create]
    foreach item $tree {
      lassign $item item_branch kind name master
      if {$item_branch ne $branch} continue
      switch -- $kind {
        sink     { incr sinks }
        buffer   { incr buffers; dict incr masters [regsub {_ASAP7_75t_[A-Z]+$} $master {}] }
        inverter { incr inverters; dict incr masters [regsub {_ASAP7_75t_[A-Z]+$} $master {}] }
      }
    }
    set mix [join [lmap key [lsort -dictionary [dict keys $masters]] {format "%s %d" $key [dict get $masters $key]}] {, }]
    say [format "  %-8s sinks %5s  buffers %4d  inverters %2d  (%s)" $branch [grouped $sinks] $buffers $inverters $mix]
  }

  # Buffers by role, as the floorplan document counts them
  set roles [dict create]
  set dummies 0
  set slvt_repair 0
  set lead_delays 0
  foreach item $tree {
    lassign $item branch kind name master
    if {$kind eq "dummy"} { incr dummies }
    if {$kind ne "buffer"} continue
    set short [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
    if {[regexp {^(wire|max_length|split|rebuffer)[0-9]+} $name]} {
      set role repair
      if {[string match *_SL $master]} { incr slvt_repair }
    } elseif {[string match *_lead_delay $name]} {
      set role "lead delay"
      incr lead_delays
    } elseif {[dict exists $macro_drivers $name]} {
      set role "macro pin driver"
    } elseif {$branch eq "trunk" && $short ne "BUFx12"} {
      set role "trunk delay"
    } else {
      set role tree
    }
    dict incr roles "$role $short"
  }
  set total 0
  foreach key [lsort -dictionary [dict keys $roles]] {
    say [format "  %-28s %5d" $key [dict get $roles $key]]
    incr total [dict get $roles $key]
  }
  say "  buffers in all $total, SLVT repair buffers $slvt_repair, dummy loads $dummies"
  set skew_buffers 0
  foreach item $tree {
    if {[lindex $item 0] eq "macros" && [string match clk_skew_* [lindex $item 2]]} { incr skew_buffers }
  }
  if {$port eq "clk"} { say "  clk_skew buffers between the macro buffers and the pins $skew_buffers" }
}

say "\nMacro clock pin drivers"
set driver_rows {}
dict for {driver pin} $macro_drivers {
  lappend driver_rows [list $pin $driver [[[$block findInst $driver] getMaster] getName]]
}
foreach row [lsort -dictionary -index 0 $driver_rows] {
  say [format "  %-40s %-18s %s" {*}$row]
}

# ==============================================================================
# Changes of the timing ECO
# ==============================================================================

if {$route_odb ne ""} {
  title "Against the routed database $route_odb"

  set routed [odb::dbDatabase_create]
  odb::read_db $routed $route_odb
  set routed_block [[$routed getChip] getBlock]

  set routed_hold 0
  foreach inst [$routed_block getInsts] {
    if {[regexp {^hold[0-9]+$} [plain_name $inst]]} { incr routed_hold }
  }
  set added 0
  foreach name $hold_names {
    if {[$routed_block findInst $name] eq "NULL"} { incr added }
  }
  say "Hold buffers: [grouped $routed_hold] routed, [grouped $added] added by the ECO, [grouped $count(hold)] in all"

  set resized 0
  set sizes {}
  dict for {driver pin} $macro_drivers {
    set before [$routed_block findInst $driver]
    set after [[$block findInst $driver] getMaster]
    if {$before eq "NULL"} {
      say "  $pin: driver $driver is new"
      continue
    }
    if {[[$before getMaster] getName] ne [$after getName]} {
      incr resized
      lappend sizes [regsub {_ASAP7_75t_[A-Z]+$} [$after getName] {}]
    }
  }
  say "Macro clock pin drivers resized: $resized of [dict size $macro_drivers] ([master_range $sizes])"
}

close $out
puts "Figures written to $out_file"
