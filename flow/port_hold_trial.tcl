# ============================================================================
# port_hold_trial.tcl : port hold chains placed again on a tree database
# ============================================================================

# usage: openroad -threads 4 -exit flow/port_hold_trial.tcl, with TRIAL_DB and
# TRIAL_SDC naming a tree database and its SDC. The port chains and the
# hold buffers of repair_timing are taken out, and the tree stage's port
# batch (flow/scan_hold.tcl) and hold repair run again.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
define_corners slow fast
foreach file [glob $platform/lib/NLDM/*SS*.lib*] { read_liberty -corner slow $file }
foreach file [glob $platform/lib/NLDM/*FF*.lib*] { read_liberty -corner fast $file }
foreach file [glob $platform/lib/NLDM/fakeram*.lib] {
    catch {read_liberty -corner slow $file}
    catch {read_liberty -corner fast $file}
}
read_db $::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
source flow/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc report_slacks {label} {
    sta::set_crpr_enabled 0
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    sta::set_crpr_enabled 1
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "Trial: %s, setup %.1f ps, hold %.1f ps" $label $setup $hold]
}
report_slacks "tree database"

# ----------------------------------------------------------------------------
# Port chains and hold buffers out
# ----------------------------------------------------------------------------

# A chain that ends on a scan input belongs to the scan batch and stays
proc chain_end {inst} {
    while {1} {
        set loads {}
        foreach term [[[$inst findITerm Y] getNet] getITerms] {
            if {![$term isOutputSignal]} {
                lappend loads $term
            }
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set next [[lindex $loads 0] getInst]
        if {![string match scan_hold_* [$next getName]]} {
            return [lindex $loads 0]
        }
        set inst $next
    }
}

set removed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        lappend removed $inst
    } elseif {[string match scan_hold_* $name]} {
        set end [chain_end $inst]
        if {$end ne "" && [[$end getMTerm] getName] ne "SI"} {
            lappend removed $inst
        }
    }
}
foreach inst $removed {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach term [$output getITerms] {
        if {![$term isOutputSignal]} {
            lappend loads $term
        }
    }
    odb::dbInst_destroy $inst
    foreach term $loads {
        $term connect $input
    }
    odb::dbNet_destroy $output
}
estimate_parasitics -placement
report_slacks "[llength $removed] port chain cells and hold buffers removed"

# ----------------------------------------------------------------------------
# Port batch and hold repair
# ----------------------------------------------------------------------------

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* AO221x1_ASAP7_75t_* AO33x2_ASAP7_75t_*}]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
source flow/scan_hold.tcl

puts "Trial: [delay_port_inputs 14] register inputs behind ports delayed"
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 14 -allow_setup_violations
detailed_placement
estimate_parasitics -placement
report_slacks "port batch and hold repair"

sta::set_crpr_enabled 0
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "Trial: %.1f ps %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
