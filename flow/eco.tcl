# ============================================================================
# eco.tcl : setup repair on the routed database by threshold-voltage swaps
# ============================================================================

# Reads the detailed-routed database ECO_INPUT, extracts its wires and
# swaps cells on failing setup paths for faster threshold-voltage variants
# of the same cell. Such a variant has the same outline and the same pin
# shapes, so the routing stays as it is; the script checks that for every
# swap and stops on any other change. The changes, one line per instance,
# go to the reports folder as eco_changes.txt, and the database to
# ECO_OUTPUT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Launch and capture clocks take the SDC's early and late derates, as at
# sign-off
sta::set_analysis_type_cmd on_chip_variation

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Extraction of the routed wires. The technology LEF leaves the cuts
# without resistance; these are the platform's via values (its setRC.tcl,
# in ohms). In this OpenROAD extract_parasitics does not annotate the
# timer, so the SPEF is written and read back for each corner.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_input.spef
log_cmd write_spef $spef
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
}

proc eco_report {label} {
    set setup [sta::worst_slack -max -corner slow]
    set hold  [sta::worst_slack -min -corner fast]
    set tns   [sta::total_negative_slack -max -corner slow]
    set count [sta::endpoint_violation_count max]
    puts [format "ECO %s: setup %.1f ps at slow, %d endpoints failing, TNS %.1f ns; hold %.1f ps at fast" \
        $label $setup $count [expr {$tns / 1000.0}] $hold]
}

# Every instance's cell before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

eco_report before

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------

# The same cell one threshold lower (RVT to LVT to SLVT), or nothing
proc faster_twin {cell} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> base vt]} {
        return "$base[dict get {R L L SL} $vt]"
    }
    return ""
}

# The cells of the worst failing paths are swapped in rounds. A round takes
# the worst path to each of up to ECO_ENDPOINTS failing endpoints and swaps
# on each the ECO_PER_PATH cells with the largest delay that have a faster
# twin, then the timer updates once. Flops, latches and clock gates are
# left alone, and a data path holds none of the tree's buffers, so the tree
# keeps its balance.
# SLVT is given only while the specification's share allows.
# Standard cells with a function: macros, fill and taps are not counted
proc logic_cell {master} {
    expr {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[logic_cell $master]} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set slvt_cap [expr {int($cells * $::env(ECO_MAX_SLVT) / 100.0)}]

# replace_cell on a routed database stops in the global router's callback
# unless an incremental global route is open
remove_fillers
global_route -start_incremental

# Times are in the libraries' unit, ps
set margin $::env(ECO_SETUP_MARGIN)

# A faster cell also shortens hold paths. A round that takes the fast
# corner's worst hold slack below its value before the ECO (or below 0, if
# that is lower) is undone, and the rounds stop there.
set hold_floor [expr {min([sta::worst_slack -min -corner fast], 0.0) - 0.05}]
# The rounds also stop when one gains less than 0.5 ps of worst slack and
# less than 2% of the total negative slack: the paths left then have no
# swap that helps them (on R5's database rounds 6 to 10 moved the worst
# slack by under 5 ps together)
set last_wns [sta::worst_slack -max -corner slow]
set last_tns [sta::total_negative_slack -max -corner slow]
for {set round 1} {$round <= $::env(ECO_PASSES)} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count $::env(ECO_ENDPOINTS) \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {$ends eq {}} {
        break
    }
    set chosen [dict create]
    foreach end $ends {
        set candidates {}
        set previous ""
        foreach point [get_property $end points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
                set inst [$pin instance]
                set cell [get_property $inst ref_name]
                if {![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $cell] && [faster_twin $cell] ne ""} {
                    lappend candidates [list [get_full_name $inst] [expr {$arrival - $previous}] $cell]
                }
            }
            set previous $arrival
        }
        foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$::env(ECO_PER_PATH) - 1}]] {
            dict set chosen [lindex $candidate 0] [lindex $candidate 2]
        }
    }
    set swapped {}
    dict for {name cell} $chosen {
        set twin [faster_twin $cell]
        if {[string match *_SL $twin]} {
            if {$slvt >= $slvt_cap} {
                continue
            }
            incr slvt
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
        lappend swapped $name $cell
    }
    eco_report [format "round %d, %d endpoints, %d swaps" $round [llength $ends] [expr {[llength $swapped] / 2}]]
    if {$swapped eq {}} {
        break
    }
    if {[sta::worst_slack -min -corner fast] < $hold_floor} {
        foreach {name cell} $swapped {
            if {[string match *_SL [get_property [get_cells $name] ref_name]]} {
                incr slvt -1
            }
            replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
        }
        eco_report "round $round undone for hold"
        break
    }
    set wns [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    if {$wns - $last_wns < 0.5 && $tns - $last_tns < 0.02 * abs($last_tns)} {
        puts [format "ECO: round %d gained %.2f ps and %.1f ns, the rounds stop" \
            $round [expr {$wns - $last_wns}] [expr {($tns - $last_tns) / 1000.0}]]
        break
    }
    set last_wns $wns
    set last_tns $tns
}

global_route -end_incremental

# ----------------------------------------------------------------------------
# Checks of the change
# ----------------------------------------------------------------------------

# The pin shapes of a cell, layer and box, by pin name
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [lsort $boxes]]
    }
    return [lsort -index 0 $shapes]
}

set db      [ord::get_db]
set same    [dict create]
set changes [open $::env(REPORTS_DIR)/eco_changes.txt w]
set count   0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        utl::error FLW 950 "the repair added $name"
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} {
        continue
    }
    if {![dict exists $same "$old $new"]} {
        set a [$db findMaster $old]
        set b [$db findMaster $new]
        dict set same "$old $new" [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight] \
            && [pin_shapes $a] eq [pin_shapes $b]}]
    }
    if {![dict get $same "$old $new"]} {
        utl::error FLW 951 "$name went from $old to $new, whose outline or pins differ"
    }
    puts $changes "$name $old $new"
    incr count
}
close $changes
if {[llength [$block getInsts]] != [dict size $before]} {
    utl::error FLW 952 "the repair removed instances"
}

set share [expr {100.0 * $count / [dict size $before]}]
puts [format "ECO: %d of %d instances swapped (%.2f%%), none moved or resized" $count [dict size $before] $share]

# The SLVT share of standard cells, which the specification bounds
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "ECO: SLVT %d of %d cells (%.2f%%)" $slvt $cells $slvt_share]
if {$slvt_share > $::env(ECO_MAX_SLVT)} {
    utl::error FLW 953 [format "the swaps raise the SLVT share to %.2f%%, above %s%%" $slvt_share $::env(ECO_MAX_SLVT)]
}

# The worst setup paths at the slow corner and hold paths at the fast one
# after the ECO, for the run record
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $::env(REPORTS_DIR)/eco_hold.rpt

# ----------------------------------------------------------------------------
# Output database
# ----------------------------------------------------------------------------

# global_route -end_incremental drops the detailed wires of every net on a
# swapped cell, so the database timed above is not written. The swaps go
# instead into a fresh copy of the input, which has no router callbacks,
# and no signal net may lose its wires there.
proc unwired_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

set output_db    [odb::dbDatabase_create]
odb::read_db $output_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set output_block [[$output_db getChip] getBlock]
set unwired      [unwired_nets $output_block]
foreach inst [$block getInsts] {
    set new [[$inst getMaster] getName]
    if {[dict get $before [$inst getName]] ne $new} {
        [$output_block findInst [$inst getName]] swapMaster [$output_db findMaster $new]
    }
}
set lost [expr {[unwired_nets $output_block] - $unwired}]
if {$lost != 0} {
    utl::error FLW 954 "$lost signal nets lost their wires in the swaps"
}
puts "ECO: $count swaps applied to $::env(ECO_INPUT), no net lost its wires"
odb::write_db $output_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
