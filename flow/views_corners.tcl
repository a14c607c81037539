# ============================================================================
# views_corners.tcl : Liberty lists of the view corners
# ============================================================================

# The flow names only the slow and fast lists. The typical corner takes the
# platform's TT libraries, and the macros' single view serves every corner.
proc corner_libraries {corner} {
    switch $corner {
        slow    { return $::env(SLOW_LIB_FILES) }
        typical { return [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
        fast    { return $::env(FAST_LIB_FILES) }
        default { error "corner $corner is not slow, typical or fast" }
    }
}
