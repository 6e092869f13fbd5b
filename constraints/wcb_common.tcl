# ==============================================================================
# wcb_common.tcl    Koto-WCB constraints shared by all modes
# ==============================================================================

if {![info exists mode] || $mode ni {func bist shift jtag flow}} {
  error "wcb_common.tcl: set mode to func, bist, shift, jtag or flow before sourcing"
}

proc require {objects what} {
  if {![llength $objects]} { error "wcb constraints: $what matches nothing" }
  return $objects
}

# ==============================================================================
# Clocks
# ==============================================================================

set clk_period   1250
set tck_period   40000
set scan_period  10000

if {$mode eq "shift"} {
  create_clock -name scan_clk -period $scan_period [get_ports clk]
  set core_clock   scan_clk
  set axi_clock    scan_clk
  set core_period  $scan_period
} else {
  create_clock -name clk -period $clk_period [get_ports clk]

  # The AXI clock gate passes every second rising edge of clk, as clk_phase
  # selects, so axi_clk is clk divided by two with a 625 ps high phase.
  set axi_gate [require [get_cells -filter "ref_name =~ ICG*" u_clock_reset*] "AXI clock gate"]
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]

  set core_clock   clk
  set axi_clock    axi_clk
  set core_period  $clk_period
}

create_clock -name tck -period $tck_period [get_ports jtag_tck]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode settings
# ==============================================================================

if {$mode eq "shift"} {
  # Scan test: test mode held high. scan_en is left free, so that its budget
  # of half the scan period is timed to every scan flop and clock gate, and
  # capture cycles are timed against scan_clk as well as shift.
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "flow"} {
  # Placement, clock tree and routing: scan_en is left free, so that design
  # repair buffers its net to every scan flop and hold repair sees the shift
  # paths, which the functional clocks time more tightly than scan_clk.
  set_case_analysis 0 [get_ports scan_mode]
  # scan_en changes only between shift and capture, which are a scan_clk
  # period apart, so it is bounded by half that period, like the scan
  # ports' budget in shift mode, and not by the core period.
  set_max_delay [expr {$scan_period / 2}] -from [require [get_ports scan_en] "scan_en port"]
} else {
  # Functional, BIST and JTAG: test mode and shift enable held low
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "bist"} {
  set bist_select [require [get_pins -of_objects [get_nets -quiet {bist_active u_mbist.bist_active}] \
    -filter "direction == output"] "BIST select net"]
  # BIST owns every column port: the select, kept as a named net through
  # synthesis, holds the BIST source on all eight write-port multiplexers.
  set_case_analysis 1 $bist_select
}

# ==============================================================================
# Drive, load and derates
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro has a typical view only, so its delays carry a 10% derate.
set macro_cells [require [get_lib_cells */fakeregfile_64x64] "macro library cell"]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ==============================================================================
# Port budgets
# ==============================================================================

source /opt/signoff/sdc.tcl

proc set_port_budget {outside budget patterns} {
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  require [concat $inputs $outputs] "port pattern $patterns"
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

set core_outside  [at_mean_arrival $core_clock]
set axi_outside   [at_mean_arrival $axi_clock]
set tck_outside   [at_mean_arrival tck]

set core_half     [expr {$core_period / 2}]
set tck_half      [expr {$tck_period / 2}]

# west edge
set_port_budget $core_outside 500 elem_*

# east edge
set_port_budget $core_outside 560 drain_*
set_port_budget $core_outside 680 {rfo_* fill_*}

# north edge
set_port_budget $axi_outside  1250 axi_*
set_port_budget $core_outside $core_half {rst_n clk_phase}
set_port_budget $core_outside $core_half scan_*
set_port_budget $tck_outside  $tck_half {jtag_tms jtag_tdi}

if {$mode eq "flow"} {
  # Shift mode times the AXI inputs against scan_clk, whose mean arrival
  # counts every register, while the AXI registers sit behind the AXI clock
  # gate and were clocked 66 ps after that mean at SS in run 016. Their D
  # pins keep the library's unconditional hold check with scan_en held high,
  # so the flow's hold repair takes that requirement from clk's mean too.
  set_input_delay {*}$core_outside -min 0 -add_delay \
    [require [get_ports -filter "direction == input" axi_*] "AXI inputs"]
}

# TDO changes on the falling edge of tck and must be valid at the next rising
# edge, where the next device samples it, so its budget counts from the fall.
set tdo_ports [require [get_ports {jtag_tdo jtag_tdo_en}] "TDO ports"]
set_output_delay {*}$tck_outside -clock_fall -max $tck_half $tdo_ports
set_output_delay {*}$tck_outside -clock_fall -min 0 $tdo_ports

# ==============================================================================
# TAP crossings
# ==============================================================================

# TRST is asynchronous to tck, so its input delay is zero and the bound below
# replaces a budget. Its release reaches every TAP flop within half a tck
# period and has no hold requirement.
set_input_delay {*}$tck_outside 0 [get_ports jtag_trst_n]
set_max_delay $tck_half -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# BIST_CTRL.RUN enters a two-stage synchronizer on the core clock. The path
# is bounded to one core period so the synchronizer keeps its settling time.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks tck] -to [get_clocks $core_clock]

# BIST done enters a synchronizer on tck, and the status fields are loaded
# into a tck register only at the rise of the synchronized done. Both are
# bounded to one core period so the fields settle well before done is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks tck]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks tck]
