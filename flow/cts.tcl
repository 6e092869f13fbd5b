# ==============================================================================
# cts.tcl    Koto-WCB clock tree and repair after the tree
# ==============================================================================

# Three sessions, run in this order by make cts:
#
#   tree   the branches, the clock tree, its slew, balance and macro clock
#          lead, with both corners loaded
#   slow   design-rule repair at the slow corner alone
#   fast   hold repair at the fast corner alone
#
# Repair runs one corner a session: with both corners loaded, the generated
# AXI clock takes the slow corner's source latency at the fast corner too,
# and the hold repair of runs 005 and 006 chased about 100 ps of false hold
# misses on the paths into the AXI clock domain.

set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]

proc setup_design {odb} {
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  # The platform estimates clock wires at 51 ohm/um, but the tree runs on M5
  # at 19 ohm/um, so its wires are estimated as M5.
  set_wire_rc -clock -layer M5
}

proc report_corner {label} {
  puts "Stage $label"
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
}

# ==============================================================================
# Repair at one corner
# ==============================================================================

if {$step in {slow fast}} {
  set files [expr {$step eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach file $files { read_liberty $file }
  setup_design [expr {$step eq "slow" ? "$::env(RESULTS_DIR)/4_1_cts_tree.odb" : "$::env(RESULTS_DIR)/4_2_cts_slow.odb"}]

  # Port budgets count from the mean register arrival once the tree is built.
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_corner "$step corner, before repair"

  if {$step eq "slow"} {
    repair_design
    # No setup repair here. With the measured 110 ps margin the resizer made
    # no progress on its first endpoint in 25 minutes, whether it might
    # buffer or only size cells, and once aborted in its journal (odb
    # commitEco) as it had at global route. Placement repaired against the
    # same margin, and the ECO repairs setup on extracted parasitics.
  } else {
    source flow/port_nets.tcl
    puts "Port nets kept from the hold repair: [keep_port_nets 1]"
    # A hold repair that reaches its buffer limit leaves the rest to the ECO
    # on the routed database, so the flow goes on to routing.
    if {[catch {repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 10} message]} {
      puts "WARNING: hold repair after the tree stopped: $message"
    }
    keep_port_nets 0
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_corner "$step corner, repaired"
  write_db [expr {$step eq "slow" ? "$::env(RESULTS_DIR)/4_2_cts_slow.odb" : "$::env(RESULTS_DIR)/4_cts.odb"}]
  exit
}

# ==============================================================================
# Design and corners
# ==============================================================================

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }

setup_design $::env(PLACED_ODB)
read_sdc $::env(FLOW_SDC)

set block       [ord::get_db_block]
set root_net    [[$block findBTerm clk] getNet]
set tree_buffer  BUFx12_ASAP7_75t_L
set skew_buffer  BUFx4_ASAP7_75t_L
# A macro clock pin loads 25 fF, so a BUFx12 on the two pins of one macro
# reached 72 ps of slew at SS: each pin gets a buffer of its own.
set macro_buffer BUFx12_ASAP7_75t_L

# ==============================================================================
# Helpers
# ==============================================================================

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc pin_name {iterm} {
  return [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}

proc is_clock_pin {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK wclk rclk}}]
}

# Register and macro clock pins below a clock net, through buffers,
# inverters and clock gates.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } elseif {[is_clock_pin $iterm]} {
      lappend sinks [pin_name $iterm]
    }
  }
  return $sinks
}

# Early and late arrival of the clock's rising edge. With both corners
# loaded, the late one is the slow corner's and the early one the fast's.
proc clock_arrival {pin side} {
  return [get_property [get_pins $pin] arrival_${side}_rise]
}

proc mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $side]}] }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Registers that drive a macro's inputs, through buffers and inverters.
proc column_port_registers {macro} {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [is_clock_pin $iterm]} continue
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        foreach pin [$inst getITerms] {
          if {[is_clock_pin $pin]} { dict set found [pin_name $pin] 1 }
        }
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

# The database keeps the netlist's escapes in names with brackets.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

# One more buffer ahead of the given pins, grouped by the net they are on.
# It stands at the centroid of its loads, so that it adds its own delay and
# no long wire.
proc delay_pins {pins cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach pin $members {
      lassign [inst_center [find_inst [file dirname $pin]]] ix iy
      incr x $ix
      incr y $iy
    }
    set count [llength $members]
    set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
    set number [incr ::skew_buffers]
    insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins [get_pins $members] \
      -location $location -buffer_name clk_skew_$number -net_name clk_skew_net_$number
  }
}

# ==============================================================================
# First-level branches
# ==============================================================================

# A port buffer on clk, if placement left one, is the root.
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set root_net [[$port_buffer findITerm Y] getNet]
  }
}

# The macro clock pins leave the root net before the tree is built, so that
# the tree builder does not put them on one macro tree of their own depth.
# They form their own branch, tuned after the tree to lead the column port
# registers.
set macros {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  lappend macros $inst
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq $root_net} { lappend macro_pins $iterm }
  }
}

# Each sink joins the branch that scan stitching gave it, so that lockup
# latches stand exactly where chains cross branches. Untagged sinks (clock
# gates, non-scan cells) follow the same rules by name, and the rest hang on
# the entry array branch, the core trunk. The AXI clock gate stays on the
# root as the head of its own branch.
set branch_rules {
  bist  {^u_mbist[./]}
  lane  {^[^./]*lane[^./]*[./]}
  west  {^g_column\[[0-3]\][./]}
  east  {^(g_column\[[4-7]\]|u_fill|u_drain|u_rfo[^./]*)[./]}
}

proc scan_branch {inst} {
  foreach {key field} {scan_chain 2 scan_lockup 1} {
    set property [odb::dbStringProperty_find $inst $key]
    if {$property ne "NULL"} { return [lindex [$property getValue] $field] }
  }
  return ""
}

set axi_gate  ""
set branch_of [dict create]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm in $macro_pins} continue
  set inst [$iterm getInst]
  set name [plain_name $inst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_reset* $name]} {
    set axi_gate $inst
    continue
  }
  set branch [scan_branch $inst]
  if {$branch eq ""} {
    set branch entry
    foreach {candidate pattern} $branch_rules {
      if {[regexp $pattern $name]} {
        set branch $candidate
        break
      }
    }
  }
  dict lappend branch_of $branch $iterm
}
if {[llength $macro_pins]} { dict set branch_of macros $macro_pins }

# One buffer heads each branch, at the centroid of its sinks.
set buffer_master [[ord::get_db] findMaster $tree_buffer]
set branch_heads [dict create]
dict for {branch iterms} $branch_of {
  set head [odb::dbInst_create $block $buffer_master clk_branch_$branch]
  set net  [odb::dbNet_create $block clk_branch_${branch}_net]
  $net setSigType CLOCK
  $head setLocation {*}[sink_centroid $iterms]
  $head setPlacementStatus PLACED
  [$head findITerm A] connect $root_net
  [$head findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  dict set branch_heads $branch clk_branch_$branch/A
  puts "Branch $branch: [llength $iterms] sinks"
}
if {$axi_gate ne ""} {
  dict set branch_heads axi [plain_name $axi_gate]/CLK
  puts "Branch axi: clock gate [plain_name $axi_gate]"
}

# ==============================================================================
# Clock gates
# ==============================================================================

# The RTL's clock gates are ICGx1, whose output reached 100 ps of slew at SS
# on the wire to the first buffer of its subtree. Every one is upsized, and
# legalized with the branch heads.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates_upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
    incr gates_upsized
  }
}
puts "Clock gates upsized: $gates_upsized"
detailed_placement

# ==============================================================================
# Clock tree
# ==============================================================================

# The branch heads are sinks of the root tree, which counts the insertion
# delay of the tree below each of them.
repair_clock_inverters
# Leaf clusters of 12 sinks within 24 um keep a leaf net near 20 fF, which a
# BUFx12 drives within about 45 ps at SS.
clock_tree_synthesis \
  -root_buf $tree_buffer \
  -buf_list $tree_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 24 \
  -balance_levels \
  -repair_clock_nets

# ==============================================================================
# Trunk and net length
# ==============================================================================

# The port's driving cell (a BUFx2 in the constraints) reached 136 ps of slew
# at SS on the wire from clk to the root buffer and 66 ps from jtag_tck, so
# one tree buffer stands at each clock pin and drives the trunk.
set dbu [$block getDbUnitsPerMicron]
foreach port {clk jtag_tck} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {[$pin_box yMin] / double($dbu) - 2.0}]]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [pin_name $iterm] }
  }
  insert_buffer -buffer_cell $tree_buffer -net [get_nets $port] -load_pins [get_pins $loads] \
    -location $location -buffer_name ${port}_trunk -net_name ${port}_trunk_net
}

# Runs 006 and 007 left clock nets of 100 to 200 um on M3 to M5, each driven
# by one BUFx12, whose far ends reached 104 ps of slew at SS. A BUFx12 drives
# 45 um of M5 (0.9 kohm, 8 fF) and its loads within about 40 ps at SS, so
# every clock net is buffered down to that length.
set clock_net_length 45
repair_clock_nets -max_wire_length $clock_net_length
detailed_placement

# The tree builder pads some branches with chains of delay buffers: the AXI
# gate's input, timed as a clock of its own, came out 180 ps later than the
# registers of clk, and the macro branch as late as the registers. Both
# chains go, so that the branch balance sets the AXI branch and the macros
# stay ahead of their column port registers.
proc delay_buffers_ahead {pin} {
  set chain {}
  while {1} {
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads != 1 || ![string match delaybuf* [$inst getName]]} break
    lappend chain [$inst getName]
    set pin [$inst findITerm A]
  }
  return $chain
}

# Every buffer of the tree below a net, delay buffers or not.
proc tree_buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend found [$inst getName]
    lappend found {*}[tree_buffers_below [[$inst findITerm Y] getNet]]
  }
  return $found
}

set padding {}
if {$axi_gate ne ""} {
  lappend padding {*}[delay_buffers_ahead [$axi_gate findITerm CLK]]
}
# The tree that the builder made below the macro head spans the whole macro
# field: in the first run it put 100 to 175 ps at the fast corner between
# the head and the macro pins, so that the macros were clocked up to 62 ps
# after their column port registers. It goes with the delay padding, and
# each macro gets one buffer of its own at its clock pins instead.
if {[dict exists $branch_heads macros]} {
  set macro_head [$block findInst clk_branch_macros]
  lappend padding {*}[delay_buffers_ahead [$macro_head findITerm A]]
  lappend padding {*}[tree_buffers_below [[$macro_head findITerm Y] getNet]]
}

# remove_buffers strips every buffer of the design when its argument is
# empty or matches nothing, so the count is checked.
if {[llength $padding]} {
  set before [llength [$block getInsts]]
  remove_buffers {*}$padding
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $padding]} {
    error "Delay padding: removed $removed buffers, expected [llength $padding]"
  }
}
puts "Delay padding and macro subtree removed: [llength $padding] buffers"

# One buffer for each macro, just outside its clock pins on the left edge.
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {[dict exists $branch_heads macros]} {
  set dbu [$block getDbUnitsPerMicron]
  set macro_net [get_full_name [get_nets -of_objects [get_pins clk_branch_macros/Y]]]
  foreach macro $macros {
    set name [plain_name $macro]
    foreach pin {wclk rclk} {
      set iterm [$macro findITerm $pin]
      if {[$iterm getNet] eq "NULL"} continue
      lassign [iterm_center $iterm] px py
      set location [list [expr {double($px) / $dbu - 3.0}] [expr {double($py) / $dbu}]]
      set number [incr ::macro_buffers]
      insert_buffer -buffer_cell $macro_buffer -net [get_nets $macro_net] -load_pins [get_pins [list $name/$pin]] \
        -location $location -buffer_name clk_macro_$number -net_name clk_macro_net_$number
    }
  }
  puts "Macro clock buffers: $::macro_buffers"
}
set macro_buffers [expr {[info exists ::macro_buffers] ? $::macro_buffers : 0}]

# The macro branch spans the height of the field, so it is buffered to the
# same net length as the tree.
repair_clock_nets -max_wire_length $clock_net_length
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# Clock pin slew
# ==============================================================================

# Run 016's tree drove 13 to 16 leaf buffers over 40 um from one BUFx12,
# and the net repair buffered long wires with cells as small as BUFx6f.
# Sign-off's extraction put those nets 6 to 14 ps above this estimate, at
# up to 63.6 ps against the kit's 60 ps. A driver whose loads see more than
# 40 ps here is upsized one step a round.
set slew_target 40.0
set upsized_drivers 0
set next_size {BUFx2 BUFx12 BUFx3 BUFx12 BUFx4 BUFx12 BUFx4f BUFx12 BUFx5 BUFx12 BUFx6f BUFx12
               BUFx8 BUFx12 BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}

proc clock_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set pin [get_pins -quiet [plain_name $inst]/Y]
    if {$pin eq "" || ![llength [get_property $pin clocks]]} continue
    lappend drivers $inst
  }
  return $drivers
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [pin_name $iterm]]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

for {set round 0} {$round < 3} {incr round} {
  set swapped 0
  foreach inst [clock_drivers] {
    if {[worst_load_slew $inst] <= $slew_target} continue
    lassign [split [[$inst getMaster] getName] _] size
    if {![dict exists $next_size $size]} continue
    set vt [lindex [split [[$inst getMaster] getName] _] end]
    set master [[ord::get_db] findMaster [dict get $next_size $size]_ASAP7_75t_$vt]
    if {$master eq "NULL"} { set master [[ord::get_db] findMaster [dict get $next_size $size]_ASAP7_75t_L] }
    $inst swapMaster $master
    incr swapped
  }
  puts "Round $round clock slew: $swapped drivers upsized"
  incr upsized_drivers $swapped
  if {!$swapped} break
  detailed_placement
  estimate_parasitics -placement
}
puts "Clock drivers upsized for slew: $upsized_drivers"

# ==============================================================================
# Branch balance
# ==============================================================================

# One skew buffer adds 25 to 45 ps at SS.
set skew_buffers 0
set balance_tolerance 15.0

set branch_sinks [dict create]
dict for {branch head} $branch_heads {
  if {$branch eq "macros"} continue
  set output [expr {$branch eq "axi" ? "GCLK" : "Y"}]
  set net [[[find_inst [file dirname $head]] findITerm $output] getNet]
  dict set branch_sinks $branch [tree_sinks $net]
}

# A branch that comes out early gets buffers ahead of its head, until it is
# within the tolerance of the branch that was latest after the tree. The
# target stays fixed, so that an overshoot never drags the others along.
set target ""
for {set round 0} {$round < 24} {incr round} {
  set early {}
  dict for {branch sinks} $branch_sinks {
    if {![llength $sinks]} continue
    set value [mean_arrival $sinks max]
    dict set latency $branch $value
  }
  if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $latency]] }
  dict for {branch value} $latency {
    puts [format "Round %d branch %-8s latency %6.1f ps, target %6.1f ps" $round $branch $value $target]
    if {$target - $value > $balance_tolerance} { lappend early [dict get $branch_heads $branch] }
  }
  if {![llength $early]} break
  delay_pins $early $skew_buffer
  estimate_parasitics -placement
}

# ==============================================================================
# Macro clock lead
# ==============================================================================

# The macros' 50 ps hold is met by clocking them ahead of the registers that
# drive them, because a hold buffer on each of the 1,136 macro inputs would
# cost more area than write setup can spare. The lead is set at the fast
# corner, where hold binds, by delaying the macros alone: a delay on the
# registers would only move the hold miss to the paths into them.
# Sign-off's extraction put the leads of run 006 11.7 ps above this
# stage's estimate (38 ps here, 50 ps extracted), so the tree aims that much
# below the 40 ps wanted at sign-off.
set lead_target    28.0
set lead_tolerance 8.0

# A BUFx4 ahead of a macro's two clock pins added about 40 ps at the fast
# corner, which overshot the band from every start; a BUFx12 added about
# 15 ps there, and the macro pins' load asks for the larger BUFx24.
set macro_skew_buffer $macro_buffer

proc macro_lead {macro side} {
  set registers [column_port_registers $macro]
  set name [plain_name $macro]
  return [expr {[mean_arrival $registers $side] - [clock_arrival $name/wclk $side]}]
}

for {set round 0} {$round < 8} {incr round} {
  set early_macros {}
  foreach macro $macros {
    set name [plain_name $macro]
    set lead [macro_lead $macro min]
    puts [format "Round %d macro %s lead %6.1f ps fast, %6.1f ps slow" \
      $round $name $lead [macro_lead $macro max]]
    if {$lead > $lead_target + $lead_tolerance} {
      lappend early_macros $name/wclk $name/rclk
    } elseif {$lead < $lead_target - $lead_tolerance} {
      utl::warn CTS 990 "Macro $name leads its column port registers by [format %.1f $lead] ps only"
    }
  }
  if {![llength $early_macros]} break
  delay_pins $early_macros $macro_skew_buffer
  estimate_parasitics -placement
}
puts "Skew buffers added: $skew_buffers"

# Scan order by leaf cluster, ahead of any hold repair
set scan_step reorder
source flow/scan_stitch.tcl

detailed_placement
report_clock_skew
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
