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

# trim_chains (clock_chains.tcl): up to ROUND_TRIM_PASSES passes, aiming
# ROUND_SPREAD_MARGIN below the specification's spread (5% of the period),
# launch-side hold down to ROUND_TRIM_HOLD_FLOOR before hold repair, and
# 20 ps of setup kept by a trim for the spread alone, which the rerouted,
# extracted wires may take
set trimmed_total [trim_chains $block "Round $round" $::env(ROUND_TRIM_PASSES) \
    [expr {0.05 * $::env(CORE_PERIOD) - $::env(ROUND_SPREAD_MARGIN)}] $::env(ROUND_TRIM_HOLD_FLOOR) 20.0 0]
foreach name [dict keys $::trim_rerouted] {
    lappend ::round_rerouted $name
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
