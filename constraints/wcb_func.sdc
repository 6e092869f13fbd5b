# ==============================================================================
# wcb_func.sdc    Koto-WCB functional mode constraints
# ==============================================================================

set mode func
source constraints/wcb_common.tcl
