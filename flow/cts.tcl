# ============================================================================
# cts.tcl : macro clocks, branch balance, port budgets and repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

# Nets, buffers and branches below a clock port, through buffers only.
# Dummy loads (no output net) and macros are neither. A branch is a clock
# gate's or an ungated register's clock pin.
proc clock_tree {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers {}
    set branches {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set net [[$inst findITerm Y] getNet]
                if {$net ne "NULL"} {
                    lappend buffers $inst
                    lappend nets $net
                }
            } elseif {[regexp {^(ICG|SDF|DFF)} $master]} {
                lappend branches $iterm
            }
        }
    }
    return [list $nets $buffers $branches]
}

# Register clock pins below a gate, through buffers
proc gate_registers {gate} {
    set found {}
    set nets [list [[[$gate getInst] findITerm GCLK] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Timing pins of the clock cells and registers by name, since a name
# lookup with get_pins scans the netlist
proc pin_index {} {
    set index {}
    set cells [get_cells -filter "ref_name =~ ICG* || ref_name =~ BUF* || ref_name =~ SDF* || ref_name =~ DFF*" *]
    foreach pin [get_pins -of_objects $cells] {
        dict set index [string map {\\ {}} [get_full_name $pin]] $pin
    }
    return $index
}

proc pin_key {iterm} {
    return [string map {\\ {}} [$iterm getName]]
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# ----------------------------------------------------------------------------
# Arrivals by wire model and corner
# ----------------------------------------------------------------------------

# Rising arrival of a clock at each pin, in ps, as {key {scenario value}}.
# A scenario is a wire model and a corner: the flow's own (clock wires at
# M5) and the platform's, which the project's clock check reads before
# routing. Arrivals are late and without derates, as the check reads them.
# The late arrival runs about 27 ps behind the early one at the slow corner,
# from the pins' larger capacitance, and not by the same amount everywhere.
# The derates come back when the SDC is read again before repair.
proc scenario_arrivals {clock pins} {
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    set found {}
    foreach {model rules} [list platform $::env(PLATFORM_DIR)/setRC.tcl flow $::env(LAYER_PARASITICS_FILE)] {
        source $rules
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        dict for {key pin} $pins {
            dict for {path time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
                lassign $path path_clock corner
                if {$path_clock eq $clock} {
                    dict set found $key $model/$corner [sta::time_sta_ui $time]
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Branch moves
# ----------------------------------------------------------------------------

# Moves each branch of the clock at port to the tree net and number of
# delay buffers whose predicted register arrival lies nearest the targets,
# {scenario ps}, in every scenario. Without targets, the present mean
# register arrivals are the targets. Returns the means after the moves.
proc balance_branches {port targets args} {
    array set option {
        -reach 40.0 -tolerance {8.0 8.0 10.0 18.0} -passes 3 -max_branches 10 -max_new 2 -max_chain 6
        -window 0.0 -samples 8 -delay_buffer BUFx4_ASAP7_75t_L
    }
    array set option $args
    set block [ord::get_db_block]
    set clock $port
    set delay_master [[ord::get_db] findMaster $option(-delay_buffer)]

    for {set pass 1} {$pass <= $option(-passes)} {incr pass} {
        set pin_by_name [pin_index]
        lassign [clock_tree $port] nets buffers branches

        # Pins to time: branches, buffer outputs, a sample of each gate's
        # registers (all of them with -samples 0)
        set pins {}
        set samples {}
        foreach branch $branches {
            dict set pins [$branch getName] [dict get $pin_by_name [pin_key $branch]]
            if {[[$branch getMTerm] getName] eq "CLK" && [string match ICG* [[[$branch getInst] getMaster] getName]]} {
                set registers [gate_registers $branch]
                set step 1
                if {$option(-samples) > 0} {
                    set step [expr {max(1, [llength $registers] / $option(-samples))}]
                }
                set chosen {}
                for {set index 0} {$index < [llength $registers]} {incr index $step} {
                    set register [lindex $registers $index]
                    dict set pins [$register getName] [dict get $pin_by_name [pin_key $register]]
                    lappend chosen [$register getName]
                }
                dict set samples [$branch getName] [list [llength $registers] $chosen]
            } else {
                dict set samples [$branch getName] [list 1 {}]
            }
        }
        foreach buffer $buffers {
            dict set pins [$buffer getName]/Y [dict get $pin_by_name [pin_key [$buffer findITerm Y]]]
            if {[string match clock_delay* [$buffer getName]]} {
                dict set pins [$buffer getName]/A [dict get $pin_by_name [pin_key [$buffer findITerm A]]]
            }
        }
        set arrivals [scenario_arrivals $clock $pins]
        set scenarios [dict keys [dict get $arrivals [[lindex $branches 0] getName]]]

        # Latency from each branch pin to its registers: mean, earliest and latest
        set latency {}
        set spread {}
        set weights {}
        foreach branch $branches {
            set name [$branch getName]
            lassign [dict get $samples $name] count chosen
            dict set weights $name $count
            foreach scenario $scenarios {
                set arrival [dict get $arrivals $name $scenario]
                set below {0.0}
                if {[llength $chosen]} {
                    set below [lmap register $chosen {expr {[dict get $arrivals $register $scenario] - $arrival}}]
                }
                dict set latency $name $scenario [expr {[tcl::mathop::+ {*}$below] / [llength $below]}]
                dict set spread $name $scenario [list [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below]]
            }
        }

        # Register means; the first pass's are the targets unless given
        set means {}
        foreach scenario $scenarios {
            set sum 0.0
            set total 0
            foreach branch $branches {
                set name [$branch getName]
                set count [dict get $weights $name]
                set sum [expr {$sum + $count * ([dict get $arrivals $name $scenario] + [dict get $latency $name $scenario])}]
                incr total $count
            }
            dict set means $scenario [expr {$sum / $total}]
        }
        if {![dict size $targets]} {
            set targets $means
        }

        # Wire delay a micron from driver to branch, fitted per scenario
        set driver_of {}
        foreach branch $branches {
            foreach term [[$branch getNet] getITerms] {
                if {[$term isOutputSignal]} {
                    dict set driver_of [$branch getName] [$term getInst]
                }
            }
        }
        set slope {}
        foreach scenario $scenarios {
            set delay_sum 0.0
            set distance_sum 0.0
            foreach branch $branches {
                set name [$branch getName]
                if {![dict exists $driver_of $name] || ![dict exists $arrivals [[dict get $driver_of $name] getName]/Y]} {
                    continue
                }
                set driver [dict get $driver_of $name]
                lassign [iterm_location $branch] x y
                lassign [iterm_location [$driver findITerm Y]] driver_x driver_y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                set delay [expr {[dict get $arrivals $name $scenario] - [dict get $arrivals [$driver getName]/Y $scenario]}]
                set delay_sum [expr {$delay_sum + $delay * $distance}]
                set distance_sum [expr {$distance_sum + $distance * $distance}]
            }
            dict set slope $scenario [expr {$distance_sum > 0 ? max(0.0, $delay_sum / $distance_sum) : 0.1}]
        }

        # Delay of one chain buffer: measured on the chains of earlier
        # passes, else 22 ps at the slow corner scaled by corner as the
        # tree scales (a chain has almost no wire)
        set chain {}
        foreach scenario $scenarios {
            set sum 0.0
            set count 0
            foreach buffer $buffers {
                if {[string match clock_delay* [$buffer getName]] && [dict exists $arrivals [$buffer getName]/A]} {
                    set sum [expr {$sum + [dict get $arrivals [$buffer getName]/Y $scenario] - [dict get $arrivals [$buffer getName]/A $scenario]}]
                    incr count
                }
            }
            if {$count} {
                dict set chain $scenario [expr {$sum / $count}]
            } else {
                set corner [lindex [split $scenario /] 1]
                dict set chain $scenario [expr {22.0 * [dict get $targets flow/$corner] / [dict get $targets flow/slow]}]
            }
        }

        # Range of the registers in each scenario, against the targets
        set range {}
        foreach branch $branches {
            set name [$branch getName]
            foreach scenario $scenarios {
                foreach below [dict get $spread $name $scenario] {
                    set value [expr {[dict get $arrivals $name $scenario] + $below - [dict get $targets $scenario]}]
                    if {![dict exists $range $scenario]} {
                        dict set range $scenario [list $value $value]
                    }
                    lassign [dict get $range $scenario] low high
                    dict set range $scenario [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
                }
            }
        }
        puts [format "Clock: %s pass %d at %s, %d branches" $port $pass \
            [clock format [clock seconds] -format %T] [llength $branches]]
        foreach scenario $scenarios {
            lassign [dict get $range $scenario] low high
            puts [format "Clock: %s pass %d %-13s mean %.1f ps, skew %.1f ps (%+.1f to %+.1f)" $port $pass \
                $scenario [dict get $means $scenario] [expr {$high - $low}] $low $high]
        }

        # Bounds for the registers. The first pass aims every branch at the
        # targets. Later passes with a window keep each branch's own net and
        # change only its delay buffers, so that the latest registers set
        # the window and earlier branches are delayed into it. Moving a late
        # branch to an earlier net loads that net and slows its other
        # branches, which undid earlier passes.
        set windowed [expr {$pass > 1 && $option(-window) > 0}]
        set bounds {}
        foreach scenario $scenarios {
            set high [lindex [dict get $range $scenario] 1]
            if {$windowed} {
                dict set bounds $scenario [list [expr {$high - $option(-window)}] $high]
            } else {
                dict set bounds $scenario {0.0 0.0}
            }
        }

        # Errors now, worst branches first
        set ranked {}
        set worst 0.0
        foreach branch $branches {
            set name [$branch getName]
            set error 0.0
            foreach scenario $scenarios {
                lassign [dict get $bounds $scenario] low high
                lassign [dict get $spread $name $scenario] earliest latest
                set start [expr {[dict get $arrivals $name $scenario] - [dict get $targets $scenario]}]
                set error [expr {max($error, $low - $start - $earliest, $start + $latest - $high)}]
            }
            set worst [expr {max($worst, $error)}]
            lappend ranked [list $error $branch]
        }
        puts [format "Clock: %s pass %d worst error %.1f ps" $port $pass $worst]
        if {$pass == $option(-passes)} {
            break
        }

        # Candidate nets and the loads each may still take. A net's own
        # arrival is taken as fixed, so it takes only a few new loads a
        # pass, and the delay chains stay private. Nets that clock a macro
        # are left out: the macro pin slows the edge, and a gate's own
        # delay with it.
        set candidates {}
        set room {}
        foreach buffer $buffers {
            set output [$buffer findITerm Y]
            if {![dict exists $arrivals [$output getName]] || [string match clock_delay* [$buffer getName]]} {
                continue
            }
            set count 0
            set macro 0
            foreach term [[$output getNet] getITerms] {
                if {[$term isInputSignal] && [regexp {^(ICG|SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
                    incr count
                }
                if {[[$term getInst] isBlock]} {
                    set macro 1
                }
            }
            if {$macro} {
                continue
            }
            dict set room [$buffer getName] [expr {min($option(-max_new), $option(-max_branches) - $count)}]
            lappend candidates [list $buffer [$output getName] {*}[iterm_location $output]]
        }

        # The tolerance widens with the passes, so that the last moves
        # touch only the outliers and disturb their nets' other loads least
        set tolerance [lindex $option(-tolerance) [expr {min($pass, [llength $option(-tolerance)]) - 1}]]
        set moves 0
        set added 0
        foreach entry [lsort -real -decreasing -index 0 $ranked] {
            lassign $entry error branch
            if {$error <= $tolerance} {
                break
            }
            set name [$branch getName]
            lassign [iterm_location $branch] x y

            # A windowed pass only lengthens the branch's own delay chain, and
            # counts from its present arrival
            set pool $candidates
            set length 0
            if {$windowed} {
                if {![dict exists $driver_of $name]} {
                    continue
                }
                set anchor [dict get $driver_of $name]
                while {$anchor ne "" && [string match clock_delay* [$anchor getName]]} {
                    incr length
                    set input [[$anchor findITerm A] getNet]
                    set anchor ""
                    foreach term [$input getITerms] {
                        if {[$term isOutputSignal]} {
                            set anchor [$term getInst]
                        }
                    }
                }
                if {$anchor eq "" || ![dict exists $arrivals [$anchor getName]/Y]} {
                    continue
                }
                set output [$anchor findITerm Y]
                set pool [list [list $anchor [$output getName] {*}[iterm_location $output]]]
            }

            set best ""
            set best_cost $error
            foreach candidate $pool {
                lassign $candidate buffer output buffer_x buffer_y
                set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
                if {!$windowed && ($distance > $option(-reach) || [dict get $room [$buffer getName]] <= 0)} {
                    continue
                }
                for {set count 0} {$count <= $option(-max_chain)} {incr count} {
                    if {$windowed && $count <= $length} {
                        continue
                    }
                    set cost 0.0
                    set late 1
                    foreach scenario $scenarios {
                        if {$windowed} {
                            set start [expr {[dict get $arrivals $name $scenario] \
                                + ($count - $length) * [dict get $chain $scenario] - [dict get $targets $scenario]}]
                        } else {
                            set start [expr {[dict get $arrivals $output $scenario] \
                                + [dict get $slope $scenario] * $distance + $count * [dict get $chain $scenario] \
                                - [dict get $targets $scenario]}]
                        }
                        lassign [dict get $spread $name $scenario] earliest latest
                        lassign [dict get $bounds $scenario] low high
                        set cost [expr {max($cost, $low - $start - $earliest, $start + $latest - $high)}]
                        if {$start + $earliest < $low} {
                            set late 0
                        }
                    }
                    # Ties go to the nearer net with the shorter chain, and a
                    # move must gain 4 ps, so that branches settle. On its own
                    # net a branch pays only for the change to its chain.
                    if {$windowed} {
                        set cost [expr {$cost + 1.0 * abs($count - $length)}]
                        set gain 2.0
                    } else {
                        set cost [expr {$cost + 2.0 * $count + 0.02 * $distance}]
                        set gain 4.0
                    }
                    if {$cost < $best_cost - $gain} {
                        set best [list $buffer $count]
                        set best_cost $cost
                    }
                    if {$late} {
                        break
                    }
                }
            }
            if {$best eq ""} {
                continue
            }
            lassign $best buffer count
            set net [[$buffer findITerm Y] getNet]
            $branch disconnect
            $branch connect $net
            dict incr room [$buffer getName] -1
            for {set link 0} {$link < $count} {incr link} {
                set chain_name [unique_name clock_delay]
                set inst [odb::dbInst_create $block $delay_master $chain_name]
                $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
                $inst setPlacementStatus PLACED
                set chain_net [odb::dbNet_create $block ${chain_name}_net]
                $chain_net setSigType CLOCK
                [$inst findITerm A] connect [$branch getNet]
                [$inst findITerm Y] connect $chain_net
                $branch disconnect
                $branch connect $chain_net
            }
            incr moves
            incr added $count
        }
        remove_idle_buffers $port
        puts [format "Clock: %s pass %d moved %d branches, %d delay buffers added" $port $pass $moves $added]
        if {!$moves} {
            break
        }
    }
    return $means
}

# A cell name not yet in the block, whose net takes the suffix _net. A net
# must never share an instance's name, because Verilog declares both in one
# name space.
proc unique_name {prefix} {
    set block [ord::get_db_block]
    while {1} {
        set name ${prefix}_[incr ::clock_name_serial]
        set free 1
        foreach candidate [list $name ${name}_net] {
            if {[$block findInst $candidate] ne "NULL" || [$block findNet $candidate] ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            return $name
        }
    }
}

# Buffers left without loads, and their dummy loads, are removed up the tree
proc remove_idle_buffers {port} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        lassign [clock_tree $port] nets buffers branches
        foreach buffer $buffers {
            set net [[$buffer findITerm Y] getNet]
            set dummies {}
            set live 0
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set load [$term getInst]
                set output [$load findITerm Y]
                if {$output ne "NULL" && [$output getNet] eq "NULL"} {
                    lappend dummies $load
                } else {
                    set live 1
                }
            }
            if {$live || [llength [$net getBTerms]]} {
                continue
            }
            foreach dummy $dummies {
                odb::dbInst_destroy $dummy
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Means are taken over every AXI register and every sixteenth core
# register, because a full pass over all registers takes minutes and
# gigabytes each time.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sampled_arrivals {corner step} {
    sta::worst_slack_cmd max
    set macros [::clock_arrival::macros]
    set sums   [dict create]
    set index  0
    foreach pin [sta::all_registers -clock_pins] {
        set instance [$pin instance]
        if {[[$instance cell] name] in $macros} {
            continue
        }
        if {![string match u_axi* [get_full_name $instance]] && [incr index] % $step} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set edge   [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
            if {[dict exists $corners $corner]} {
                dict lappend sums $clock [dict get $corners $corner]
            }
        }
    }
    set means [dict create]
    dict for {clock values} $sums {
        dict set means $clock [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    return $means
}

# Slow-corner arrival of a rising clock edge at one pin
proc pin_arrival {name} {
    set corners [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise] core_clk]
    return [sta::time_sta_ui [dict get $corners slow]]
}

puts "Clock: measuring at [clock format [clock seconds] -format %T]"
set core_arrival [dict get [sampled_arrivals slow 16] core_clk]
puts [format "Clock: mean arrival core_clk %.1f ps" $core_arrival]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The macros are clocked about 60 ps before the registers' mean. The early
# clock gives the macro inputs hold margin (about 800 of them need 50 ps)
# and the read data more time to the launch register, and takes it from the
# read address path, which has the most slack of the SA stage. Each macro
# goes on the ungated tree buffer within 40 um whose output arrival, plus
# 1.2 ps a micron of wire and pin load, is nearest that target. The first
# tree, with 0.3 ps a micron assumed, gave leads of 0 to 58 ps.
set macro_lead   60.0
set macro_reach  40000
set macro_target [expr {$core_arrival - $macro_lead}]

set candidates {}
foreach inst [lindex [clock_tree core_clk] 1] {
    set output [$inst findITerm Y]
    lassign [$inst getLocation] buffer_x buffer_y
    lappend candidates [list $inst [$output getNet] $buffer_x $buffer_y [pin_arrival [$inst getName]/Y]]
}

set parked [$block findNet macro_clock_parked]
set groups [dict create]
foreach iterm [$parked getITerms] {
    dict lappend groups [[$iterm getInst] getName] $iterm
}
# One macro a net, because each clock pin's load delays the net's other
# loads. In run R2 three macros shared a net and were clocked from 10 ps
# before to 5 ps after the register mean.
set macro_nets [dict create]
dict for {macro iterms} $groups {
    set box [[lindex $iterms 0] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set nearest ""
    foreach candidate $candidates {
        lassign $candidate inst net buffer_x buffer_y arrival
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $candidate
            set nearest_distance $distance
        }
        if {$distance > $macro_reach || [dict exists $macro_nets [$net getName]]} {
            continue
        }
        set cost [expr {abs($arrival + 1.2 * $distance / 1000.0 - $macro_target)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
            set best_distance $distance
        }
    }

    # A macro with no tree buffer in reach takes the nearest one
    if {$best eq ""} {
        set best $nearest
        set best_distance $nearest_distance
    }
    lassign $best inst net buffer_x buffer_y arrival
    dict set macro_nets [$net getName] $macro
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "Clock: %s on %s, %.1f um away, buffer output at %.1f ps" $macro [$net getName] \
        [expr {$best_distance / 1000.0}] $arrival]
}
odb::dbNet_destroy $parked
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# All but 13 registers sit behind one of about 880 clock gates. The tree
# builder clocks the gates as macro sinks, builds each gate a subtree of its
# own, and evens out the subtrees' latencies only in whole root buffers at
# one corner, which left the gates' registers 120 ps apart. Each gate and
# each ungated register is moved here to the tree net, behind up to six
# delay buffers, that brings its registers nearest the present mean, under
# both the flow's clock wire (M5) and the platform's, at both corners. Two
# more passes then lengthen the delay chains of branches whose registers
# fall over 44 ps before the latest. The whole-buffer step of about 22 ps
# left the slow corner at 53 ps in run C3, against the limit of 49.
set core_means [balance_branches core_clk {} -passes 4 -tolerance {8.0 2.0} -window 44.0]

# ----------------------------------------------------------------------------
# One insertion delay for both clocks
# ----------------------------------------------------------------------------

# axi_clk's edges are aligned with core_clk's at the pins, so its registers
# must arrive at core_clk's mean at every corner. Its port gets a copy of
# the core tree's path to the core gate nearest the AXI gate: the same
# buffers at the same places, so that the delay scales with the corner and
# the wire as the core tree's does. Its branches are then balanced to
# core_clk's means.
foreach branch [lindex [clock_tree axi_clk] 2] {
    if {[string match ICG* [[[$branch getInst] getMaster] getName]]} {
        set axi_gate $branch
    }
}
lassign [iterm_location $axi_gate] axi_x axi_y
set reference ""
foreach branch [lindex [clock_tree core_clk] 2] {
    if {![string match ICG* [[[$branch getInst] getMaster] getName]]} {
        continue
    }
    lassign [iterm_location $branch] x y
    set distance [expr {abs($x - $axi_x) + abs($y - $axi_y)}]
    if {$reference eq "" || $distance < $reference_distance} {
        set reference $branch
        set reference_distance $distance
    }
}

set path {}
set net [$reference getNet]
while {![llength [$net getBTerms]]} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    set path [linsert $path 0 $driver]
    set net [[$driver findITerm A] getNet]
}

set net [[$block findBTerm axi_clk] getNet]
foreach inst $path {
    set name [unique_name clock_shadow]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
}
puts [format "Clock: axi_clk copies %d buffers of the path to %s, %.1f um from the AXI gate" \
    [llength $path] [[$reference getInst] getName] $reference_distance]

balance_branches axi_clk $core_means -reach 80.0
estimate_parasitics -placement

set means [sampled_arrivals slow 16]
puts [format "Clock: mean arrival core_clk %.1f ps, axi_clk %.1f ps at the slow corner" \
    [dict get $means core_clk] [dict get $means axi_clk]]
set core_arrival [dict get $means core_clk]
foreach port {core_clk axi_clk} {
    puts "Clock: $port tree has [llength [lindex [clock_tree $port] 1]] buffers"
}

# Macro clock pins against the register mean, for the record
foreach pin [get_pins {u_input_*/u_buffer/u_ram/rclk u_inj/u_map_*/u_ram/clk}] {
    set arrival [pin_arrival [get_full_name $pin]]
    puts [format "Clock: %s at %.1f ps, %.1f ps before the register mean" [get_full_name $pin] \
        $arrival [expr {$core_arrival - $arrival}]]
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival, which exists only
# now, so the SDC is read again before the repair that
# SKIP_CTS_REPAIR_TIMING held back.
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

if {$::env(SETUP_REPAIR_PASSES) > 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
        -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(SETUP_REPAIR_PASSES) -skip_last_gasp
}
if {!$::env(SKIP_HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Names of the tree's clones
# ----------------------------------------------------------------------------

# Clock net repair clones a clock gate under the name of its original with
# a prefix, so 'clonenet_1_u_input_xp/control_clk' holds a '/' that no
# hierarchy stands behind. In run R5 sign-off's SPEF had no parasitics for
# the two clock nets of such a clone, and the clock tree check stopped on
# them. Its nets, gates and the tree's buffers after it, which hold an
# escaped '\/', take '_' instead.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string match *clone* $name] && [string first / $name] >= 0} {
        set new [string map {\\/ _ / _} $name]
        if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL" || ![$object rename $new]} {
            utl::error FLW 941 "$name cannot take the name $new"
        }
        incr renamed
    }
}
puts "Clock: $renamed names of clones without '/'"
