# ==============================================================================
# scan_report.tcl    Scan chain description from the final database
# ==============================================================================

set final_odb   $::env(SCAN_ODB)
set document    [expr {[info exists ::env(SCAN_DOC)] ? $::env(SCAN_DOC) : "doc/scan.rst"}]
set chain_def   [expr {[info exists ::env(SCAN_DEF)] ? $::env(SCAN_DEF) : "doc/wcb_scan_chains.def"}]
set chain_file  [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "build/dft/scan_chains.txt"}]
set chain_count 16
set tap_names   {^u_tap[./]}
set state_cells {^(DFF|SDF|DHL|DLL)}

read_db $final_odb
set block [ord::get_db_block]
set faults {}

proc fault {message} {
  global faults
  puts "FAIL  $message"
  lappend faults $message
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell $iterm] }
  }
  return {none {}}
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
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

proc from_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} { return 1 }
    if {$kind ne "cell" || ![is_repeater [$object getInst]]} { return 0 }
    set net [[signal_input [$object getInst]] getNet]
  }
  return 0
}

# ------------------------------------------------------------------------------
# Clock and first-level branch of a clock pin, read from the clock tree
# ------------------------------------------------------------------------------

# The branch is the nearest clk_branch_* head buffer above the pin. The AXI
# clock gate hangs on the root as the head of its own branch, so a walk that
# meets it first is on the axi branch and on axi_clk.
proc clock_of {net} {
  global clock_cache
  if {[info exists clock_cache($net)]} { return $clock_cache($net) }
  set start $net
  set root unknown
  set branch {}
  set gate {}
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      set root [plain_name $object]
      break
    }
    if {$kind ne "cell"} break
    set inst [$object getInst]
    set name [plain_name $inst]
    if {$branch eq "" && [regexp {^clk_branch_([a-z]+)(_[0-9]+)?$} $name -> head]} { set branch $head }
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      if {$gate eq "" && [from_port [[$inst findITerm ENA] getNet]]} {
        set gate $name
        if {$branch eq ""} { set branch [expr {[string match *axi_clock_gate* $name] ? "axi" : $name}] }
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      if {[string match *INV* [[$inst getMaster] getName]]} { incr inversions }
      set net [[signal_input $inst] getNet]
    } else {
      set root $name
      break
    }
  }
  set clock $root
  if {$gate ne ""} { set clock [expr {[string match *axi_clock_gate* $gate] ? "axi_clk" : "$root/$gate"}] }
  if {$branch eq ""} { set branch trunk }
  set clock_cache($start) [list $clock $branch [expr {$inversions % 2}]]
}

set branch_heads 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_branch_} [plain_name $inst]]} { incr branch_heads }
}
if {$branch_heads == 0} {
  error "$final_odb has no clk_branch_* head buffers: the description is made from the database after the clock tree"
}

# ------------------------------------------------------------------------------
# Scan paths, traced back from every scan input through repeaters
# ------------------------------------------------------------------------------

# Returns {kind object pin inversions}: a port, a scan cell, a lockup or logic
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} { return [list port [plain_name $object] {} $inversions] }
    if {$kind ne "cell"} break
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    set pin [[$object getMTerm] getName]
    if {[string match SDF* $master]} { return [list cell $inst $pin $inversions] }
    if {[string match DLL* $master]} { return [list lockup $inst $pin $inversions] }
    if {![is_repeater $inst]} { return [list logic $inst {} $inversions] }
    if {[string match INV* $master]} { incr inversions }
    set net [[signal_input $inst] getNet]
  }
  return {none {} {} 0}
}

proc element_name {element} {
  lassign $element kind object
  expr {$kind eq "port" ? $object : [plain_name $object]}
}

proc link {from to} {
  global successor
  if {[info exists successor($from)]} {
    fault "[element_name $from] feeds both [element_name $successor($from)] and [element_name $to]"
    return
  }
  set successor($from) $to
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set kind cell
    set input SI
  } elseif {[string match DLL* $master]} {
    set kind lockup
    set input D
  } else {
    continue
  }
  set net [[$inst findITerm $input] getNet]
  if {$net eq "NULL"} continue
  lassign [scan_source $net] source object pin inversions
  if {$source eq "port" && ![string match scan_in* $object]} continue
  if {$source ni {port cell lockup}} continue
  if {$source ne "port"} { set output_pin($object) $pin }
  link [list $source $object] [list $kind $inst $inversions]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "scan_out\[$chain\] is missing or unconnected"
    continue
  }
  lassign [scan_source [$port getNet]] source object pin inversions
  if {$source in {cell lockup}} {
    set output_pin($object) $pin
    link [list $source $object] [list port scan_out\[$chain\] $inversions]
  }
}

# ------------------------------------------------------------------------------
# Chains, in stitched order
# ------------------------------------------------------------------------------

set rows {}
set lockup_rows {}
set total_cells 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set element [list port scan_in\[$chain\]]
  set order {}
  set length 0
  set inversions 0
  set branches {}
  set previous {}
  set latch {}
  while 1 {
    if {![info exists successor($element)]} {
      fault "chain $chain breaks after $length cells, at [expr {$previous eq "" ? "scan_in\[$chain\]" : [plain_name $previous]}]"
      break
    }
    lassign $successor($element) kind inst path_inversions
    set element [list $kind $inst]
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$inst ne "scan_out\[$chain\]"} { fault "chain $chain ends at $inst" }
      if {$latch ne ""} { fault "chain $chain ends on lockup [plain_name $latch]" }
      break
    }
    if {[info exists on_chain($inst)]} {
      fault "chain $chain returns to [plain_name $inst] of chain $on_chain($inst)"
      break
    }
    set on_chain($inst) $chain
    lassign [clock_of [[$inst findITerm CLK] getNet]] clock branch inverted
    if {$clock eq "unknown"} { fault "[plain_name $inst] has no clock from a port" }
    if {$inverted} { fault "[plain_name $inst] is clocked through an odd number of inverters" }
    set cell_clock($inst)  $clock
    set cell_branch($inst) $branch
    lappend order $inst

    if {$kind eq "lockup"} {
      if {$previous eq ""} {
        fault "chain $chain starts with lockup [plain_name $inst]"
      } elseif {$clock ne $cell_clock($previous) || $branch ne $cell_branch($previous)} {
        fault "lockup [plain_name $inst] is on $branch ($clock), not on the launching $cell_branch($previous) ($cell_clock($previous))"
      }
      set latch $inst
      continue
    }

    if {$previous ne ""} {
      set crossing [expr {$clock ne $cell_clock($previous) || $branch ne $cell_branch($previous)}]
      if {$crossing && $latch eq ""} {
        fault "chain $chain crosses from $cell_branch($previous) ($cell_clock($previous)) to $branch ($clock) at [plain_name $inst] without a lockup"
      }
      if {$latch ne ""} {
        lappend lockup_rows [list [plain_name $latch] $chain $length \
                                  $cell_branch($previous) $cell_clock($previous) $branch $clock]
      }
    }
    set latch {}
    incr length
    incr inversions
    incr branch_cells($branch)
    set branch_clock($branch) $clock
    if {[lindex $branches end] ne $branch} { lappend branches $branch }
    set previous $inst
  }
  set chain_order($chain) $order
  lappend rows [list $chain $length [expr {[llength $order] - $length}] [expr {$inversions % 2}] [join $branches ", "]]
  incr total_cells $length
}

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

set tap_flops 0
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile* $master]} { incr macros }
  if {![regexp $state_cells $master]} continue
  if {[regexp $tap_names [plain_name $inst]]} {
    incr tap_flops
    continue
  }
  if {![info exists on_chain($inst)]} {
    fault "[plain_name $inst] ($master) is on no chain"
  }
}

if {[llength $faults] > 0} {
  error "[llength $faults] faults in the scan chains of $final_odb; no file written"
}

# ------------------------------------------------------------------------------
# Chain description, DEF SCANCHAINS
# ------------------------------------------------------------------------------

proc ruled {prefix width text} {
  set rule "$prefix [string repeat = $width]"
  return "$rule\n$prefix $text\n$rule"
}

proc input_pin {inst} {
  expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}
}

set partial_def $chain_def.part
file mkdir [file dirname $chain_def]
set out [open $partial_def w]
puts $out [ruled # 78 "[file tail $chain_def]    Generated by scripts/scan_report.tcl from $final_odb"]
puts $out "
VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN [$block getName] ;
UNITS DISTANCE MICRONS [$block getDefUnits] ;

SCANCHAINS $chain_count ;"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $out "- chain_$chain"
  puts $out "  + PARTITION chain_$chain"
  puts $out "  + START PIN scan_in\[$chain\]"
  puts $out "  + ORDERED"
  set segment {}
  foreach inst $chain_order($chain) {
    set pins "( IN [input_pin $inst] ) ( OUT $output_pin($inst) )"
    if {[input_pin $inst] eq "D"} {
      puts $out "    [$inst getName] $pins ( BITS 0 )    # lockup latch"
      continue
    }
    if {"$cell_branch($inst) $cell_clock($inst)" ne $segment} {
      set segment "$cell_branch($inst) $cell_clock($inst)"
      puts $out "    # branch $cell_branch($inst), clock $cell_clock($inst)"
    }
    puts $out "    [$inst getName] $pins"
  }
  puts $out "  + STOP PIN scan_out\[$chain\] ;"
}
puts $out "END SCANCHAINS

END DESIGN"
close $out

# ------------------------------------------------------------------------------
# Read back
# ------------------------------------------------------------------------------

# OpenROAD's DEF reader builds the chains in the database's DFT record and
# rejects an unknown cell, pin or port, so the file is read back and its
# chains compared with the traced ones before it replaces the old file.
set dft [$block getDft]
set chains_before [llength [$dft getScanChains]]
read_def -incremental $partial_def
set chains_read [lrange [$dft getScanChains] $chains_before end]
if {[llength $chains_read] != $chain_count} {
  error "$partial_def read back with [llength $chains_read] chains, not $chain_count"
}
foreach scan_chain $chains_read {
  set chain [string range [$scan_chain getName] 6 end]
  set expected {}
  foreach inst $chain_order($chain) {
    lappend expected [list [$inst getName] [expr {[input_pin $inst] eq "D" ? 0 : 1}]]
  }
  set found {}
  foreach partition [$scan_chain getScanPartitions] {
    foreach scan_list [$partition getScanLists] {
      foreach scan_inst [$scan_list getScanInsts] {
        lappend found [list [[$scan_inst getInst] getName] [$scan_inst getBits]]
      }
    }
  }
  if {$found ne $expected} {
    error "$partial_def: chain $chain reads back with [llength $found] elements that differ from the traced chain"
  }
}
file rename -force $partial_def $chain_def

# ------------------------------------------------------------------------------
# Chain file for the shift simulation
# ------------------------------------------------------------------------------

file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# chain length lockups inversion"
foreach row $rows {
  puts $out [format "%-5d %-6d %-7d %d" {*}[lrange $row 0 3]]
}
close $out

# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

proc table {header widths body} {
  set rule {}
  foreach width $widths { lappend rule [string repeat = $width] }
  set rule [join $rule "  "]
  set text [list $rule]
  foreach line [list $header {} {*}$body] {
    if {$line eq {}} {
      lappend text $rule
      continue
    }
    set cells {}
    foreach value $line width $widths { lappend cells [format "%-*s" $width $value] }
    lappend text [string trimright [join $cells "  "]]
  }
  lappend text $rule
  join $text \n
}

set branch_text {
  lane  {lane input registers and skid buffers}
  entry {entry array, entry queue, write steer and the other core registers}
  west  {column port registers of columns 0 to 3}
  east  {column ports 4 to 7, fill, drain and RFO registers}
  bist  {MBIST controller and comparators}
  axi   {AXI slave and its reset synchronizers}
}
set branch_body {}
foreach {branch text} $branch_text {
  if {[info exists branch_cells($branch)]} {
    lappend branch_body [list $branch "``$branch_clock($branch)``" $branch_cells($branch) $text]
    unset branch_cells($branch)
  }
}
foreach branch [lsort [array names branch_cells]] {
  lappend branch_body [list $branch "``$branch_clock($branch)``" $branch_cells($branch) {}]
}

set lengths {}
foreach row $rows { lappend lengths [lindex $row 1] }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]

set chain_body {}
foreach row $rows {
  lassign $row chain length lockups parity branches
  lappend chain_body [list $chain "``scan_in\[$chain\]``" "``scan_out\[$chain\]``" $length $lockups \
                           [expr {$parity ? "odd" : "even"}] $branches]
}
set lockup_body {}
foreach row $lockup_rows {
  lassign $row name chain position from from_clock to to_clock
  lappend lockup_body [list "``$name``" $chain $position "$from (``$from_clock``)" "$to (``$to_clock``)"]
}

set doc [open $document w]
puts $doc "[ruled .. 76 "[file tail $document]    Generated by scripts/scan_report.tcl from $final_odb"]

=====================================
Koto-WCB scan chains and test modes
=====================================

1. Scan structure
=================

Every flip-flop of ``wcb`` outside the TAP is an ``SDFHx*`` scan flop,
$total_cells cells in all. They form $chain_count chains from ``scan_in\[i\]`` to
``scan_out\[i\]``, of [expr {$shortest == $longest ? $shortest : "$shortest or $longest"}] cells each. The $macros macros are not on the
chains and are tested by MBIST. ``scan_en`` selects the scan input of every
cell and opens every clock gate of the core through its test enable.
``scan_mode`` holds the reset synchronizers in bypass and opens the AXI clock
gate. The chains shift on ``scan_clk``, applied at port ``clk``. Each chain is
ordered by placement within one first-level clock branch at a time, so it
crosses a branch only where the branches meet along its path.

The scan flop has only an inverted output (QN), so every cell inverts the
shifted data. A bit applied at ``scan_in\[i\]`` appears at ``scan_out\[i\]``
after as many ``scan_clk`` cycles as the chain has cells, inverted when that
number is odd (parity odd in section 2). Lockup latches take no cycle and do
not invert.

The ordered cell list of every chain is in ``$chain_def``,
the SCANCHAINS section of a DEF 5.8 file generated from the same database.
Each chain is one ORDERED list from ``START PIN scan_in\[i\]`` to
``STOP PIN scan_out\[i\]``, with pins ``SI`` and ``QN`` of every scan flop and
``D`` and ``Q`` of every lockup latch in shift order. Lockup latches carry
``BITS 0``. A comment line names the first-level branch and the functional
clock of the cells that follow it, up to the next such line. Each chain is a
partition of its own, so no cell may be moved between chains. Buffers and
inverters on the scan paths are not listed. When the file was generated, it
was read back with OpenROAD's DEF reader and its chains were compared with the
traced ones.

2. Chains
=========

The chains are given in the following table. The branches are listed in shift
order.

[table {Chain {Scan in} {Scan out} Length Lockups Parity {Branches crossed}} \
       {5 18 19 6 7 8 40} $chain_body]

3. Clock branches
=================

The branch of each register is read from the clock tree of the database: it is
the ``clk_branch_*`` head buffer above the register's clock pin, or the AXI
clock gate, which heads the registers on ``axi_clk``. The branches are given
in the following table. In shift mode every branch is clocked by ``scan_clk``.

[table {Branch Clock Cells Registers} {6 11 6 68} $branch_body]

4. Lockup latches
=================

A lockup latch (``DLLx1_ASAP7_75t_L``, transparent while its clock is low) is
placed wherever two consecutive cells of a chain lie on different clocks or
different first-level branches. It is clocked from the launching cell's clock
net, so it holds the launched bit through the high phase of that clock. The
next cell captures it at its own rising edge with up to half a ``scan_clk``
period of skew between the branches.

The chains hold [llength $lockup_rows] lockup latches, which are given in the following table
with the number of cells ahead of each in its chain and the branches and
clocks that it separates."
if {[llength $lockup_body] > 0} {
  puts $doc "\n[table {Latch Chain {After cell} From To} {24 5 10 24 24} $lockup_body]"
}
puts $doc "
5. TAP
======

The TAP's $tap_flops flip-flops are not scanned. They take ``jtag_trst_n``
asynchronously, which is held low during scan test, so the TAP stays in
Test-Logic-Reset while the chains shift and capture. The TAP is tested through
its own IEEE 1149.1 protocol, which the Koto-WCB TAP description gives.

6. Test modes
=============

6.1 Modes
---------

Sign-off times the block in four modes, each from its own constraint file,
at the slow, typical and fast corners with extracted parasitics. The modes
are given in the following table.

========  ==================================  ==============================  ====================================
Mode      Clocks                              Held by case analysis           Use
========  ==================================  ==============================  ====================================
func      ``clk`` 1.25 ns, ``axi_clk``        ``scan_mode`` = 0,              functional operation
          2.5 ns, ``tck`` 40 ns               ``scan_en`` = 0
bist      as func                             as func, and the BIST select    at-speed MBIST at 800 MHz through
                                              (``bist_active``) = 1           both ports of every macro
shift     ``scan_clk`` 10 ns at port          ``scan_mode`` = 1               chain load and unload, and
          ``clk``, ``tck`` 40 ns                                              capture, at 100 MHz
jtag      as func                             as func                         TAP access at 25 MHz, BIST started
                                                                              and read through the TAP
========  ==================================  ==============================  ====================================

Every mode has a setup uncertainty of 40 ps, a hold uncertainty of 8 ps and a
derate of 5% on cells and wires. The macros carry 10%, since their model is a
typical view only, so figures through a macro are estimates. In shift mode the
AXI clock gate is open, so the AXI registers shift on ``scan_clk`` like the
rest. ``scan_en`` is free in shift mode, so the lockup latches, every path
from ``QN`` to ``SI``, the capture paths and ``scan_en`` itself, to every
scan flop and clock gate, are timed at 10 ns. The jtag mode sets the same constraints as func. ``tck`` is defined
in every mode, so the TAP is timed in all four. ``jtag_tms`` and ``jtag_tdi``
have half a ``tck`` period, and ``jtag_tdo`` and ``jtag_tdo_en`` are launched
at the falling edge of ``tck`` with a budget of half a period counted from
that edge. The crossings between ``tck`` and ``clk`` are bounded to one
``clk`` period and have no hold check. The scan ports have half a
``scan_clk`` period in shift mode.

6.2 Conditions during scan test
-------------------------------

The ports are held as given in the following table while the chains shift.
The scan shift simulation of the final netlist applies these values.

=================  ============  ==========================================
Port               Value         Reason
=================  ============  ==========================================
``scan_mode``      1             bypasses the reset synchronizers and opens
                                 the AXI clock gate
``scan_en``        1 in shift    selects ``SI`` and opens the core clock
                                 gates
``clk``            ``scan_clk``  100 MHz shift clock
``rst_n``          1             acts directly on the core registers in
                                 scan mode
``axi_rst_n``      1             acts directly on the AXI registers in scan
                                 mode
``clk_phase``      0             no effect, the AXI clock gate is forced
                                 open
``jtag_trst_n``    0             keeps the TAP in Test-Logic-Reset
``jtag_tck``       0             no TAP access during scan test
=================  ============  ==========================================

6.3 Not covered by sign-off
---------------------------

The following items of production test are covered neither by a sign-off
mode nor by the chains.

- There is no at-speed scan timing. No mode times a launch and capture at
  800 MHz with ``scan_mode`` = 1, nor ``scan_en`` switching at speed, so
  at-speed (transition) patterns have no sign-off behind them. Capture and
  the change of ``scan_en`` are signed off at 100 MHz in shift mode.
- Shift faster than 100 MHz is not timed.
- The TAP is on no chain. Its flip-flops are covered only by the IEEE 1149.1
  protocol on ``tck``.
- The macros are on no chain and are tested only by MBIST. No ATPG model of
  the macro is delivered, so ATPG must treat macro read data as unknown in
  capture.

Every sign-off check that has not passed is listed with its figure in
``signoff/pending``, and the run records give the results of each run."
close $doc

puts "chains      $lengths"
puts "lockups     [llength $lockup_rows]"
puts "document    $document"
puts "chain def   $chain_def"
puts "chain file  $chain_file"
