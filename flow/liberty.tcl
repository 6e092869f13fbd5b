# ==============================================================================
# liberty.tcl    Koto-WCB Liberty reading with the clock gate mended
# ==============================================================================

# The kit's clock gates give the falling arc from CLK to GCLK the condition
# ENA + !ENA * SE, and wherever that condition holds the timer drops the
# gate's unconditional arc. A gate held open by SE in shift mode then passes
# no rising edge, and every register below it is timed as unclocked. A copy
# without that condition is read instead, the same mend that sign-off makes.
proc read_liberty_mended {file folder} {
  if {[string match *.gz $file]} {
    read_liberty $file
    return
  }
  set in [open $file]
  set text [read $in]
  close $in
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    read_liberty $file
    return
  }
  file mkdir $folder
  set copy $folder/[file tail $file]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  read_liberty $copy
}
