# ==============================================================================
# macro_lead.tcl    Macro clock lead set on the routed layout
# ==============================================================================

# The tree sets each macro's lead over its column port registers on
# placement estimates at the fast corner. Extraction put run 016's leads 7
# to 17 ps above the tree's figures, from 31.7 to 50.4 ps against the
# 40 +/- 8 ps wanted, so the ECO, on extracted parasitics, sizes the buffer
# that drives each macro clock pin to bring its lead nearest 40 ps. Each
# lead is measured as the project's clock report measures it: the mean late
# arrival at the column port registers less the late arrival at the macro
# pin.
#
# Run 018's step chose among all sizes by the fast corner alone and sized 15
# drivers down to BUFx4f to BUFx6f, whose slew at the slow corner reached
# 90.5 ps against the 60 ps limit. A size is now allowed only where its slew
# meets the limit at SS, TT and FF on the extracted load:
#
#   lead_mode slew     (the ECO's lead step, one session at SS and one at TT)
#                      writes a table of the slew of every candidate size at
#                      that corner to lead_table;
#   lead_mode choose   (the ECO's fast step, at FF) reads the tables named in
#                      lead_tables, measures the fast corner's slew itself,
#                      and sizes each driver, among the sizes that all three
#                      corners allow, to the lead nearest 40 ps.
#
# A slew is the largest at the driver's input, its output and the macro pin.
# Where no allowed size brings the lead within the band and the macro pin
# is too early, a chain of up to three delay buffers goes ahead of the
# driver, which keeps an allowed size; where the pin is too late even with
# the largest allowed size, the step fails, since no delay ahead makes a pin
# earlier.

if {![info exists lead_target]} { set lead_target 40.0 }
set lead_band       8.0
# The clock report's limit is 60 ps; 3 ps are kept for the changes after
# this step (hold buffers and legalization beside the driver).
set lead_slew_limit 57.0
set lead_sizes      {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set lead_delays     {BUFx2 BUFx3 BUFx4}
# Release 1.2's tree left two macro pins over 60 ps ahead on extraction,
# beyond one delay buffer's reach (about 15 ps at FF).
set lead_chain_max  3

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

# The buffer that drives a macro clock pin, with its size and threshold
proc lead_driver {name clock_pin} {
  set pin [get_pins $name/$clock_pin]
  set driver [sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets -of_objects $pin] \
                -filter "direction == output"] 0] instance]]
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
    error "macro_lead.tcl: $name/$clock_pin is driven by $master, not a buffer"
  }
  return [list $driver $size $vt]
}

# The largest slew on the driver's input and output nets
proc lead_slew {driver} {
  set worst 0.0
  foreach terminal {A Y} {
    foreach iterm [[[$driver findITerm $terminal] getNet] getITerms] {
      set pin [get_pins -quiet [lead_plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# A delay buffer of the given master between the driver and its input net,
# at the driver's place; legalization puts it beside the driver.
proc lead_insert_delay {driver master} {
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  set feed [$input getNet]
  # The database's own name, escapes kept (see escape_names in eco.tcl)
  set name [$driver getName]_lead_delay
  set delay [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $delay setLocation {*}[$driver getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $feed
  $input disconnect
  $input connect $net
  [$delay findITerm Y] connect $net
  return $delay
}

proc lead_remove_delay {driver delay} {
  set input [$driver findITerm A]
  set net [$input getNet]
  set feed [[$delay findITerm A] getNet]
  $input disconnect
  [$delay findITerm A] disconnect
  [$delay findITerm Y] disconnect
  $input connect $feed
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}

# A chain of count delay buffers ahead of the driver, the first next to it;
# each is named after the cell that it feeds (..._lead_delay_lead_delay).
proc lead_insert_chain {driver master count} {
  set chain {}
  set tail $driver
  for {set i 0} {$i < $count} {incr i} {
    set tail [lead_insert_delay $tail $master]
    lappend chain $tail
  }
  return $chain
}

proc lead_remove_chain {driver chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    lead_remove_delay [expr {$i == 0 ? $driver : [lindex $chain [expr {$i - 1}]]}] [lindex $chain $i]
  }
}

proc lead_macros {} {
  set macros {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] isBlock]} { lappend macros $macro }
  }
  if {![llength $macros]} { error "macro_lead.tcl: no macros found" }
  return $macros
}

proc lead_master {size vt} {
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "macro_lead.tcl: no master ${size}_ASAP7_75t_$vt" }
  return $master
}

# ==============================================================================
# Slew tables (slow and typical corners)
# ==============================================================================

if {$lead_mode eq "slew"} {
  set out [open $lead_table w]
  puts $out "# macro clock driver slews, ps, largest on the driver's input and output nets"
  foreach macro [lead_macros] {
    set name [lead_plain_name $macro]
    foreach clock_pin {wclk rclk} {
      lassign [lead_driver $name $clock_pin] driver size vt
      set line [format "Macro slew %s/%s:" $name $clock_pin]
      foreach candidate $lead_sizes {
        $driver swapMaster [lead_master $candidate $vt]
        set slew [lead_slew $driver]
        puts $out [list $name/$clock_pin $candidate [format %.1f $slew]]
        append line [format " %s %.1f" $candidate $slew]
      }
      $driver swapMaster [lead_master $size $vt]
      puts $line
    }
  }
  close $out
  return
}

if {$lead_mode ne "choose"} { error "macro_lead.tcl: lead_mode is $lead_mode, not slew or choose" }

# ==============================================================================
# Choice (fast corner)
# ==============================================================================

# Slews of the other corners: table name -> pin -> size -> slew
set lead_table_slews [dict create]
foreach table $lead_tables {
  if {![file exists $table]} { error "macro_lead.tcl: no slew table $table" }
  set in [open $table]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      error "macro_lead.tcl: unparsed line in $table: $line"
    }
    dict set lead_table_slews $table [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
  close $in
}

# Whether each table allows the size, with the slews for the log
proc lead_allowed {pin size fast_slew} {
  set allowed [expr {$fast_slew <= $::lead_slew_limit}]
  set slews [list [format "FF %.1f" $fast_slew]]
  foreach table $::lead_tables {
    if {![dict exists $::lead_table_slews $table $pin $size]} {
      error "macro_lead.tcl: $table has no slew for $pin with $size"
    }
    set slew [dict get $::lead_table_slews $table $pin $size]
    lappend slews "[file rootname [file tail $table]] $slew"
    if {$slew > $::lead_slew_limit} { set allowed 0 }
  }
  return [list $allowed [join $slews ", "]]
}

set lead_changes 0
set lead_delays_added 0
foreach macro [lead_macros] {
  set name [lead_plain_name $macro]
  set registers [lead_registers $macro]
  if {![llength $registers]} { error "macro_lead.tcl: no column port registers found for $name" }
  foreach clock_pin {wclk rclk} {
    set pin [get_pins $name/$clock_pin]
    lassign [lead_driver $name $clock_pin] driver size vt
    set before [lead_of $registers $pin]

    # Sizes that every corner allows, each with its lead
    set choices {}
    foreach candidate $lead_sizes {
      $driver swapMaster [lead_master $candidate $vt]
      lassign [lead_allowed $name/$clock_pin $candidate [lead_slew $driver]] allowed slews
      set lead [lead_of $registers $pin]
      puts [format "  %s/%s with %-7s lead %5.1f ps, slew %s%s" $name $clock_pin $candidate $lead $slews \
              [expr {$allowed ? "" : ", not allowed"}]]
      if {$allowed} { lappend choices [list $candidate $lead] }
    }
    if {![llength $choices]} {
      error "macro_lead.tcl: no size of the driver of $name/$clock_pin meets $lead_slew_limit ps at every corner"
    }
    set best ""
    foreach choice $choices {
      if {$best eq "" || abs([lindex $choice 1] - $lead_target) < abs([lindex $best 1] - $lead_target) - 0.5} {
        set best $choice
      }
    }
    lassign $best best_size best_lead
    $driver swapMaster [lead_master $best_size $vt]
    set delay_text ""

    # A pin too early takes a chain of delay buffers of one size ahead of
    # its driver: the fewest buffers (one to lead_chain_max) that bring the
    # lead within the band, with the allowed size whose lead is then nearest
    # the target. The chain leaves the load of the driver's output as the
    # tables measured it.
    if {$best_lead > $lead_target + $lead_band} {
      set best_delay ""
      for {set count 1} {$count <= $lead_chain_max && \
             ($best_delay eq "" || abs([lindex $best_delay 3] - $lead_target) > $lead_band)} {incr count} {
        foreach delay_size $lead_delays {
          set chain [lead_insert_chain $driver [lead_master $delay_size $vt] $count]
          foreach choice $choices {
            set candidate [lindex $choice 0]
            $driver swapMaster [lead_master $candidate $vt]
            set fast_slew [lead_slew $driver]
            foreach delay $chain { set fast_slew [expr {max($fast_slew, [lead_slew $delay])}] }
            set lead [lead_of $registers $pin]
            puts [format "  %s/%s with %d x %s ahead of %-7s lead %5.1f ps, FF slew %.1f" \
                    $name $clock_pin $count $delay_size $candidate $lead $fast_slew]
            if {$fast_slew <= $lead_slew_limit && \
                ($best_delay eq "" || abs($lead - $lead_target) < abs([lindex $best_delay 3] - $lead_target) - 0.5)} {
              set best_delay [list $count $delay_size $candidate $lead]
            }
          }
          lead_remove_chain $driver $chain
          $driver swapMaster [lead_master $best_size $vt]
        }
      }
      if {$best_delay eq "" || abs([lindex $best_delay 3] - $lead_target) > $lead_band} {
        error [format "macro_lead.tcl: no chain of up to %d delay buffers ahead of %s/%s brings its lead within %.0f +/- %.0f ps" \
                 $lead_chain_max $name $clock_pin $lead_target $lead_band]
      }
      lassign $best_delay count delay_size best_size best_lead
      lead_insert_chain $driver [lead_master $delay_size $vt] $count
      $driver swapMaster [lead_master $best_size $vt]
      set delay_text ", $count x $delay_size ahead"
      incr lead_delays_added $count
    } elseif {$best_lead < $lead_target - $lead_band} {
      error [format "macro_lead.tcl: %s/%s leads by %.1f ps with its largest allowed size; no delay ahead makes it earlier" \
               $name $clock_pin $best_lead]
    }
    if {$best_size ne $size} { incr lead_changes }
    puts [format "Macro lead %s/%s: %.1f ps with %s, %.1f ps with %s%s" \
            $name $clock_pin $before $size $best_lead $best_size $delay_text]
  }
}
puts "Macro lead: $lead_changes clock pin drivers resized, $lead_delays_added delay buffers ahead"
