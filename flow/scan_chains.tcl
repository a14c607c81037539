# ============================================================================
# scan_chains.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of every scan flop
# ----------------------------------------------------------------------------

# Clock nets are followed from each clock port through clock gates and
# buffers. Before the tree is built only the gates stand between them.
proc clock_sinks {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            lappend flops $inst
        } elseif {[regexp {^(ICG|BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend flops {*}[clock_sinks [$output getNet]]
                }
            }
        }
    }
    return $flops
}

set domains [dict create]
foreach clock {core_clk axi_clk} {
    dict set domains $clock [clock_sinks [[$block findBTerm $clock] getNet]]
}

set scan_count 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
set domain_count [expr {[llength [dict get $domains core_clk]] + [llength [dict get $domains axi_clk]]}]
if {$domain_count != $scan_count} {
    utl::error FLW 910 "$scan_count scan flops, but $domain_count found on the clock trees"
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# The AXI domain is small and takes the last chain; core_clk shares the rest.
set chain_total 0
while {[$block findBTerm "scan_in\[$chain_total\]"] ne "NULL"} {
    incr chain_total
}
set chains_of [dict create core_clk [expr {$chain_total - 1}] axi_clk 1]
set first_of  [dict create core_clk 0 axi_clk [expr {$chain_total - 1}]]

# A synchronizer's first stage is followed at once by the flop that its
# output feeds, so that no chain ends on it and its output reaches only its
# second stage. Synthesis names that stage after the output port, so it is
# found through the D pin, past one inverter or buffer.
proc sync_follower {block inst} {
    if {![string match *sync*stage1* [$inst getName]]} {
        return ""
    }
    set nets [list [[$inst findITerm QN] getNet]]
    foreach iterm [[lindex $nets 0] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} $master]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
    }
    utl::error FLW 911 "no second stage found after [$inst getName]"
}

# Flops are sorted into vertical strips of equal count, one a chain, and
# within a strip into horizontal bands walked in alternate directions.
set band_height 5000

proc serpentine {items band_height} {
    set keyed {}
    foreach inst $items {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set key  [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set chains {}
foreach clock {core_clk axi_clk} {
    set followers [dict create]
    set leaders {}
    foreach inst [dict get $domains $clock] {
        set follower [sync_follower $block $inst]
        if {$follower ne ""} {
            dict set followers [$inst getName] $follower
        }
    }
    set followed {}
    dict for {name follower} $followers {
        lappend followed [$follower getName]
    }
    foreach inst [dict get $domains $clock] {
        if {[lsearch -exact $followed [$inst getName]] < 0} {
            lappend leaders $inst
        }
    }

    set by_x {}
    foreach inst $leaders {
        lappend by_x [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]

    set count [dict get $chains_of $clock]
    set total [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
        set from [expr {$strip * $total / $count}]
        set to   [expr {($strip + 1) * $total / $count - 1}]
        set members {}
        foreach entry [lrange $by_x $from $to] {
            lappend members [lindex $entry 1]
        }
        set order {}
        foreach inst [serpentine $members $band_height] {
            lappend order $inst
            if {[dict exists $followers [$inst getName]]} {
                lappend order [dict get $followers [$inst getName]]
            }
        }
        lappend chains [list [expr {[dict get $first_of $clock] + $strip}] $clock $order]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Scan outputs arrive tied low from synthesis, and every SI pin has its own
# tie cell from the flop swap. Both ties are removed once nothing else uses
# their nets.
proc drop_if_tie_only {net} {
    if {[$net getBTerms] ne {}} {
        return
    }
    set ties {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [regexp {^TIE} [$master getName]]} {
            lappend ties [$iterm getInst]
        } else {
            return
        }
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The lower left corner of a cell of MASTER inside the core, nearest to the
# pin of BTERM
proc near_port {block bterm master} {
    set pin  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    return [list $x $y]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_[lindex [split $::env(TAP_CELL_NAME) _] end]]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain index clock order
    set previous [port_net $block "scan_in\[$index\]"]

    foreach inst $order {
        set si  [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        if {$old ne "NULL"} {
            drop_if_tie_only $old
        }
        $si connect $previous
        set previous [output_net $block $inst QN]
    }

    # scan_out is held low outside shift, as the interface requires, by an
    # AND with scan_en. The gate sits at the chain's last flop, so that the
    # long wire to the port loads the gate and not a functional output.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old   [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        drop_if_tie_only $old
    }
    # The net must not take the gate's name: a Verilog netlist cannot
    # declare a wire and an instance of one name in one module.
    set gate     [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    set gate_net [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gate_net
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED

    # Every other output has the port buffer that global placement's
    # buffer_ports gave it before the chains existed. scan_out gets its own
    # here, of the same cell, at the port's edge of the core: in run R5 the
    # sign-off found the 16 scan outputs driven by the gates without one.
    set buffer     [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$index]
    set buffer_net [odb::dbNet_create $block scan_out_buffered_$index]
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $buffer_net
    $bterm connect $buffer_net
    $buffer setLocation {*}[near_port $block $bterm $port_buffer_master]
    $buffer setPlacementStatus PLACED

    puts $report "chain $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts "Scan: chain $index on $clock, [llength $order] flops"
}
close $report
