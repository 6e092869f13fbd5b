# ==============================================================================
# port_nets.tcl    Port nets kept from the hold repair
# ==============================================================================

# The resizer buffers the first net of a failing path that it may change,
# for every load of that net that fails. A port's own net has one load, its
# input buffer, so every register behind the port was delayed together: in
# run 014 five BUFx2 on elem_be[8] (134 ps at SS) stood ahead of a
# setup-critical lane leader that had no hold need of its own. With the
# port nets kept from it, the resizer buffers the input buffer's net for
# the failing loads alone.
proc keep_port_nets {keep} {
  set block [ord::get_db_block]
  set count 0
  foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "port_nets.tcl: no net on input port [get_full_name $port]"
    }
    [$bterm getNet] setDoNotTouch $keep
    incr count
  }
  return $count
}
