# ==============================================================================
# macro_lead.tcl    Macro clock lead set on the routed layout
# ==============================================================================

# The tree sets each macro's lead over its column port registers on
# placement estimates at the fast corner. Extraction put run 016's leads 7
# to 17 ps above the tree's figures, from 31.7 to 50.4 ps against the
# 40 +/- 8 ps wanted, so the fast step of the ECO, on extracted parasitics,
# sizes the buffer that drives each macro clock pin to bring its lead
# nearest 40 ps. Each lead is measured as the project's clock report
# measures it: the mean late arrival at the column port registers less the
# late arrival at the macro pin.

set lead_target   40.0
set lead_sizes    {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc lead_plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Registers that drive a macro's inputs, through buffers and inverters
proc lead_registers {macro} {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {wclk rclk}} continue
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        if {[$inst findITerm CLK] ne "NULL"} { dict set found [lead_plain_name $inst]/CLK 1 }
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
      set net "NULL"
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { set net [$pin getNet] }
      }
    }
  }
  return [get_pins [dict keys $found]]
}

proc lead_of {registers pin} {
  set sum 0.0
  foreach register $registers { set sum [expr {$sum + [get_property $register arrival_max_rise]}] }
  return [expr {$sum / [llength $registers] - [get_property $pin arrival_max_rise]}]
}

set lead_changes 0
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [lead_plain_name $macro]
  set registers [lead_registers $macro]
  if {![llength $registers]} { error "macro_lead.tcl: no column port registers found for $name" }
  foreach clock_pin {wclk rclk} {
    set pin [get_pins $name/$clock_pin]
    set driver [sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets -of_objects $pin] \
                  -filter "direction == output"] 0] instance]]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
      error "macro_lead.tcl: $name/$clock_pin is driven by $master, not a buffer"
    }
    set before [lead_of $registers $pin]
    set best $size
    set best_lead $before
    foreach candidate $lead_sizes {
      $driver swapMaster [[ord::get_db] findMaster ${candidate}_ASAP7_75t_$vt]
      set lead [lead_of $registers $pin]
      if {abs($lead - $lead_target) < abs($best_lead - $lead_target) - 0.5} {
        set best $candidate
        set best_lead $lead
      }
    }
    $driver swapMaster [[ord::get_db] findMaster ${best}_ASAP7_75t_$vt]
    if {$best ne $size} { incr lead_changes }
    puts [format "Macro lead %s/%s: %.1f ps with %s, %.1f ps with %s" $name $clock_pin $before $size $best_lead $best]
  }
}
puts "Macro lead: $lead_changes clock pin drivers resized"
