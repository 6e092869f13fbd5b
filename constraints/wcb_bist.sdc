# ==============================================================================
# wcb_bist.sdc    Koto-WCB at-speed memory BIST mode constraints
# ==============================================================================

set mode bist
source constraints/wcb_common.tcl
