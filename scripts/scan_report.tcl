# ==============================================================================
# scan_report.tcl    Scan chain, lockup and TAP description
# ==============================================================================

set stitched_odb  $::env(SCAN_ODB)
set document      [expr {[info exists ::env(SCAN_DOC)] ? $::env(SCAN_DOC) : "doc/scan.rst"}]
set chain_file    [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "build/dft/scan_chains.txt"}]
set specification [expr {[info exists ::env(SCAN_SPEC)] ? $::env(SCAN_SPEC) : "doc/specification.rst"}]
set chain_count   16
set tap_names     {^u_tap[./]}

read_db $stitched_odb
set block [ord::get_db_block]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc property {object key} {
  set found [odb::dbStringProperty_find $object $key]
  if {$found eq "NULL"} { return {} }
  $found getValue
}

# ------------------------------------------------------------------------------
# Scan paths, traced back from each scan input through repeaters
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

proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} { return [list port [plain_name $object] $inversions] }
    if {$kind ne "cell"} break
    set master [[$object getMaster] getName]
    if {[string match SDF* $master]} { return [list cell $object $inversions] }
    if {[string match DLL* $master]} { return [list lockup $object $inversions] }
    if {![is_repeater $object]} break
    if {[string match INV* $master]} { incr inversions }
    foreach iterm [$object getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return {none {} 0}
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lassign [source_of [[$inst findITerm SI] getNet]] kind object inversions
    if {$kind in {port cell lockup}} { set successor([list $kind $object]) [list cell $inst $inversions] }
  } elseif {[string match DLL* $master]} {
    lassign [source_of [[$inst findITerm D] getNet]] kind object inversions
    if {$kind eq "cell"} { set successor([list $kind $object]) [list lockup $inst $inversions] }
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [source_of [[$block findBTerm scan_out\[$chain\]] getNet]] kind object inversions
  if {$kind in {cell lockup}} { set successor([list $kind $object]) [list port scan_out\[$chain\] $inversions] }
}

# ------------------------------------------------------------------------------
# Chain figures
# ------------------------------------------------------------------------------

set rows {}
set lockup_rows {}
set total_cells 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set element [list port scan_in\[$chain\]]
  set length 0
  set inversions 0
  set lockups 0
  set branches {}
  set previous {}
  while 1 {
    if {![info exists successor($element)]} { error "chain $chain breaks after $length cells" }
    lassign $successor($element) kind inst path_inversions
    set element [list $kind $inst]
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$inst ne "scan_out\[$chain\]"} { error "chain $chain ends at $inst" }
      break
    }
    if {$kind eq "lockup"} {
      incr lockups
      lassign [property $inst scan_lockup] tagged_chain from to from_clock to_clock
      lappend lockup_rows [list [plain_name $inst] $chain $length $from $to $from_clock $to_clock [plain_name $previous]]
      continue
    }
    if {$length > 100000} { error "chain $chain does not end" }
    incr length
    incr inversions
    set branch [lindex [property $inst scan_chain] 2]
    if {$branch eq ""} { set branch untagged }
    incr branch_cells($branch)
    if {[lindex $branches end] ne $branch} { lappend branches $branch }
    set previous $inst
  }
  lappend rows [list $chain $length $lockups [expr {$inversions % 2}] [join $branches ", "]]
  incr total_cells $length
}

set tap_flops 0
foreach inst [$block getInsts] {
  if {[regexp $tap_names [plain_name $inst]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    incr tap_flops
  }
}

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
# TAP table from the specification
# ------------------------------------------------------------------------------

set spec [open $specification]
set in_section 0
set rules 0
set tap_table {}
while {[gets $spec line] >= 0} {
  if {[regexp {^[0-9]+\. } $line]} { set in_section [regexp {^8\. TAP} $line] }
  if {!$in_section || $rules >= 3} continue
  if {[regexp {^=+( +=+)+$} $line]} { incr rules }
  if {$rules > 0} { lappend tap_table $line }
}
close $spec
if {$rules < 3} { error "no instruction table in section 8 of $specification" }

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
  entry {entry array, entry queue, write steer and the other core registers on clk}
  west  {column port registers of columns 0 to 3}
  east  {column ports 4 to 7, fill, drain and RFO registers}
  bist  {MBIST controller and comparators}
  axi   {AXI slave and its reset synchronizers on axi_clk}
}
set branch_body {}
foreach {branch text} $branch_text {
  if {[info exists branch_cells($branch)]} {
    lappend branch_body [list $branch $branch_cells($branch) $text]
    unset branch_cells($branch)
  }
}
foreach branch [lsort [array names branch_cells]] {
  lappend branch_body [list $branch $branch_cells($branch) {}]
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
  lassign $row name chain position from to from_clock to_clock launch
  lappend lockup_body [list "``$name``" $chain $position "$from ($from_clock)" "$to ($to_clock)"]
}

set doc [open $document w]
puts $doc ".. ============================================================================
.. scan.rst    Generated by scripts/scan_report.tcl, do not edit
.. ============================================================================

=========================
Koto-WCB scan chains
=========================

1. Scan structure
=================

Every flip-flop of ``wcb`` except the TAP's is an ``SDFHx*`` scan flop,
$total_cells cells in all. They form $chain_count chains from ``scan_in\[i\]`` to
``scan_out\[i\]``, of [expr {$shortest == $longest ? $shortest : "$shortest or $longest"}] cells each.
``scan_en`` selects the scan input of every cell and opens every clock gate
through its test enable. ``scan_mode`` holds the reset synchronizers in bypass
and opens the AXI clock gate. The chains shift on ``scan_clk`` (port ``clk``,
10 ns). Each chain is ordered by placement within one first-level clock branch
at a time, so it crosses a branch only where the branches meet along its path.

The scan flop has only an inverted output (QN), so every cell inverts the shifted
data. A bit applied at ``scan_in\[i\]`` appears at ``scan_out\[i\]`` after as many
``scan_clk`` cycles as the chain has cells, inverted when that number is odd
(parity odd in the table below). Lockup latches take no cycle and do not invert.

2. Chains
=========

The chains are given in the following table. The branches are listed in shift
order.

[table {Chain {Scan in} {Scan out} Length Lockups Parity {Branches crossed}} \
       {5 18 19 6 7 8 40} $chain_body]

3. Clock branches
=================

The chains follow the first-level branches of the clock tree, which are given in
the following table. The clock tree must keep every register on its branch.

[table {Branch Cells Registers} {6 6 72} $branch_body]

4. Lockup latches
=================

A lockup latch (``DLLx1_ASAP7_75t_L``, transparent while its clock is low) sits
wherever two consecutive cells of a chain lie on different clocks or different
first-level branches. It is clocked by the launching cell's clock, so it holds
the launched bit through the high phase of that clock. The next cell captures
it at its own rising edge with up to half a ``scan_clk`` period of skew between
the branches.

The chains hold [llength $lockup_rows] lockup latches, which are given in the following table
with the number of cells ahead of each in its chain."
if {[llength $lockup_body] > 0} {
  puts $doc "\n[table {Latch Chain {After cell} From To} {24 5 10 24 24} $lockup_body]"
}
puts $doc "
5. TAP
======

The TAP's $tap_flops flip-flops are not scanned. They take ``jtag_trst_n``
asynchronously and hold the test-access state while the chains shift, so they are
tested through the IEEE 1149.1 protocol on ``jtag_tck``, ``jtag_tms``,
``jtag_tdi`` and ``jtag_tdo``. The instruction register is 4 bits long and resets
to IDCODE. The instructions and their data registers are given in the following
table.

[join $tap_table \n]

Any other instruction code selects BYPASS. ``jtag_tdo`` changes on the falling
edge of ``jtag_tck``, and ``jtag_tdo_en`` is high in Shift-DR and Shift-IR."
close $doc

puts "chains      $lengths"
puts "lockups     [llength $lockup_rows]"
puts "document    $document"
puts "chain file  $chain_file"
