# ============================================================================
# cts.tcl : port budgets from the built tree, then timing repair
# ============================================================================

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built. The SDC is read again here, and the
# repair that SKIP_CTS_REPAIR_TIMING held back runs after it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
