# ============================================================================
# round_tree.tcl : ECO round of clock-chain trims, then resizes, buffers,
#                  slew and hold repair, legalized once
# ============================================================================

# The tree stage's branch balance (flow/cts.tcl) puts a chain of delay
# buffers (clock_delay_*) ahead of each branch. On the extracted routed
# database some branches arrive late: their registers launch failing setup
# paths and widen the clock's spread at the slow corner. This round takes
# delay buffers off the end of such chains, moving the branch's loads to
# the net of an earlier buffer of the same chain, where that gains setup on
# the branch and the paths into it keep what they lose, and where the
# branch's latest register lies above the spread that the specification
# allows (5% of the period) over the earliest. Then the size and buffer
# passes of round_size.tcl and round_buffer.tcl, repair_design for slew
# and capacitance, and repair_timing for hold run on the same session, and
# round_place.tcl legalizes all of it once.

source [file join [file dirname [info script]] round_open.tcl]
source [file join [file dirname [info script]] clock_chains.tcl]
set ::round_combined 1
set ::round_rerouted {}

proc tree_report {label} {
    round_report $label
    puts [format "Round %s: hold %.1f ps at slow" $label [sta::worst_slack -min -corner slow]]
}

# ----------------------------------------------------------------------------
# Chain trims
# ----------------------------------------------------------------------------

# Figures in ps. A branch's gain at k buffers off is the worse of its
# launch side (Q, setup slack up by k buffer delays) and capture side (D,
# SI and SE, down by as much); pin slacks hold the branch's internal paths
# on both sides, so the estimate is cautious. k is the best gain's, then
# grows towards the spread's top while the gain stays within 1 ps of the
# best (or above 20 ps, if that is lower), and stops where the
# launch side's hold slack at any corner would fall below
# ROUND_TRIM_HOLD_FLOOR; hold repair at the end of the round restores it.
# Chains nest (a leaf gate's own chain below a unit gate's), so a pass
# trims no chain below another that it trims, and the next pass judges
# the inner chains on the timer's new figures. A pass stands if setup at
# slow is no worse by more than 1 ps and hold at every corner stays above
# ROUND_TRIM_HOLD_FLOOR (or its value before, if lower); otherwise its
# loads go back and the passes stop.
set period     $::env(CORE_PERIOD)
set spread_top [expr {0.05 * $period - $::env(ROUND_SPREAD_MARGIN)}]
set trim_floor $::env(ROUND_TRIM_HOLD_FLOOR)
# A trim for the spread alone leaves at least this much setup slack (ps)
# on the estimate, which the rerouted, extracted wires may take
set trim_margin 20.0

proc branch_gain {figures k} {
    set step [dict get $figures step]
    expr {min([dict get $figures setup_q] + $k * $step, [dict get $figures setup_d] - $k * $step)}
}

proc worst_hold {} {
    expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}
}

set timer_registers [chain_timer_registers]
set hold_pass_floor [expr {min([worst_hold], $trim_floor)}]
set trimmed_total 0
for {set pass 1} {$pass <= $::env(ROUND_TRIM_PASSES)} {incr pass} {
    set setup_before [sta::worst_slack -max -corner slow]
    lassign [flop_arrival_range core_clk $timer_registers] earliest latest
    set top [expr {$earliest + $spread_top}]
    puts [format "Round %d trim pass %d: core_clk flops arrive from %.1f to %.1f ps at slow (late derate), trims aim below %.1f ps" \
        $round $pass $earliest $latest $top]

    set candidates {}
    foreach chain [clock_chains $block] {
        set f [chain_figures $chain $timer_registers]
        set length [dict get $f length]
        set step   [dict get $f step]
        if {[dict get $f registers] == 0 || $step <= 0} continue
        set best 0
        for {set k 1} {$k <= $length} {incr k} {
            if {[branch_gain $f $k] >= [branch_gain $f $best]} { set best $k }
        }
        set k $best
        set wanted [expr {max(0, int(ceil(([dict get $f latest] - $top) / $step)))}]
        set floor [expr {min([branch_gain $f $best] - 1.0, $trim_margin)}]
        while {$k < min($wanted, $length) && [branch_gain $f [expr {$k + 1}]] >= $floor} {
            incr k
        }
        # No trim takes a branch's earliest register below the clock's
        # earliest flop, which would widen the spread at its other end
        set k [expr {min($k, max(0, int(floor(([dict get $f earliest] - $earliest) / $step))))}]
        if {[dict get $f hold_q] < 1e8} {
            set k [expr {min($k, max(0, int(floor(([dict get $f hold_q] - $trim_floor) / $step))))}]
        }
        if {$k > 0} {
            lappend candidates [list $chain $k $f]
        }
    }

    # Outer chains first; a chain below one that this pass trims waits
    set blocked [dict create]
    set moves {}
    foreach candidate [lsort -decreasing -command {apply {{a b} {
            expr {[dict get [lindex $a 2] registers] - [dict get [lindex $b 2] registers]}}}} $candidates] {
        lassign $candidate chain k f
        if {[dict exists $blocked [dict get $f tail]]} continue
        foreach name [dict get $f below] { dict set blocked $name 1 }
        set length [llength $chain]
        set keep [expr {$length - $k}]
        set target [expr {$keep > 0 ? [chain_output_net [lindex $chain [expr {$keep - 1}]]] : [[chain_input_iterm [lindex $chain 0]] getNet]}]
        set source [chain_output_net [lindex $chain end]]
        set loads [lmap iterm [$source getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $target
        }
        lappend moves [list $chain $k $target $source $loads]
        puts [format "Round %d trim pass %d: %s..%s, %d of %d buffers off, %d registers, mean %.1f latest %.1f ps, setup Q %.1f D %.1f, hold Q %.1f ps, step %.1f ps" \
            $round $pass [dict get $f head] [dict get $f tail] $k $length [dict get $f registers] [dict get $f mean] \
            [dict get $f latest] [dict get $f setup_q] [dict get $f setup_d] [dict get $f hold_q] [dict get $f step]]
    }
    if {![llength $moves]} {
        puts "Round $round trim pass $pass: no chain to trim"
        break
    }
    tree_report "$round trim pass $pass, [llength $moves] chains"

    if {[sta::worst_slack -max -corner slow] < $setup_before - 1.0 || [worst_hold] < $hold_pass_floor} {
        foreach move $moves {
            lassign $move chain k target source loads
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $source
            }
        }
        tree_report "$round trim pass $pass undone"
        break
    }
    foreach move $moves {
        lassign $move chain k target source loads
        lappend ::round_rerouted [$target getName]
        foreach inst [lrange $chain end-[expr {$k - 1}] end] {
            set net [chain_output_net $inst]
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            incr trimmed_total
        }
    }
}
puts "Round $round: $trimmed_total delay buffers trimmed"

# The size and buffer passes keep hold at fast above the round's floor,
# which the trims may have lowered until hold repair
set hold_floor [expr {min($hold_floor, [sta::worst_slack -min -corner fast] - 0.05)}]

# ----------------------------------------------------------------------------
# Resizes, buffers, slew and hold
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] round_size.tcl]
source [file join [file dirname [info script]] round_buffer.tcl]

# Slew and capacitance on the extracted wires, with the margin (percent)
# that the flow's own repair leaves
log_cmd repair_design -slew_margin $::env(ROUND_SLEW_MARGIN) -cap_margin $::env(ROUND_SLEW_MARGIN)
tree_report "$round repair_design"

log_cmd repair_timing -hold -hold_margin $::env(ROUND_REPAIR_HOLD_MARGIN) -max_buffer_percent 1
tree_report "$round repair_timing -hold"

unset ::round_combined
source [file join [file dirname [info script]] round_place.tcl]
