# ==============================================================================
# scan_swap.tcl    Swap plain flops for scan flops
# ==============================================================================

# OpenROAD's scan_replace crashes on ASAP7, so every DFFHQN outside the TAP is
# replaced by the SDFH of the same drive here. Both have only QN. Until the
# chains are stitched, SE is tied low and SI loops back from QN.

set block  [ord::get_db_block]
set db     [ord::get_db]

set tie_master  [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_net     [odb::dbNet_create $block scan_enable_tie]
set tie_inst    [odb::dbInst_create $block $tie_master scan_enable_tie_cell]
[$tie_inst findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[string match u_tap.* $name]} {
    continue
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $tie_net
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  } else {
    [$scan_inst findITerm SI] connect $tie_net
  }
  incr swapped
}

set left_plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match u_tap.* [$inst getName]]} {
    incr left_plain
  }
}
if {$left_plain} {
  error "scan swap: $left_plain flops outside the TAP have no scan twin"
}
puts "scan swap: $swapped flops replaced by SDFH"
