# ==============================================================================
# audit_arrivals.tcl    The arrivals that the timer keeps at one register input
# ==============================================================================

# Sign-off's timing audit searches from every input port with propagated
# clocks and on-chip variation. With clock reconvergence pessimism removal,
# OpenSTA keeps at a pin one late arrival for each launching register's
# clock path, and drops one only when it is earlier than the latest by more
# than that path's largest credit: the late less the early arrival of its
# own launching clock pin. This measurement, in one session of a mode at a
# corner on a layout, lists the rising late arrivals kept at the pin, how
# far each lies below the latest, and the late less early clock arrival at
# its launching register, and counts those that lie within their own credit.
#
#   ARR_ODB ARR_SPEF   layout and its extraction
#   ARR_MODE ARR_CORNER  mode (constraints/wcb_MODE.sdc) and corner (SS, TT, FF)
#   ARR_PIN            the register input, e.g. u_lane_input.lane_leader[14]$_DFFE_PP_/D
#   ARR_OUT            folder for the mended liberty and the table
#
# Run: openroad -no_init -exit -threads 1 scripts/audit_arrivals.tcl

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner  $::env(ARR_CORNER)
set out_dir $::env(ARR_OUT)
file mkdir $out_dir

source flow/liberty.tcl
foreach vt {LVT SLVT} {
  read_liberty_mended $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib $out_dir/liberty_$corner
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ARR_ODB)
read_spef $::env(ARR_SPEF)
set ::clock_tree_built 1
read_sdc constraints/wcb_$::env(ARR_MODE).sdc
puts "CRPR enabled: [sta::crpr_enabled], mode [sta::crpr_mode]"

sta::find_timing_paths -path_delay max -group_path_count 1
puts "Tags [sta::tag_count], tag groups [sta::tag_group_count], paths [sta::path_count]"

# Late and early arrivals of the rising clock at a register clock pin
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock prop)*" [$path tag]]} continue
    set arrival [$path arrival]
    if {$best eq "" || ($side eq "max" ? $arrival > $best : $arrival < $best)} { set best $arrival }
  }
  $paths finish
  return $best
}

set pin [get_pins $::env(ARR_PIN)]
set vertex [lindex [$pin vertices] 0]
set rows {}
set paths [$vertex path_iterator rise max]
while {[$paths has_next]} {
  set path [$paths next]
  lappend rows [list [$path arrival] [$path tag]]
}
$paths finish
if {![llength $rows]} { error "audit_arrivals.tcl: no late rising arrival at $::env(ARR_PIN)" }

# Each arrival with its launching clock pin (the tag's CRPR pin; an input
# port's arrival has none) and that pin's late less early clock arrival.
set launches [dict create]
set entries {}
foreach row $rows {
  lassign $row arrival tag
  set launch ""
  set spread ""
  if {[regexp {crpr_pin (\S+)} $tag -> crpr] && $crpr ne "null"} {
    set launch [string map {\\ ""} $crpr]
    if {![dict exists $launches $launch]} {
      set launch_pin [get_pins $launch]
      dict set launches $launch [expr {([clock_arrival $launch_pin max] - [clock_arrival $launch_pin min]) * 1e12}]
    }
    set spread [dict get $launches $launch]
  }
  lappend entries [list [expr {$arrival * 1e12}] $spread $launch $tag]
}
set launched [lsearch -all -inline -not -index 1 $entries ""]
set ported [expr {[llength $entries] - [llength $launched]}]
if {![llength $launched]} { error "audit_arrivals.tcl: no arrival at $::env(ARR_PIN) has a launching register" }

# The latest arrival launched by a register, and its own credit
set latest [lindex [lsort -real -decreasing -index 0 $launched] 0]
lassign $latest latest_arrival latest_credit latest_launch
set table [open $out_dir/arrivals_$::env(ARR_MODE)_$corner.txt w]
puts $table "# arrival_ps below_latest_ps launch_late_less_early_ps launch_clock_pin tag"
set deepest 0.0
set within_latest 0
set within_own 0
foreach entry [lsort -real -decreasing -index 0 $entries] {
  lassign $entry arrival spread launch tag
  set below [expr {$latest_arrival - $arrival}]
  if {$spread ne ""} {
    set deepest [expr {max($deepest, $below)}]
    if {$below <= $latest_credit + 0.01} { incr within_latest }
    if {$below <= $spread + 0.01} { incr within_own }
  }
  puts $table [format "%9.2f %8.2f %8s %s %s" $arrival $below [expr {$spread eq "" ? "-" : [format %.2f $spread]}] \
                 [expr {$launch eq "" ? "-" : $launch}] $tag]
}
close $table
set spreads [lmap entry $launched { lindex $entry 1 }]
puts [format "Arrivals at %s: %d rising late arrivals kept, %d launched by %d registers, %d from input ports" \
        $::env(ARR_PIN) [llength $entries] [llength $launched] [dict size $launches] $ported]
puts [format "Latest launched by a register: %.1f ps from %s, whose clock arrives %.1f ps late less early" \
        $latest_arrival $latest_launch $latest_credit]
puts [format "Spread of the register-launched arrivals below it: %.1f ps; within its late less early: %d of %d; within their own: %d of %d" \
        $deepest $within_latest [llength $launched] $within_own [llength $launched]]
puts [format "Launch clock late less early over the launching registers: %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$spreads] [tcl::mathfunc::max {*}$spreads]]
foreach entry [lsearch -all -inline -index 1 $entries ""] {
  puts [format "Input port arrival: %.1f ps, %+.1f ps from the latest launched by a register" [lindex $entry 0] [expr {[lindex $entry 0] - $latest_arrival}]]
}
