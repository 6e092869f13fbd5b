# ==============================================================================
# wcb.toml    Koto-WCB sign-off configuration
# ==============================================================================

include = "signoff/wcb.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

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
