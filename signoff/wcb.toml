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
