# ============================================================================
# place.tcl : settings after global placement
# ============================================================================

# Port buffers and the timing-driven repairs add cells whose supply pins the
# floorplan's global connection never saw
global_connect
