# ==============================================================================
# synth_keep.tcl    Nets kept by name through synthesis
# ==============================================================================

# The BIST select is kept as a named net, so that the bist mode can hold it by
# case analysis with the register's true polarity.
setattr -set keep 1 w:bist_active */w:bist_active
