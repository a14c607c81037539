# ============================================================================
# views.tcl : one hand-off view of the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set step   $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)

# Only this corner's Liberty is loaded. With several corners in one session
# the fast model gets the slow clock-to-output, which hides hold misses at
# the top. VIEWS_LIBRARY_CORNER plants that fault for the read-back.
source flow/views_corners.tcl
if {[info exists ::env(VIEWS_LIBRARY_CORNER)] && $::env(VIEWS_LIBRARY_CORNER) ne ""} {
    set library_corner $::env(VIEWS_LIBRARY_CORNER)
} else {
    set library_corner $corner
}
foreach library [corner_libraries $library_corner] {
    read_liberty $library
}
log_cmd read_db $::env(VIEWS_DB)

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$step eq "lef"} {
    log_cmd write_abstract_lef -bloat_occupied_layers $output
    exit
}

if {$step eq "netlist"} {
    log_cmd write_verilog -remove_cells [find_physical_only_masters] $output
    exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform's extraction rules hold one process corner, so every corner
# gets the same wire RC. A database before detailed routing has no wires to
# extract and takes the global-route estimate instead.
if {$step eq "spef"} {
    switch $::env(VIEWS_PARASITICS) {
        extract {
            define_process_corner -ext_model_index 0 X
            log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
            log_cmd write_spef $output
        }
        estimate {
            source $::env(LAYER_PARASITICS_FILE)
            log_cmd estimate_parasitics -global_routing -spef_file $output
        }
        default {
            error "VIEWS_PARASITICS must be extract or estimate"
        }
    }
    exit
}

log_cmd read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC measures its port budgets on the built tree, and its macro
# derates follow the corner
set ::clock_tree_built 1
set ::env(FLOW_ROLE) $corner

# The timing model is written without the SDC's driving cells, because
# write_timing_model adds the clock port's driver to every arc
if {$step eq "lib"} {
    proc set_driving_cell {args} {}
}

foreach sdc $::env(VIEWS_SDC) {
    log_cmd read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model and mode constraints
# ----------------------------------------------------------------------------

switch $step {
    lib {
        log_cmd write_timing_model -library_name denmark_rtr_$::env(VIEWS_REVISION)_$corner -cell_name denmark_rtr $output
    }
    sdc {
        log_cmd write_sdc -no_timestamp $output
    }
    default {
        error "VIEWS_STEP must be lef, netlist, spef, lib or sdc"
    }
}
