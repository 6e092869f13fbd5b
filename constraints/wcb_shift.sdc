# ==============================================================================
# wcb_shift.sdc    Koto-WCB scan shift mode constraints
# ==============================================================================

set mode shift
source constraints/wcb_common.tcl
