# ==============================================================================
# wcb_jtag.sdc    Koto-WCB JTAG mode constraints
# ==============================================================================

set mode jtag
source constraints/wcb_common.tcl
