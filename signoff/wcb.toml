# ==============================================================================
# wcb.toml    Koto-WCB sign-off configuration
# ==============================================================================

include = "signoff/wcb.limits.toml"
patience = 3
design  = "design.json"

# The flow folder and the final stage are variables, so that a trial run
# can be judged in part: signoff run ... -D flow=flow2 -D stage=3_place.
[vars]
flow  = "flow"
stage = "6_final"

[files]
synth = "build/$flow/results/1_2_yosys.v"
odb   = "build/$flow/results/$stage.odb"
gds   = "build/$flow/results/$stage.gds"

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/wcb_macro_probe.sv", "model/fakeregfile_64x64.sv"]

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/wcb_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/wcb_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wcb_shift.sdc"]

[[mode]]
name = "jtag"
sdc  = ["constraints/wcb_jtag.sdc"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement; scan_out is rewired from its tie to the last cell of each chain"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (DLLx1, transparent low) where a chain changes clock or first-level clock branch"

# ==============================================================================
# Constant outputs and unread inputs (Koto-WCB specification)
# ==============================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), section 6"

[[allow]]
what   = "constant_output"
names  = ["rfo_id[5]"]
reason = "entry identifiers are six bits for every legal ENTRIES (24 to 48), section 1; with 24 entries the top bit is 0"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "accesses are word accesses and address bits 1:0 are ignored, section 6"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "every writable register field lies in bits 15:0, section 6"

[[allow]]
what   = "unread_input"
names  = ["elem_addr[0]", "elem_addr[1]", "elem_addr[2]", "elem_addr[48]", "elem_addr[49]", "elem_addr[50]", "elem_addr[96]", "elem_addr[97]", "elem_addr[98]", "elem_addr[144]", "elem_addr[145]", "elem_addr[146]"]
reason = "elements are 64-bit words: address bits 2:0 of each lane are not used, section 2.1"

# ==============================================================================
# Clock-domain crossings
# ==============================================================================

# The drafts came from the crossings check's own search of the netlist; each
# reason refers to the Koto-WCB specification, section 5.2, and the
# integration notes, sections 3 and 5.

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_run", "u_mbist.bist_request", "u_mbist.status_done"]
reason = "BIST start from the TAP into clk, and the BIST running and done flags into tck, each through a two-stage synchronizer wrapper (wcb_sync, wcb_tap_sync)"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.status_bit", "u_mbist.status_fail", "u_mbist.status_macro", "u_mbist.status_row"]
to     = ["u_tap.result_hold"]
reason = "BIST result fields do not change while the core's done flag is high. The TAP loads them into result_hold at the rise of its synchronized done, clears them when that falls, and shows them only once the synchronized done has been high for four tck edges in a row, so only a load made while done stayed high around it is shown"

[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
reason = "IEEE 1149.1 TAP reset, asserted and released asynchronously; the TAP flip-flops are not scanned and take it directly. It is released with jtag_tms high, so the next state of every TAP register equals its reset state and a release near a jtag_tck edge changes nothing"

# ==============================================================================
# Power and IR drop
# ==============================================================================

[power]
mode     = "func"
workload = "test=workload"
# Feed points of the bumps, generated by scripts/power_sources.tcl from the
# floorplan: bumps on a 50 um pitch per rail, each a 16 um pad on the M9 straps.
sources.VDD = [["M9", 30.556, 19.000], ["M9", 30.556, 25.000], ["M9", 30.556, 31.000], ["M9", 25.000, 19.000], ["M9", 25.000, 25.000], ["M9", 25.000, 31.000], ["M9", 19.444, 19.000], ["M9", 19.444, 25.000], ["M9", 19.444, 31.000], ["M9", 30.556, 69.000], ["M9", 30.556, 75.000], ["M9", 30.556, 81.000], ["M9", 25.000, 69.000], ["M9", 25.000, 75.000], ["M9", 25.000, 81.000], ["M9", 19.444, 69.000], ["M9", 19.444, 75.000], ["M9", 19.444, 81.000], ["M9", 30.556, 119.000], ["M9", 30.556, 125.000], ["M9", 30.556, 131.000], ["M9", 25.000, 119.000], ["M9", 25.000, 125.000], ["M9", 25.000, 131.000], ["M9", 19.444, 119.000], ["M9", 19.444, 125.000], ["M9", 19.444, 131.000], ["M9", 30.556, 169.000], ["M9", 30.556, 175.000], ["M9", 30.556, 181.000], ["M9", 25.000, 169.000], ["M9", 25.000, 175.000], ["M9", 25.000, 181.000], ["M9", 19.444, 169.000], ["M9", 19.444, 175.000], ["M9", 19.444, 181.000], ["M9", 80.560, 19.000], ["M9", 80.560, 25.000], ["M9", 80.560, 31.000], ["M9", 75.004, 19.000], ["M9", 75.004, 25.000], ["M9", 75.004, 31.000], ["M9", 69.448, 19.000], ["M9", 69.448, 25.000], ["M9", 69.448, 31.000], ["M9", 80.560, 69.000], ["M9", 80.560, 75.000], ["M9", 80.560, 81.000], ["M9", 75.004, 69.000], ["M9", 75.004, 75.000], ["M9", 75.004, 81.000], ["M9", 69.448, 69.000], ["M9", 69.448, 75.000], ["M9", 69.448, 81.000], ["M9", 80.560, 119.000], ["M9", 80.560, 125.000], ["M9", 80.560, 131.000], ["M9", 75.004, 119.000], ["M9", 75.004, 125.000], ["M9", 75.004, 131.000], ["M9", 69.448, 119.000], ["M9", 69.448, 125.000], ["M9", 69.448, 131.000], ["M9", 80.560, 169.000], ["M9", 80.560, 175.000], ["M9", 80.560, 181.000], ["M9", 75.004, 169.000], ["M9", 75.004, 175.000], ["M9", 75.004, 181.000], ["M9", 69.448, 169.000], ["M9", 69.448, 175.000], ["M9", 69.448, 181.000]]
sources.VSS = [["M9", 55.558, 44.000], ["M9", 55.558, 50.000], ["M9", 55.558, 56.000], ["M9", 50.002, 44.000], ["M9", 50.002, 50.000], ["M9", 50.002, 56.000], ["M9", 44.446, 44.000], ["M9", 44.446, 50.000], ["M9", 44.446, 56.000], ["M9", 55.558, 94.000], ["M9", 55.558, 100.000], ["M9", 55.558, 106.000], ["M9", 50.002, 94.000], ["M9", 50.002, 100.000], ["M9", 50.002, 106.000], ["M9", 44.446, 94.000], ["M9", 44.446, 100.000], ["M9", 44.446, 106.000], ["M9", 55.558, 144.000], ["M9", 55.558, 150.000], ["M9", 55.558, 156.000], ["M9", 50.002, 144.000], ["M9", 50.002, 150.000], ["M9", 50.002, 156.000], ["M9", 44.446, 144.000], ["M9", 44.446, 150.000], ["M9", 44.446, 156.000], ["M9", 105.562, 44.000], ["M9", 105.562, 50.000], ["M9", 105.562, 56.000], ["M9", 100.006, 44.000], ["M9", 100.006, 50.000], ["M9", 100.006, 56.000], ["M9", 94.450, 44.000], ["M9", 94.450, 50.000], ["M9", 94.450, 56.000], ["M9", 105.562, 94.000], ["M9", 105.562, 100.000], ["M9", 105.562, 106.000], ["M9", 100.006, 94.000], ["M9", 100.006, 100.000], ["M9", 100.006, 106.000], ["M9", 94.450, 94.000], ["M9", 94.450, 100.000], ["M9", 94.450, 106.000], ["M9", 105.562, 144.000], ["M9", 105.562, 150.000], ["M9", 105.562, 156.000], ["M9", 100.006, 144.000], ["M9", 100.006, 150.000], ["M9", 100.006, 156.000], ["M9", 94.450, 144.000], ["M9", 94.450, 150.000], ["M9", 94.450, 156.000]]
