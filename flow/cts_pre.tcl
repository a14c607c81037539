# ============================================================================
# cts_pre.tcl : macro clocks parked, gates sized, units recorded
# ============================================================================

source [file join [file dirname [info script]] clock_units.tcl]
source [file join [file dirname [info script]] cell_padding.tcl]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unit gates
# ----------------------------------------------------------------------------

# The gate above every gate and register before the tree, which flow/cts.tcl
# compares with the tree's result
set ::clock_units_before [clock_units $block]

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# The tree builder would give the macros or their clock gates a tree of
# their own, balanced apart from the registers. The clock input of each
# macro gate, or the macro pin where no gate stands between, is parked on
# an undriven net here and tapped from the register tree once it exists
# (cts.tcl).
set parked [odb::dbNet_create $block macro_clock_parked]

# A macro gate drives its macro pin with no tree buffer between. As the
# wrapper's ICGx1 it took 133 to 193 ps to the pin at the slow corner, so
# it is sized up.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        set net [$iterm getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
        }
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            $driver swapMaster $gate_master
            set iterm [$driver findITerm CLK]
            set net [$iterm getNet]
        }
        if {$net eq "NULL" || [$net getName] ne "core_clk"} {
            utl::error FLW 920 "[$inst getName]/[[$iterm getMTerm] getName] has no clock gate on core_clk"
        }
        $iterm disconnect
        $iterm connect $parked
        incr count
    }
}
puts "Clock: $count macro clock inputs parked"

# ----------------------------------------------------------------------------
# Clock gate drive
# ----------------------------------------------------------------------------

# The register and unit gates come from the RTL as ICGx1 (RVT), which took
# 37 to 42 ps from clock to gated clock in run R9 on each of the two gate
# levels. ICGx4 (LVT) has the same clock and enable pin capacitance. The
# macro gates keep their ICGx4 (RVT) from above.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
        incr sized
    }
}
puts "Clock: $sized clock gates sized to [$gate_master getName]"

# ----------------------------------------------------------------------------
# Register gate copies
# ----------------------------------------------------------------------------

# In run R9 a register lay 284 ps below its unit gate: the unit gate, the
# tree builder's tree and delay buffers below it (135 ps), the register gate
# and its own tree (70 ps). Every enable path of a gate loses the depth below
# the gate, and the builder gives even a net of ten flops two BUFx24 levels.
# The flops of each register gate below a unit gate are therefore split
# into clusters of at most 24 within 35 um, the gate is moved to the centre
# of the first and a copy of it, on the same clock, enable and scan enable
# nets, is placed at the centre of each other one. Every such gate then
# drives its cluster directly, and flow/cts.tcl takes out the buffers that
# the tree builder puts below it. A copy shares the enable net of its
# original, so every register keeps its own gate and unit gate.
#
# The unit gates are not copied. Trial 2 of run C6 gave each a copy for
# every six register gates, 404 in all, and their enable nets, spread over
# the unit, took up to 470 ps from the OR5x1 that drives one of them. The
# register gates on the root branch keep the builder's tree: driven
# directly, they sat 130 ps above the unit subtrees' registers in trial 3,
# and the chains of up to sixteen buffers that made up for it left the
# fast corner 42 ps wide, since a chain speeds up more from the slow to the
# fast corner than a tree does.

# Each cluster's gate is sized so that it takes 39 to 50 ps into its flops
# at the slow corner (the library's tables at 40 ps of slew, with 0.25 fF of
# wire a flop), where ICGx4 took 31 to 52 ps. The spread would otherwise
# stay in the unit subtrees, whose smallest chain step is 20 ps.
set ::gate_sizes {3 ICGx1_ASAP7_75t_L 9 ICGx2_ASAP7_75t_L 14 ICGx3_ASAP7_75t_L 24 ICGx5_ASAP7_75t_L}
proc size_gate {gate} {
    set count 0
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        incr count [$term isInputSignal]
    }
    foreach {most master} $::gate_sizes {
        if {$count <= $most} {
            $gate swapMaster [[ord::get_db] findMaster $master]
            return
        }
    }
}

# Returns the number of copies
proc split_gate {gate diameter most} {
    set block [ord::get_db_block]
    set output [[$gate findITerm GCLK] getNet]
    set entries {}
    foreach term [$output getITerms] {
        if {[$term isInputSignal]} {
            lappend entries [list $term {*}[iterm_location $term]]
        }
    }
    if {![llength $entries]} {
        return 0
    }
    set clusters [register_clusters $entries $diameter $most]
    set base [string map {/ _ . _ \\ {} [ _ ] _} [$gate getName]]
    foreach cluster [lrange $clusters 1 end] {
        set index 1
        while {[$block findInst ${base}_copy_$index] ne "NULL" || [$block findNet ${base}_copy_${index}_net] ne "NULL"} {
            incr index
        }
        set copy [odb::dbInst_create $block [$gate getMaster] ${base}_copy_$index]
        place_at_centre $copy $cluster
        foreach term [$gate getITerms] {
            set pin [[$term getMTerm] getName]
            if {$pin ne "GCLK" && [$term isInputSignal] && [$term getNet] ne "NULL"} {
                [$copy findITerm $pin] connect [$term getNet]
            }
        }
        set net [odb::dbNet_create $block ${base}_copy_${index}_net]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach entry $cluster {
            set term [lindex $entry 0]
            $term disconnect
            $term connect $net
        }
        size_gate $copy
        lappend ::direct_gates [$copy getName]
    }
    place_at_centre $gate [lindex $clusters 0]
    size_gate $gate
    lappend ::direct_gates [$gate getName]
    return [expr {[llength $clusters] - 1}]
}

# Register gates below a unit gate: gates whose output clocks neither a
# gate nor a macro, on the output of a gate. flow/cts.tcl drives the gates
# in direct_gates without a tree.
set ::direct_gates {}
set register_gates 0
set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set input [[$inst findITerm CLK] getNet]
    if {$output eq "NULL" || $input eq $parked} {
        continue
    }
    set below_unit 0
    foreach term [$input getITerms] {
        if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
            set below_unit 1
        }
    }
    if {!$below_unit} {
        continue
    }
    set register_gate 1
    foreach term [$output getITerms] {
        set load [$term getInst]
        if {$load ne $inst && ([$load isBlock] || [string match ICG* [[$load getMaster] getName]])} {
            set register_gate 0
        }
    }
    if {$register_gate} {
        incr register_gates
        incr copies [split_gate $inst 35.0 24]
    }
}
puts "Clock: $register_gates register gates below the unit gates, $copies copies added"
