# ==============================================================================
# views.tcl    Koto-WCB hand-off views from the final database
# ==============================================================================

set step  $::env(VIEW_STEP)
set views $::env(VIEWS_DIR)
set final $::env(FINAL_ODB)

# ==============================================================================
# abstract: LEF and netlists
# ==============================================================================

if {$step eq "abstract"} {
  read_db $final

  # Every layer that holds a shape is obstructed over the whole block, so
  # the chip router sees no gap between wires that it could route into.
  write_abstract_lef -bloat_occupied_layers $views/wcb.lef

  write_verilog $views/wcb_physical.v

  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_only $views/wcb.v
  exit
}

# ==============================================================================
# corner: parasitics and timing model, one corner a session
# ==============================================================================

# With several corners loaded, every timing model would get the slow
# corner's clock-to-output, which hides hold at the next level.
if {$step eq "corner"} {
  set corner $::env(VIEW_CORNER)
  foreach file $::env(VIEW_LIB_FILES) { read_liberty $file }
  read_db $final

  # The kit's technology LEF gives its cut layers no resistance. These are
  # the kit's via resistances (setRC.tcl) in ohms, as in the timing ECO.
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }

  # The extraction rules hold one corner, so every corner gets the same
  # wire parasitics.
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/wcb_$corner.spef

  read_spef $views/wcb_$corner.spef
  set ::clock_tree_built 1

  # write_timing_model adds the driving cell of the clock port to every arc
  # of the model, and the input pins' slew is already a table axis, so the
  # constraints are read here without their input drive.
  rename ::set_driving_cell ::set_driving_cell_unused
  proc ::set_driving_cell {args} {}
  read_sdc constraints/wcb_func.sdc

  # write_timing_model forms checks only against clocks defined on ports.
  # The AXI clock is generated at the clock-gate output, so it is removed and
  # clk reaches the AXI registers through the open gate. The AXI pins then
  # have their checks and delays on clk, whose every second rising edge,
  # selected by clk_phase, is an AXI clock edge.
  delete_generated_clock [get_clocks axi_clk]

  set model $views/wcb_$corner.lib
  write_timing_model -library_name wcb_$corner -cell_name wcb $model

  # The model leaves out the derates of the constraints, and the macro's
  # figures come from its typical view at every corner.
  set note "Estimate: fakeregfile_64x64 paths use the macro's typical-only view\
    at every corner. No OCV or macro derate is applied. AXI pins are timed on clk."
  set in [open $model]
  set text [read $in]
  close $in
  if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
    error "views.tcl: no comment attribute in $model"
  }
  set out [open $model w]
  puts -nonewline $out $text
  close $out
  exit
}

# ==============================================================================
# mode: constraints of one mode, written flat
# ==============================================================================

# The constraint files are Tcl that finds its objects by query and takes
# each port budget's reference pin from the propagated clock tree, so each
# mode is read on the final layout and written out as plain SDC.
if {$step eq "mode"} {
  set mode $::env(VIEW_MODE)
  foreach file $::env(VIEW_LIB_FILES) { read_liberty $file }
  read_db $final
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/wcb_$mode.sdc
  write_sdc -no_timestamp $views/wcb_$mode.sdc
  exit
}

error "views.tcl: unknown VIEW_STEP $step"
