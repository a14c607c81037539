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
