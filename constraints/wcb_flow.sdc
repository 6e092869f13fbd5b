# ==============================================================================
# wcb_flow.sdc    Koto-WCB constraints of the implementation flow
# ==============================================================================

# The functional constraints with scan_en left free. Placement, clock tree,
# routing and the ECO repair against this file; sign-off judges the four
# modes of their own files.
set mode flow
source constraints/wcb_common.tcl
