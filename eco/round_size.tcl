# ============================================================================
# round_size.tcl : ECO round of resizes and threshold swaps
# ============================================================================

# A combined round (round_tree.tcl) has opened the database already and
# legalizes once after all of its steps
if {![info exists ::round_combined]} {
    source [file join [file dirname [info script]] round_open.tcl]
}

# ----------------------------------------------------------------------------
# Room in the rows
# ----------------------------------------------------------------------------

# A stronger drive is taken only where it fits at the cell's own origin,
# growing into the free sites on its right, so that no cell of the base
# moves and the legalizer has only the new buffers to place
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

proc fits_in_place {rows occupied inst master} {
    set box [$inst getBBox]
    set y   [$box yMin]
    set x0  [$box xMin]
    set x1  [expr {$x0 + [$master getWidth]}]
    set inside 0
    foreach span [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
        if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach other [dict get $occupied $y] {
        lassign $other left right name
        if {$name ne [$inst getName] && $left < $x1 && $right > $x0} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Resizes and threshold swaps on the failing paths
# ----------------------------------------------------------------------------

# Each pass takes the worst path to each of up to ROUND_ENDPOINTS failing
# endpoints and changes on it the ROUND_PER_PATH slowest stages that can
# change. A stage is first swapped one threshold lower while the SLVT share
# allows, since that keeps its outline and pins; an SLVT stage, or one past
# the share, gets the next stronger drive of its own flavour where it fits.
# The timer updates once a pass. A pass that takes hold at the fast corner
# below its value before the round (or below 0, if that is lower), or the
# worst setup slack down by more than 1 ps, is undone, and the passes stop
# there, at the time box, or when a pass gains less than 0.5 ps of worst
# slack and 2% of the total negative slack.
set changed [dict create]
set last_wns [sta::worst_slack -max -corner slow]
set last_tns [sta::total_negative_slack -max -corner slow]
for {set pass 1} {$pass <= $::env(ROUND_PASSES)} {incr pass} {
    if {[clock seconds] - $round_start > 60 * $::env(ROUND_MINUTES)} {
        puts "Round $round: time box of $::env(ROUND_MINUTES) minutes reached before pass $pass"
        break
    }
    set ends [failing_paths $::env(ROUND_ENDPOINTS) $margin]
    if {$ends eq {}} {
        break
    }

    set chosen [dict create]
    foreach end $ends {
        set stages [lsort -real -decreasing -index 2 [path_stages $end $protected]]
        set taken 0
        foreach stage $stages {
            lassign $stage name cell delay
            if {$taken >= $::env(ROUND_PER_PATH)} {
                break
            }
            if {[dict exists $chosen $name]} {
                incr taken
                continue
            }
            set twin [faster_twin $cell]
            if {$twin ne "" && (![string match *_SL $twin] || $slvt < $slvt_cap)} {
                dict set chosen $name [list $cell $twin]
                if {[string match *_SL $twin]} {
                    incr slvt
                }
            } elseif {[set stronger [stronger_size $drives $cell]] ne ""
                && [fits_in_place $rows $occupied [$block findInst $name] [$db findMaster $stronger]]} {
                dict set chosen $name [list $cell $stronger]
                set inst [$block findInst $name]
                set y    [[$inst getBBox] yMin]
                dict set occupied $y [concat [dict get $occupied $y] [list [list [[$inst getBBox] xMin] \
                    [expr {[[$inst getBBox] xMin] + [[$db findMaster $stronger] getWidth]}] $name]]]
            } else {
                continue
            }
            incr taken
        }
    }
    set room [expr {$budget - [dict size $changed]}]
    set applied {}
    dict for {name cells} $chosen {
        if {[llength $applied] / 3 >= $room && ![dict exists $changed $name]} {
            continue
        }
        lassign $cells old new
        replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
        lappend applied $name $old $new
    }
    round_report [format "%d pass %d, %d endpoints, %d changes" $round $pass [llength $ends] [expr {[llength $applied] / 3}]]
    if {$applied eq {}} {
        break
    }

    if {[sta::worst_slack -min -corner fast] < $hold_floor || [sta::worst_slack -max -corner slow] < $last_wns - 1.0} {
        foreach {name old new} $applied {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
        }
        lassign [slvt_count $block] slvt cells
        round_report "$round pass $pass undone"
        break
    }
    foreach {name old new} $applied {
        dict set changed $name $new
    }

    set wns [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    if {$wns - $last_wns < 0.5 && $tns - $last_tns < 0.02 * abs($last_tns)} {
        puts [format "Round %d: pass %d gained %.2f ps and %.1f ns, the passes stop" \
            $round $pass [expr {$wns - $last_wns}] [expr {($tns - $last_tns) / 1000.0}]]
        break
    }
    set last_wns $wns
    set last_tns $tns
    if {[dict size $changed] >= $budget} {
        puts "Round $round: the budget of $budget instances is spent"
        break
    }
}

if {![info exists ::round_combined]} {
    source [file join [file dirname [info script]] round_place.tcl]
}
