# ============================================================================
# rc.tcl : layer parasitics for every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the power
# grid analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The platform estimates clock wires at 51 ohm/um, as on low layers. They are
# routed from M4 up, and M5's 19 ohm/um is nearer.
set_wire_rc -clock -layer M5
