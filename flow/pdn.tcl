# ==============================================================================
# pdn.tcl    Koto-WCB power grid from M1 to M9
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.192 -pitch 10.80 -offset 1.000
add_pdn_stripe -grid core_grid -layer M8 -width 1.600 -spacing 0.800 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core_grid -layer M9 -width 1.600 -spacing 0.800 -pitch 10.80 -offset 2.000

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Pitched cuts keep V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macro supply pins are horizontal M4 bars across the whole macro, so
# close M5 straps over each macro pick them up and meet the core M6 straps.
define_pdn_grid -name macro_grid -macro -cells $macro_master -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid macro_grid -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.540

add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen
