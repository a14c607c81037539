# ============================================================================
# clock_chains.tcl : the tree stage's delay-buffer chains and their branches
# ============================================================================

# The tree stage (flow/cts.tcl) balances each branch of core_clk with a
# chain of delay buffers named clock_delay_*. A chain's last buffer drives
# the branch: a clock gate, a register or a further buffer. These
# procedures find the chains and the registers below each, and give the
# figures that a change of a chain's length would move.

proc chain_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc chain_input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return "NULL"
}

proc chain_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "NULL" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return "NULL"
}

# Each chain as its buffers from the first to the last. A chain ends at a
# buffer whose output net reaches no other delay buffer; it is walked back
# while the driver is a delay buffer.
proc clock_chains {block} {
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match clock_delay_* [$inst getName]]} continue
        set onward 0
        foreach iterm [[chain_output_net $inst] getITerms] {
            if {[$iterm isInputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} { set onward 1 }
        }
        if {$onward} continue
        set chain [list $inst]
        while {1} {
            set up [chain_driver [chain_input_iterm [lindex $chain 0]]]
            if {$up eq "NULL" || ![string match clock_delay_* [$up getName]]} break
            set chain [linsert $chain 0 $up]
        }
        lappend chains $chain
    }
    return $chains
}

# Registers below a net, through buffers, inverters and clock gates, and
# the delay buffers passed on the way (in BELOW_NAME, if given)
proc chain_registers {net {below_name ""}} {
    if {$below_name ne ""} { upvar $below_name below }
    set below {}
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
                if {[string match clock_delay_* [$inst getName]]} { lappend below [$inst getName] }
                set out [chain_output_net $inst]
                if {$out ne "NULL"} { lappend pending $out }
            } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
                lappend found $inst
            }
        }
    }
    return $found
}

# Timer instances of the registers by name; the database escapes a name's
# brackets and the timer does not
proc chain_timer_registers {} {
    set registers [dict create]
    foreach cell [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*" *] {
        dict set registers [get_full_name $cell] $cell
    }
    return $registers
}

# Earliest and latest clock arrival at slow over the flops of a clock,
# as the project's clock tree check counts them (macros and gates left out)
proc flop_arrival_range {clock timer_registers} {
    set earliest 1e9
    set latest 0.0
    dict for {name cell} $timer_registers {
        set pin [get_pins -of_objects $cell -filter "name == CLK"]
        if {![llength $pin] || [get_property [lindex [get_property $pin clocks] 0] name] ne $clock} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    list $earliest $latest
}

proc chain_worst {pins property} {
    set value 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF" && $slack < $value} { set value $slack }
    }
    return $value
}

# Figures of one chain's branch, as a dict: length, registers, delay of
# one buffer at the slow corner (ps, the chain's arrival gain over its
# length), mean, latest and earliest clock arrival of its registers at
# slow, and the
# worst setup (slack_max) and hold (slack_min) slack of the paths that its
# registers launch (Q) and capture (D, SI, SE), and the delay buffers
# below it (below). A pin's slack is that of the
# worst path through it, so paths that start and end in the branch count on
# both sides.
proc chain_figures {chain timer_registers} {
    set head [lindex $chain 0]
    set tail [lindex $chain end]
    set registers [chain_registers [chain_output_net $tail] below]
    set clk {}
    set q {}
    set d {}
    set missing 0
    foreach reg $registers {
        set name [string map {\\ {}} [$reg getName]]
        if {![dict exists $timer_registers $name]} { incr missing; continue }
        foreach pin [get_pins -of_objects [dict get $timer_registers $name]] {
            switch -- [get_property $pin lib_pin_name] {
                CLK { lappend clk $pin }
                Q - QN { lappend q $pin }
                D - SI - SE { lappend d $pin }
            }
        }
    }
    set sum 0.0
    set latest 0.0
    set earliest 1e9
    foreach pin $clk {
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    set in  [get_property [get_pins [$head getName]/A] arrival_max_rise]
    set out [get_property [get_pins [$tail getName]/Y] arrival_max_rise]
    set loads [lmap iterm [[chain_output_net $tail] getITerms] {
        if {![$iterm isInputSignal]} continue
        string map {\\ {}} [[$iterm getInst] getName]
    }]
    dict create head [$head getName] tail [$tail getName] length [llength $chain] \
        registers [llength $registers] missing $missing \
        step [expr {($out - $in) / [llength $chain]}] \
        mean [expr {$sum / max(1, [llength $clk])}] latest $latest earliest $earliest \
        setup_q [chain_worst $q slack_max] setup_d [chain_worst $d slack_max] \
        hold_q [chain_worst $q slack_min] hold_d [chain_worst $d slack_min] \
        first_load [lindex $loads 0] below $below
}
