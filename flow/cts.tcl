# ==============================================================================
# cts.tcl    Koto-WCB clock tree and repair after the tree
# ==============================================================================

# Three sessions, run in this order by make cts:
#
#   tree   the branches, their trees, the trunk, slew, balance and macro
#          clock lead, with both corners loaded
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
# Repair at one corner
# ==============================================================================

# The ECO's lead step brings every macro clock pin to 40 ps ahead of its
# column port registers on the routed layout's extraction. A macro input
# whose hold miss that lead closes is left out of the hold repair here, so
# that the write path is not loaded with buffers that the lead makes
# needless (run 018: 1,367), and the ECO repairs what is left of its margin
# on extracted parasitics. The exception lives in this session, and this
# session's report after the repair leaves those pins out.
proc leave_macro_inputs {lead_goal margin} {
  set count 0
  foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] getName] ne "fakeregfile_64x64"} continue
    set name [plain_name $macro]
    set registers [column_port_registers $macro]
    if {![llength $registers]} continue
    set register_arrival [mean_arrival $registers min]
    set pins {}
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [is_clock_pin $iterm]} continue
      set pin_name [[$iterm getMTerm] getName]
      set clock_pin [expr {[string index $pin_name 0] eq "r" ? "rclk" : "wclk"}]
      set gain [expr {$lead_goal - ($register_arrival - [clock_arrival $name/$clock_pin min])}]
      set pin [get_pins -quiet $name/$pin_name]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack >= $margin || $slack + $gain < 0.0} continue
      lappend pins $pin
    }
    if {[llength $pins]} {
      set_false_path -hold -to $pins
      incr count [llength $pins]
    }
  }
  return $count
}

# fill_valid reaches the fill_onehot registers through five gates, and
# those registers sat 27 ps ahead of the mean arrival that the port budget
# counts from, so the input missed setup at global route in every trial of
# run 019 from 019a to 019e. A register that the port reaches with less
# than 60 ps of setup slack at SS, and that launches with over 150 ps, gets
# a skew buffer ahead of its clock pin. This runs in the slow session,
# which reads the port budgets against the built tree.
proc register_inputs_after {net depth} {
  if {$depth == 0 || [info exists ::walked($net)]} { return {} }
  set ::walked($net) 1
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $iterm }
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[register_inputs_after [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc skew_port_captures {port capture_below launch_above cell} {
  array unset ::walked
  set late_pins {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [register_inputs_after $net 8] {
    set slack [get_property [get_pins [pin_name $iterm]] slack_max]
    if {![string is double -strict $slack] || $slack >= $capture_below} continue
    set launch 1e9
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set value [get_property [get_pins [pin_name $output]] slack_max]
      if {[string is double -strict $value]} { set launch [expr {min($launch, $value)}] }
    }
    if {$launch > $launch_above} { lappend late_pins [plain_name [$iterm getInst]]/CLK }
  }
  if {[llength $late_pins]} {
    delay_pins $late_pins $cell
    estimate_parasitics -placement
  }
  return [llength $late_pins]
}

if {$step in {slow fast}} {
  if {$step eq "slow"} {
    foreach file $::env(SLOW_LIB_FILES) { read_liberty $file }
  } else {
    # The hold repair sees setup at SS as well, since the kit's hold delay
    # cells take about 1.8 times their FF delay there: repaired at FF alone
    # (trial 019k), they cost 41.7 ps of setup on the 200 worst paths.
    define_corners slow fast
    foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
    foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
  }
  setup_design [expr {$step eq "slow" ? "$::env(RESULTS_DIR)/4_1_cts_tree.odb" : "$::env(RESULTS_DIR)/4_2_cts_slow.odb"}]

  # Port budgets count from the mean register arrival once the tree is built.
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_corner "$step corner, before repair"

  if {$step eq "slow"} {
    set ::skew_buffers [llength [get_cells -quiet clk_skew_*]]
    puts "Registers after fill_valid given a skew buffer: [skew_port_captures fill_valid 60.0 150.0 BUFx12f_ASAP7_75t_L]"
    repair_design
    # No setup repair here. With the measured 110 ps margin the resizer made
    # no progress on its first endpoint in 25 minutes, whether it might
    # buffer or only size cells, and once aborted in its journal (odb
    # commitEco) as it had at global route. Placement repaired against the
    # same margin, and the ECO repairs setup on extracted parasitics.
  } else {
    source flow/port_nets.tcl
    puts "Port nets kept from the hold repair: [keep_port_nets 1]"
    puts "Macro inputs left to the ECO's lead step: [leave_macro_inputs 40.0 $::env(CTS_HOLD_MARGIN)]"
    # The platform's *xp* pattern bars the kit's hold delay cells. At FF an
    # HB4xp67 delays about 35 ps for 0.102 um2, where a BUFx2 delays about
    # 18 ps for 0.073 um2, so the hold repair may take them.
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    # A hold repair that reaches its buffer limit leaves the rest to the ECO
    # on the routed database, so the flow goes on to routing.
    # Setup at SS lost 25 to 57 ps from this estimate to global route in
    # trials 019i and 019n, and 60 ps on trial 019r's two worst endpoints, so the
    # hold repair keeps 60 ps of setup slack.
    if {[catch {repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin 60 -max_buffer_percent 10} message]} {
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
# At SS a BUFx12f takes 30 ps into 23 fF, where a BUFx12 takes 37 ps, for
# twice the input capacitance (2.26 fF).
set tree_buffer  BUFx12f_ASAP7_75t_L
set skew_buffer  BUFx12f_ASAP7_75t_L
# A macro clock pin loads 25 fF, so a BUFx12 on the two pins of one macro
# reached 72 ps of slew at SS: each pin gets a buffer of its own.
set macro_buffer BUFx12_ASAP7_75t_L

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
# root as the head of its own branch, and every other clock gate takes its
# clock from the trunk too (below).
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
set gates_of  [dict create]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm in $macro_pins} continue
  set inst [$iterm getInst]
  set name [plain_name $inst]
  set is_gate [string match ICG* [[$inst getMaster] getName]]
  if {$is_gate && [string match u_clock_reset* $name]} {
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
  if {$is_gate} {
    dict lappend gates_of $branch $inst
  } else {
    dict lappend branch_of $branch $iterm
  }
}
if {[llength $macro_pins]} { dict set branch_of macros $macro_pins }

# A gate that hangs on its branch's tree adds that tree's depth to its own
# subtree, and its registers then set the branch's latest arrival: in run
# 018's netlist the east branch's eight gates hold 2,705 of its 3,688
# registers (drain slots, drain output, fill data, columns 4 to 7), and the
# drain slot registers were the latest of the block. Every gate therefore
# takes its clock from the trunk as the heads do, so that the tree below
# the gate runs beside the heads' trees instead of after them. The tree
# builder places each gate at the root of its own tree.
#
# A head's tree takes about one more level for each doubling of the region
# that its sinks cover. A branch whose sinks spread over more than 60 um is
# therefore cut in two at the median across its longer side, again until
# each part fits or would hold under 160 sinks, and each part gets a head
# of its own (clk_branch_entry_1 and so on). Parts of 80 sinks are still
# worth a head: the MBIST branch's 166 ungated registers over the full
# height came out latest in trial 019e on one head. At 90 um (trial 019h)
# the builder's upper levels below a head spanned about 45 um and net repair
# buffered them, so the leaves behind those repair buffers came 25 to 30 ps
# after the others of the same head (lanes head 1: 302 to 306 ps against 274
# to 286 ps), and registers of one unit spread over -33 to +26 ps about the
# mean.
set part_span  60.0
set part_least 80

proc split_sinks {iterms span least} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm $iterms { lappend points [list $iterm {*}[inst_center [$iterm getInst]]] }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span * $dbu || [llength $iterms] < 2 * $least} {
    return [list $iterms]
  }
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set first  [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [split_sinks $first $span $least] [split_sinks $second $span $least]]
}

set buffer_master [[ord::get_db] findMaster $tree_buffer]
set branch_heads [dict create]
set gate_heads [dict create]
dict for {branch iterms} $branch_of {
  set parts [split_sinks $iterms $part_span $part_least]
  set index 0
  foreach part $parts {
    set name [expr {[llength $parts] > 1 ? "${branch}_[incr index]" : $branch}]
    set head [odb::dbInst_create $block $buffer_master clk_branch_$name]
    set net  [odb::dbNet_create $block clk_branch_${name}_net]
    $net setSigType CLOCK
    $head setLocation {*}[sink_centroid $part]
    $head setPlacementStatus PLACED
    [$head findITerm A] connect $root_net
    [$head findITerm Y] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    dict set branch_heads $name clk_branch_$name/A
  }
  puts "Branch $branch: [llength $iterms] sinks on [llength $parts] heads"
}
# ==============================================================================
# Clock gate copies
# ==============================================================================

# A gate whose registers spread over more than 90 um gets the same cut, and
# each further part a copy of the gate (NAME_part_1 and so on) at the part's
# centroid. A copy is the same cell on the same enable, test enable and
# clock nets as its original, so both gate exactly the same edges; the
# check after the trunk stops the run if any copy differs. In trial 019e
# the drain slot, drain output, fill data and MBIST compare gates each
# clocked 520 to 630 registers over the full height below one gate.
set gate_copies {}
dict for {branch gates} $gates_of {
  foreach gate $gates {
    set clock_pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[is_clock_pin $iterm]} { lappend clock_pins $iterm }
    }
    if {![llength $clock_pins]} continue
    set parts [split_sinks $clock_pins $part_span $part_least]
    if {[llength $parts] < 2} continue
    $gate setLocation {*}[sink_centroid [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
      set name [$gate getName]_part_[incr index]
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      set copy_net [odb::dbNet_create $block ${name}_gclk]
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      $copy setLocation {*}[sink_centroid $part]
      $copy setPlacementStatus PLACED
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $copy_net
      }
      dict lappend gates_of $branch $copy
      lappend gate_copies [list $copy $gate]
    }
    puts "Clock gate [plain_name $gate]: [llength $clock_pins] registers on [llength $parts] gates"
  }
}

dict for {branch gates} $gates_of {
  foreach gate $gates {
    dict set gate_heads [plain_name $gate] [list $branch [plain_name $gate]/CLK]
  }
  puts "Branch $branch: [llength $gates] clock gates on the trunk"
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
# Branch trees
# ==============================================================================

# The builder makes one tree below each branch head and, above them, a root
# tree from clk to the heads. The root tree is replaced by the trunk below.
repair_clock_inverters
# Net repair on the clock takes no buffer smaller than a BUFx12 until the
# trunk is built: in trial 019f a BUFx3 that it put 34 um ahead of a fill
# data leaf cost 28.7 ps on the latest path, and BUFx6f cells 21 to 25 ps
# each on the drain slot paths of trial 019e.
set small_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_* */BUFx4_ASAP7_75t_* \
  */BUFx4f_ASAP7_75t_* */BUFx5_ASAP7_75t_* */BUFx6f_ASAP7_75t_* */BUFx8_ASAP7_75t_* */BUFx10_ASAP7_75t_*}]
set_dont_use $small_buffers
# A leaf cluster of 30 sinks within 30 um loads its BUFx12f with about
# 30 fF, which it drives in 34 ps at SS, so the tree is a level shallower
# than with run 018's 12. Leaves of 16 within 24 um on BUFx12 (trial 019d)
# made the tree no faster. Above the leaves the builder may take a BUFx16f
# or BUFx24 for the longer wires.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_buffer $tree_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -repair_clock_nets

# ==============================================================================
# Root tree removed
# ==============================================================================

# Run 018's root tree held 26 buffers between the clk pin and the heads,
# with the builder's delay chains ahead of early heads, and the branches
# parted at the root. Every buffer above a head goes, with the dummy loads
# that the builder hung on those nets.
set head_insts {}
dict for {branch head} $branch_heads {
  lappend head_insts [find_inst [file dirname $head]]
}
dict for {gate entry} $gate_heads {
  lappend head_insts [find_inst $gate]
}

proc cells_above_heads {net heads} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $heads} continue
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]]} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      lappend found $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[cells_above_heads $output $heads] }
    }
  }
  return $found
}

# remove_buffers strips every buffer of the design when its argument is
# empty or matches nothing, so each name is found first and the count is
# checked.
proc remove_counted {names label} {
  if {![llength $names]} return
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  set cells {}
  foreach name $names {
    set cell [get_cells -quiet [string map {\\ ""} $name]]
    if {$cell eq ""} { error "$label: no buffer named $name" }
    lappend cells $cell
  }
  remove_buffers {*}$cells
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "$label: removed $removed buffers, expected [llength $names]"
  }
}

set root_buffers {}
set root_loads 0
foreach inst [cells_above_heads $root_net $head_insts] {
  if {[string match clkload* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr root_loads
  } else {
    lappend root_buffers [$inst getName]
  }
}
remove_counted $root_buffers "Root tree"
puts "Root tree removed: [llength $root_buffers] buffers, $root_loads dummy loads"

# The tree that the builder made below the macro head spans the whole macro
# field: in the first run it put 100 to 175 ps at the fast corner between
# the head and the macro pins, so that the macros were clocked up to 62 ps
# after their column port registers. It goes, and each macro clock pin gets
# one buffer of its own instead.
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

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==============================================================================
# Tap
# ==============================================================================

# The trunk runs from the clk pin straight down to a tap at the sinks' mean
# height.
set dbu [$block getDbUnitsPerMicron]
set trunk_reach 90.0
set bterm   [$block findBTerm clk]
set pin_box [$bterm getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y   [expr {[$pin_box yMin] / double($dbu) - 2.0}]

set weight 0
set sum_y 0.0
dict for {branch iterms} $branch_of {
  lassign [sink_centroid $iterms] -  centroid_y
  incr weight [llength $iterms]
  set sum_y [expr {$sum_y + [llength $iterms] * $centroid_y / double($dbu)}]
}
set tap_y [expr {$sum_y / $weight}]
set segments [expr {max(1, int(ceil(($pin_y - $tap_y) / $trunk_reach)))}]
puts [format "Trunk: pin at %.1f, %.1f um, tap at %.1f um, %d segments" $pin_x $pin_y $tap_y $segments]

# ==============================================================================
# Macro branch
# ==============================================================================

# The macro head stands beside the pin buffer, at the near end of the
# trunk wire, and its long wire into the macro field is its own net,
# repaired below. At the far end of the trunk wire with both tap buffers
# (trial 019f) the three inputs read 68 ps at SS, and on the tap net of
# trial 019e the head's input read 61.8 ps.
set macro_buffers 0
if {[dict exists $branch_heads macros]} {
  set macro_head [$block findInst clk_branch_macros]
  $macro_head setLocation [expr {int($pin_x * $dbu)}] [expr {int(($pin_y - 3.0) * $dbu)}]
  set macro_tree [tree_buffers_below [[$macro_head findITerm Y] getNet]]
  remove_counted $macro_tree "Macro subtree"
  puts "Macro subtree removed: [llength $macro_tree] buffers"

  # One buffer for each macro clock pin, just outside the pin on the left edge
  set macro_net [get_full_name [get_nets -of_objects [get_pins clk_branch_macros/Y]]]
  foreach macro $macros {
    set name [plain_name $macro]
    foreach pin {wclk rclk} {
      set iterm [$macro findITerm $pin]
      if {[$iterm getNet] eq "NULL"} continue
      lassign [iterm_center $iterm] px py
      set location [list [expr {double($px) / $dbu - 3.0}] [expr {double($py) / $dbu}]]
      incr macro_buffers
      insert_buffer -buffer_cell $macro_buffer -net [get_nets $macro_net] -load_pins [get_pins [list $name/$pin]] \
        -location $location -buffer_name clk_macro_$macro_buffers -net_name clk_macro_net_$macro_buffers
    }
  }
  puts "Macro clock buffers: $macro_buffers"
}

# ==============================================================================
# Net length
# ==============================================================================

# Runs 006 and 007 left clock nets of 100 to 200 um on M3 to M5, each driven
# by one BUFx12, whose far ends reached 104 ps of slew at SS. A BUFx12 drives
# 45 um of M5 (0.9 kohm, 8 fF) and its loads within about 40 ps at SS, so
# every clock net below the heads is buffered down to that length. At 52
# um over leaves of 30 sinks, a level that drove 12 leaves reached 69 ps,
# and at 60 um 19 pins went over 60 ps. The repair runs before the trunk
# is built, and what it put on the root net goes again.
set clock_net_length 45
repair_clock_nets -max_wire_length $clock_net_length
set root_buffers [lmap inst [cells_above_heads $root_net $head_insts] {$inst getName}]
remove_counted $root_buffers "Root net repair"
puts "Root net repair buffers removed: [llength $root_buffers]"
unset_dont_use $small_buffers
detailed_placement

# ==============================================================================
# Trunk
# ==============================================================================

# At the tap two buffers share the feeders, the southern half and the
# northern half by height, and each feeder carries the clock out to its
# head or gate on a wire of its own.
# Every branch so starts the same number of stages below the pin, and
# nothing on the trunk delays one branch against another. One tap buffer
# drove all 25 feeders of trial 019e (about 57 fF, 51.6 ps at SS). At SS a
# BUFx24 takes 39 ps into 46 fF, and a BUFx16f, the feeder, is the fastest
# buffer into 10 to 30 fF (31 ps into 23 fF, against 32 for a BUFx24 and 37
# for a BUFx12).
set trunk_buffer  BUFx24_ASAP7_75t_L
set feeder_buffer BUFx16f_ASAP7_75t_L

# The head and gate pins are each on the root net now. Each gets a feeder of
# its own: clk_feed_NAME ahead of the head clk_branch_NAME, and ahead of a
# gate a buffer that heads the gate's tree for its branch, numbered on from
# the branch's own heads, so that every register lies below a clk_branch_*
# buffer of its branch.
#
# The macro head takes the clock from the trunk beside the pin buffer, a
# stage ahead of every other head, since the macros must lead their column
# port registers (section Macro clock lead): on a feeder of its own, four
# macros of trial 019c led by 10 to 18 ps at FF against the 28 ps aimed at,
# and on the tap buffer one of trial 019e led by 18.3 ps. The lead loop
# below delays the macros that lead by too much.
set feeders [dict create]
dict for {branch head} $branch_heads {
  if {$branch ne "macros"} { dict set feeders clk_feed_$branch $head }
}
set gate_count [dict create]
dict for {gate entry} $gate_heads {
  lassign $entry branch pin
  set count [llength [lsearch -all -regexp [dict keys $branch_heads] "^${branch}(_\\d+)?\$"]]
  dict incr gate_count $branch
  dict set feeders clk_branch_${branch}_[expr {$count + [dict get $gate_count $branch]}] $pin
}

# insert_buffer appends a number to the names that it is given, so each new
# trunk cell is found as the driver of one of its loads and named again.
proc name_driver {load name} {
  set net [[[find_inst [file dirname $load]] findITerm [file tail $load]] getNet]
  set driver [[$net getFirstOutput] getInst]
  $driver rename $name
  $net rename ${name}_net
  return ${name}_net
}

# A port buffer that placement left on clk becomes the pin buffer.
set port_net [[$block findBTerm clk] getNet]
set trunk_pins [dict values $feeders]
if {[dict exists $branch_heads macros]} { lappend trunk_pins [dict get $branch_heads macros] }
if {$root_net ne $port_net} {
  set pin_buffer [[$root_net getFirstOutput] getInst]
  $pin_buffer swapMaster [[ord::get_db] findMaster $trunk_buffer]
  $pin_buffer setLocation [expr {int($pin_x * $dbu)}] [expr {int($pin_y * $dbu)}]
  set trunk_net [$root_net getName]
  set trunk_nets [list [$port_net getName] $trunk_net]
} else {
  insert_buffer -buffer_cell $trunk_buffer -net [get_nets clk] -load_pins [get_pins $trunk_pins] \
    -location [list $pin_x $pin_y] -buffer_name clk_trunk -net_name clk_trunk_net
  set trunk_net [name_driver [lindex $trunk_pins 0] clk_trunk]
  set trunk_nets [list clk $trunk_net]
}

set trunk_pins [dict values $feeders]
for {set index 1} {$index < $segments} {incr index} {
  set y [expr {$pin_y - $index * ($pin_y - $tap_y) / $segments}]
  insert_buffer -buffer_cell $trunk_buffer -net [get_nets $trunk_net] -load_pins [get_pins $trunk_pins] \
    -location [list $pin_x $y] -buffer_name clk_trunk_$index -net_name clk_trunk_net_$index
  set trunk_net [name_driver [lindex $trunk_pins 0] clk_trunk_$index]
  lappend trunk_nets $trunk_net
}

# Tap buffers, for the southern and the northern half of the feeders
set tap_loads {}
foreach pin $trunk_pins {
  lappend tap_loads [list $pin [lindex [inst_center [find_inst [file dirname $pin]]] 1]]
}
set tap_loads [lmap load [lsort -integer -index 1 $tap_loads] {lindex $load 0}]
set half [expr {[llength $tap_loads] / 2}]
foreach group {south north} pins [list [lrange $tap_loads 0 [expr {$half - 1}]] [lrange $tap_loads $half end]] {
  insert_buffer -buffer_cell $trunk_buffer -net [get_nets $trunk_net] -load_pins [get_pins $pins] \
    -location [list $pin_x $tap_y] -buffer_name clk_tap_$group -net_name clk_tap_${group}_net
  lappend trunk_nets [name_driver [lindex $pins 0] clk_tap_$group]
}

# A feeder carries its clock at most 90 um. With heads on parts of 60 um,
# the farthest heads lie up to 125 um from the tap, and a BUFx24 feeder
# reached 81.5 ps at such a head's input at SS (trial 019i), so a longer
# feeder wire gets a repeater at its middle.
set feeder_reach 90.0
set feeder_repeaters 0
dict for {feeder pin} $feeders {
  insert_buffer -buffer_cell $feeder_buffer -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
    -location [list $pin_x $tap_y] -buffer_name $feeder -net_name ${feeder}_net
  lappend trunk_nets [name_driver $pin $feeder]
  lassign [inst_center [find_inst [file dirname $pin]]] load_x load_y
  set load_x [expr {double($load_x) / $dbu}]
  set load_y [expr {double($load_y) / $dbu}]
  if {abs($load_x - $pin_x) + abs($load_y - $tap_y) > $feeder_reach} {
    insert_buffer -buffer_cell $feeder_buffer -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
      -location [list [expr {($pin_x + $load_x) / 2.0}] [expr {($tap_y + $load_y) / 2.0}]] \
      -buffer_name clk_repeat_$feeder -net_name clk_repeat_${feeder}_net
    lappend trunk_nets [name_driver $pin clk_repeat_$feeder]
    incr feeder_repeaters
  }
}
puts "Feeder repeaters: $feeder_repeaters"

# Clock gate copies against their originals
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return [lmap bterm [$net getBTerms] {$bterm getName}]
}
foreach pair $gate_copies {
  lassign $pair copy gate
  foreach pin {ENA SE} {
    if {[[$copy findITerm $pin] getNet] ne [[$gate findITerm $pin] getNet]} {
      error "Clock gate copy [plain_name $copy]: $pin differs from [plain_name $gate]"
    }
  }
  if {[$copy getMaster] ne [$gate getMaster] || \
      [clock_source [$copy findITerm CLK]] ne [clock_source [$gate findITerm CLK]]} {
    error "Clock gate copy [plain_name $copy]: cell or clock differs from [plain_name $gate]"
  }
}
puts "Clock gate copies checked against their originals: [llength $gate_copies]"

# The TAP's clock has its own small tree, with one buffer at its pin.
set bterm [$block findBTerm jtag_tck]
set pin_box [$bterm getBBox]
set loads {}
foreach iterm [[$bterm getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend loads [pin_name $iterm] }
}
insert_buffer -buffer_cell $tree_buffer -net [get_nets jtag_tck] -load_pins [get_pins $loads] \
  -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$pin_box yMin] / double($dbu) - 2.0}]] \
  -buffer_name jtag_tck_trunk -net_name jtag_tck_trunk_net

# Trunk nets are routed at twice the spacing, which takes most of their
# coupling off, at the layers' own width. The kit allows on M4 to M7 only
# the widths of its width table (24 nm, then 120 nm and up) and rectangles
# only: at twice the width (48 nm) the detailed route of trial 019t's tree
# stalled at 289 violations, 270 of them rect-only, all on trunk, feeder
# and repeater nets. The placement estimate, which sets the tree, takes
# the layers' own width (set_wire_rc -clock -layer M5) either way.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach name $trunk_nets { assign_ndr -ndr clock_trunk -net $name }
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

# A BUFx24 of the builder's tree that still sees more than the slew limit at
# a load drives too much wire for any size: in trial 019i the root of one
# entries head drove
# 16 buffers over 58 um at 71 ps. A copy of the driver on the same input
# net takes the half of its loads across the median of their longer side,
# and stands at their centroid, so that no stage is added.
set clone_limit 55.0
set clone_drivers 0
foreach inst [clock_drivers] {
  if {![string match BUFx24_* [[$inst getMaster] getName]]} continue
  # Only the builder's own levels: a copy of a trunk or tap buffer would
  # load the trunk wire.
  if {![string match clkbuf_* [$inst getName]]} continue
  if {[worst_load_slew $inst] <= $clone_limit} continue
  set net [[$inst findITerm Y] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend points [list $iterm {*}[inst_center [$iterm getInst]]]
  }
  if {[llength $points] < 2} continue
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set moved [lrange $sorted $half end]
  set x 0
  set y 0
  foreach point $moved {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  incr clone_drivers
  set name [plain_name $inst]_clone
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set clone_net [odb::dbNet_create $block ${name}_net]
  $clone_net setSigType CLOCK
  $clone setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach point $moved {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
}
puts "Clock drivers copied for slew: $clone_drivers"
if {$clone_drivers} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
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
    puts "Round $round clock slew after the copies: $swapped drivers upsized"
    if {!$swapped} break
    detailed_placement
    estimate_parasitics -placement
  }
}

# ==============================================================================
# Branch balance
# ==============================================================================

# One skew buffer, a BUFx12f, adds 25 to 30 ps at SS. Run 018's BUFx4
# added 25 to 45 ps, and on a head with its clock gates it reached 116 ps
# of slew.
set skew_buffers 0
set balance_tolerance 15.0

set branch_sinks [dict create]
set unit_pins [dict create]
dict for {branch head} $branch_heads {
  if {$branch eq "macros"} continue
  set output [expr {$branch eq "axi" ? "GCLK" : "Y"}]
  set net [[[find_inst [file dirname $head]] findITerm $output] getNet]
  dict set branch_sinks $branch [tree_sinks $net]
  dict set unit_pins $branch $head
}

# Each gate is balanced as a branch of its own.
dict for {gate entry} $gate_heads {
  set net [[[find_inst $gate] findITerm GCLK] getNet]
  dict set branch_sinks $gate [tree_sinks $net]
  dict set unit_pins $gate [lindex $entry 1]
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
    if {$target - $value > $balance_tolerance} { lappend early [dict get $unit_pins $branch] }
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
