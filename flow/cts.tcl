# ============================================================================
# cts.tcl : macro clocks, branch balance, port budgets and repair
# ============================================================================

source [file join [file dirname [info script]] clock_units.tcl]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

# Nets, buffers and branches below a clock net, through buffers only.
# Dummy loads (no output net), macros and macro gates are neither. A branch
# is a clock gate's or an ungated register's clock pin.
proc clock_tree {root} {
    set nets [list $root]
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
            } elseif {[regexp {^ICG} $master] && [macro_gate $inst]} {
                continue
            } elseif {[regexp {^(ICG|SDF|DFF)} $master]} {
                lappend branches $iterm
            }
        }
    }
    return [list $nets $buffers $branches]
}

proc port_net {port} {
    return [[[ord::get_db_block] findBTerm $port] getNet]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# Clock output of a tree buffer or a gate
proc clock_output {inst} {
    set output [$inst findITerm Y]
    return [expr {$output eq "NULL" ? [$inst findITerm GCLK] : $output}]
}

# A gate whose output clocks a macro pin
proc macro_gate {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[[$term getInst] isBlock]} {
            return 1
        }
    }
    return 0
}

# Unit gates: gates whose output clocks further gates. Below the tree
# builder's buffers, so the whole subtree is searched.
proc unit_gates {} {
    set found {}
    foreach branch [lindex [clock_tree [port_net core_clk]] 2] {
        set inst [$branch getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        foreach {owner registers} [gate_registers $branch] {
            if {$owner ne [$inst getName]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Register clock pins below a gate, through buffers and further gates, in
# one group for each gate: {gate {register ...}}
proc gate_registers {gate} {
    set groups {}
    set pending [list [list [[$gate getInst] getName] [[[$gate getInst] findITerm GCLK] getNet]]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] owner start
        set pending [lrange $pending 1 end]
        set found {}
        set nets [list $start]
        for {set index 0} {$index < [llength $nets]} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^BUF} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {[regexp {^ICG} $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                    lappend pending [list [$inst getName] [[$inst findITerm GCLK] getNet]]
                } elseif {[regexp {^(SDF|DFF)} $master]} {
                    lappend found $iterm
                }
            }
        }
        if {[llength $found]} {
            lappend groups $owner $found
        }
    }
    return $groups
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

# ----------------------------------------------------------------------------
# Leaf clusters
# ----------------------------------------------------------------------------

# The tree builder clusters sinks only on nets of over 200 of them, and
# otherwise splits a gate's region in halves down to 15 sinks. A gate whose
# registers are scattered therefore got leaf nets of up to 270 um, on which
# extraction of run R6 moved arrivals by up to 12.7 ps against the estimate.
# Each leaf buffer's registers are halved until every part spans at most
# diameter um. The leaf buffer is moved to the centre of the first part,
# and every other part gets a copy of it at its own centre, on the same
# input, so that no register changes its depth in the tree.
proc split_leaf_nets {root diameter} {
    set block [ord::get_db_block]
    set buffers {}
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }

    set split 0
    set added 0
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        set entries {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
                lappend entries [list $term {*}[iterm_location $term]]
            }
        }
        if {[llength $entries] < 2} {
            continue
        }
        set clusters [register_clusters $entries $diameter]
        if {[llength $clusters] < 2} {
            continue
        }
        set input [[$buffer findITerm A] getNet]
        foreach cluster [lrange $clusters 1 end] {
            set name [unique_name clock_leaf]
            set copy [odb::dbInst_create $block [$buffer getMaster] $name]
            place_at_centre $copy $cluster
            set leaf [odb::dbNet_create $block ${name}_net]
            $leaf setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $leaf
            foreach entry $cluster {
                set term [lindex $entry 0]
                $term disconnect
                $term connect $leaf
            }
            incr added
        }
        place_at_centre $buffer [lindex $clusters 0]
        incr split
    }
    puts "Clock: $split leaf nets over $diameter um split, $added leaf buffers added"
}

# ----------------------------------------------------------------------------
# Arrivals by wire model and corner
# ----------------------------------------------------------------------------

# Rising arrival of a clock at each pin, in ps, as {key {scenario value}},
# with the flow's clock wire (M5) at each corner. Arrivals are late and
# without derates, as the project's clock check reads them. The derates
# come back when the SDC is read again before repair.
# The platform's clock wire (51 ohm/um on every net) is not a scenario.
# Against sign-off's extraction of run R6 its leaf arrivals erred by 8.0 ps
# (standard deviation) where the flow's erred by 3.2 ps, and a branch that
# suited both could not be found: the balance ended at 51.8 ps in the
# flow's view.
proc scenario_arrivals {clock pins} {
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set found {}
    dict for {key pin} $pins {
        dict for {path time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
            lassign $path path_clock corner
            if {$path_clock eq $clock} {
                dict set found $key flow/$corner [sta::time_sta_ui $time]
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Branch moves
# ----------------------------------------------------------------------------

# Delay buffers, with their delay in ps into 1 fF at the slow and fast
# corners (the platform's liberty, 30 and 15 ps input slew). A chain is
# built of the first one and ends in any of them, which gives steps of 1 to
# 4 ps from 20 ps up where whole BUFx4 stages gave 28 ps. RVT buffers slow
# down more from the fast to the slow corner than LVT ones, which also
# helps a branch fit both corners. No SLVT buffer is used, to keep out of
# the SLVT share.
set ::delay_buffers {
    BUFx6f_ASAP7_75t_L   20.5   10.7
    BUFx4f_ASAP7_75t_L   21.9   11.3
    BUFx3_ASAP7_75t_L    22.5   11.5
    BUFx2_ASAP7_75t_L    24.4   12.4
    BUFx6f_ASAP7_75t_R   26.9   12.9
    BUFx5_ASAP7_75t_L    27.0   14.5
    BUFx4f_ASAP7_75t_R   28.7   13.7
    BUFx3_ASAP7_75t_R    29.3   14.0
    BUFx4_ASAP7_75t_L    30.5   16.5
    BUFx2_ASAP7_75t_R    31.7   15.0
    BUFx5_ASAP7_75t_R    34.6   17.0
    BUFx4_ASAP7_75t_R    38.8   19.3
}

# Delay of each delay buffer by scenario: the mean measured on the chains of
# earlier passes, else the table's figure scaled by what was measured
proc delay_model {arrivals scenarios buffers} {
    set sums {}
    foreach buffer $buffers {
        set name [$buffer getName]
        if {![string match clock_delay* $name] || ![dict exists $arrivals $name/A]} {
            continue
        }
        set master [[$buffer getMaster] getName]
        foreach scenario $scenarios {
            dict lappend sums $master $scenario \
                [expr {[dict get $arrivals $name/Y $scenario] - [dict get $arrivals $name/A $scenario]}]
        }
    }
    set model {}
    foreach scenario $scenarios {
        set column [expr {[lindex [split $scenario /] 1] eq "fast" ? 2 : 1}]
        set measured 0.0
        set listed 0.0
        dict for {master values} $sums {
            set index [lsearch -exact $::delay_buffers $master]
            if {$index >= 0} {
                set measured [expr {$measured + [tcl::mathop::+ {*}[dict get $values $scenario]]}]
                set listed [expr {$listed + [llength [dict get $values $scenario]] * [lindex $::delay_buffers $index+$column]}]
            }
        }
        set scale [expr {$listed > 0 ? $measured / $listed : 1.0}]
        foreach {master slow fast} $::delay_buffers {
            if {[dict exists $sums $master $scenario]} {
                set values [dict get $sums $master $scenario]
                dict set model $master $scenario [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            } else {
                dict set model $master $scenario [expr {$scale * ($column == 1 ? $slow : $fast)}]
            }
        }
    }
    return $model
}

# Chains up to a length, as {length last_master {scenario ps}}, sorted by
# their slow delay
proc chain_options {model scenarios longest} {
    set base [lindex $::delay_buffers 0]
    set keyed {}
    foreach scenario $scenarios {
        dict set zero $scenario 0.0
    }
    lappend keyed [list 0.0 0 "" $zero]
    for {set length 1} {$length <= $longest} {incr length} {
        foreach {master slow fast} $::delay_buffers {
            set delays {}
            foreach scenario $scenarios {
                dict set delays $scenario [expr {($length - 1) * [dict get $model $base $scenario] \
                    + [dict get $model $master $scenario]}]
            }
            lappend keyed [list [dict get $delays [lindex $scenarios 0]] $length $master $delays]
        }
    }
    return [lmap entry [lsort -real -index 0 $keyed] {lrange $entry 1 end}]
}

# Moves each branch below the root nets to a net of its own root's tree,
# behind a chain of delay buffers, so that its registers' predicted
# arrival lies nearest the targets, {scenario ps}, in every scenario. A
# branch never leaves its root's tree. Without targets, the first pass's
# mean register arrivals are the targets; with -own, each root's own mean
# is its target, which balances a unit gate's subtree within itself.
# Returns the means of the first root's registers.
proc balance_branches {clock roots targets args} {
    array set option {
        -reach 40.0 -tolerance {8.0 8.0 10.0 18.0} -passes 3 -max_branches 10 -max_new 2 -max_chain 6
        -window 0.0 -samples 8 -own 0
    }
    array set option $args
    set block [ord::get_db_block]
    set label [expr {[llength $roots] == 1 ? [[lindex $roots 0] getName] : "[llength $roots] subtrees"}]
    set given $targets

    for {set pass 1} {$pass <= $option(-passes)} {incr pass} {
        set pin_by_name [pin_index]

        # Trees of the roots, and the root of each branch
        set buffers {}
        set branches {}
        set group_of {}
        set group_buffers {}
        for {set group 0} {$group < [llength $roots]} {incr group} {
            lassign [clock_tree [lindex $roots $group]] nets tree_buffers tree_branches
            lappend buffers {*}$tree_buffers
            lappend branches {*}$tree_branches
            dict set group_buffers $group $tree_buffers
            foreach branch $tree_branches {
                dict set group_of [$branch getName] $group
            }
        }

        # Pins to time: branches, buffer outputs, a sample of the registers
        # of each gate below a branch (all of them with -samples 0)
        set pins {}
        set samples {}
        foreach branch $branches {
            dict set pins [$branch getName] [dict get $pin_by_name [pin_key $branch]]
            if {[[$branch getMTerm] getName] eq "CLK" && [string match ICG* [[[$branch getInst] getMaster] getName]]} {
                set total 0
                set chosen {}
                foreach {owner registers} [gate_registers $branch] {
                    incr total [llength $registers]
                    set step 1
                    if {$option(-samples) > 0} {
                        set step [expr {max(1, [llength $registers] / $option(-samples))}]
                    }
                    for {set index 0} {$index < [llength $registers]} {incr index $step} {
                        set register [lindex $registers $index]
                        dict set pins [$register getName] [dict get $pin_by_name [pin_key $register]]
                        lappend chosen [$register getName]
                    }
                }
                dict set samples [$branch getName] [list $total $chosen]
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
        foreach root $roots {
            set driver [net_driver $root]
            if {$driver ne ""} {
                set output [clock_output $driver]
                dict set pins [$output getName] [dict get $pin_by_name [pin_key $output]]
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

        # Register means of each root. The first pass's are the targets
        # unless they are given.
        set means {}
        foreach scenario $scenarios {
            set sum {}
            set total {}
            foreach branch $branches {
                set name [$branch getName]
                set group [dict get $group_of $name]
                set count [dict get $weights $name]
                if {![dict exists $sum $group]} {
                    dict set sum $group 0.0
                }
                dict set sum $group [expr {[dict get $sum $group] \
                    + $count * ([dict get $arrivals $name $scenario] + [dict get $latency $name $scenario])}]
                dict incr total $group $count
            }
            dict for {group value} $sum {
                dict set means $group $scenario [expr {$value / [dict get $total $group]}]
            }
        }
        if {$pass == 1} {
            set targets {}
            foreach group [dict keys $means] {
                if {$option(-own) || ![dict size $given]} {
                    dict set targets $group [dict get $means $group]
                } else {
                    dict set targets $group $given
                }
            }
        }

        # Driver of each branch, and the top of its own delay chain
        set driver_of {}
        set anchor_of {}
        set length_of {}
        set masters_of {}
        foreach branch $branches {
            set name [$branch getName]
            foreach term [[$branch getNet] getITerms] {
                if {[$term isOutputSignal]} {
                    dict set driver_of $name [$term getInst]
                }
            }
            if {![dict exists $driver_of $name]} {
                continue
            }
            set anchor [dict get $driver_of $name]
            set length 0
            set masters {}
            while {$anchor ne "" && [string match clock_delay* [$anchor getName]]} {
                incr length
                lappend masters [[$anchor getMaster] getName]
                set input [[$anchor findITerm A] getNet]
                set anchor ""
                foreach term [$input getITerms] {
                    if {[$term isOutputSignal]} {
                        set anchor [$term getInst]
                    }
                }
            }
            dict set length_of $name $length
            dict set masters_of $name $masters
            if {$anchor ne ""} {
                dict set anchor_of $name $anchor
            }
        }

        # Wire delay a micron from driver to branch, fitted per scenario
        set slope {}
        foreach scenario $scenarios {
            set delay_sum 0.0
            set distance_sum 0.0
            foreach branch $branches {
                set name [$branch getName]
                if {![dict exists $driver_of $name] || ![dict exists $arrivals [[clock_output [dict get $driver_of $name]] getName]]} {
                    continue
                }
                set output [clock_output [dict get $driver_of $name]]
                lassign [iterm_location $branch] x y
                lassign [iterm_location $output] driver_x driver_y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                set delay [expr {[dict get $arrivals $name $scenario] - [dict get $arrivals [$output getName] $scenario]}]
                set delay_sum [expr {$delay_sum + $delay * $distance}]
                set distance_sum [expr {$distance_sum + $distance * $distance}]
            }
            dict set slope $scenario [expr {$distance_sum > 0 ? max(0.0, $delay_sum / $distance_sum) : 0.1}]
        }

        # Delay buffers, measured where earlier passes placed them, and the
        # chains that a branch may take
        set model [delay_model $arrivals $scenarios $buffers]
        set options [chain_options $model $scenarios $option(-max_chain)]

        # Range of the registers of each root in each scenario, against its targets
        set range {}
        foreach branch $branches {
            set name [$branch getName]
            set group [dict get $group_of $name]
            foreach scenario $scenarios {
                foreach below [dict get $spread $name $scenario] {
                    set value [expr {[dict get $arrivals $name $scenario] + $below - [dict get $targets $group $scenario]}]
                    if {![dict exists $range $group $scenario]} {
                        dict set range $group $scenario [list $value $value]
                    }
                    lassign [dict get $range $group $scenario] low high
                    dict set range $group $scenario [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
                }
            }
        }
        puts [format "Clock: %s pass %d at %s, %d branches" $label $pass \
            [clock format [clock seconds] -format %T] [llength $branches]]
        foreach scenario $scenarios {
            set widest ""
            dict for {group ranges} $range {
                lassign [dict get $ranges $scenario] low high
                if {$widest eq "" || $high - $low > [lindex $widest 0]} {
                    set widest [list [expr {$high - $low}] $low $high $group]
                }
            }
            lassign $widest skew low high group
            puts [format "Clock: %s pass %d %-11s mean %.1f ps, skew %.1f ps (%+.1f to %+.1f)%s" $label $pass \
                $scenario [dict get $means $group $scenario] $skew $low $high \
                [expr {[llength $roots] > 1 ? " on [[lindex $roots $group] getName]" : ""}]]
        }

        # Bounds for the registers. The first pass aims every branch at the
        # targets. Later passes with a window keep each branch's own net and
        # change only its delay chain. Moving a late branch to an earlier
        # net loads that net and slows its other branches, which undid
        # earlier passes. The window ends at the latest branch without a
        # chain, which nothing can make earlier, or a window above the
        # earliest register if that is later, so that late branches with a
        # chain are shortened and early ones lengthened into it.
        set windowed [expr {$pass > 1 && $option(-window) > 0}]
        set fixed {}
        foreach branch $branches {
            set name [$branch getName]
            set group [dict get $group_of $name]
            if {[dict exists $length_of $name] && [dict get $length_of $name] > 0} {
                continue
            }
            foreach scenario $scenarios {
                set value [expr {[dict get $arrivals $name $scenario] + [lindex [dict get $spread $name $scenario] 1] \
                    - [dict get $targets $group $scenario]}]
                if {![dict exists $fixed $group $scenario] || $value > [dict get $fixed $group $scenario]} {
                    dict set fixed $group $scenario $value
                }
            }
        }
        set bounds {}
        dict for {group ranges} $range {
            foreach scenario $scenarios {
                lassign [dict get $ranges $scenario] low high
                if {$windowed} {
                    if {[dict exists $fixed $group $scenario]} {
                        set high [expr {min($high, max([dict get $fixed $group $scenario], $low + $option(-window)))}]
                    }
                    dict set bounds $group $scenario [list [expr {$high - $option(-window)}] $high]
                } else {
                    dict set bounds $group $scenario {0.0 0.0}
                }
            }
        }

        # Errors now, worst branches first
        set ranked {}
        set worst 0.0
        foreach branch $branches {
            set name [$branch getName]
            set group [dict get $group_of $name]
            set error 0.0
            set weighted 0.0
            foreach scenario $scenarios {
                lassign [dict get $bounds $group $scenario] low high
                lassign [dict get $spread $name $scenario] earliest latest
                set start [expr {[dict get $arrivals $name $scenario] - [dict get $targets $group $scenario]}]
                set error [expr {max($error, $low - $start - $earliest, $start + $latest - $high)}]
                set weighted [expr {max($weighted, $low - $start - $earliest, 3.0 * ($start + $latest - $high))}]
            }
            if {$error > $worst} {
                set worst $error
                set worst_name $name
            }
            lappend ranked [list $error $branch $weighted]
        }
        puts [format "Clock: %s pass %d worst error %.1f ps%s" $label $pass $worst \
            [expr {$worst > 0 && [dict exists $length_of $worst_name] ? " on $worst_name, chain of [dict get $length_of $worst_name]" : ""}]]
        if {$pass == $option(-passes)} {
            break
        }

        # Candidate nets of each root and the loads each may still take. A
        # net's own arrival is taken as fixed, so it takes only a few new
        # loads a pass, and the delay chains stay private. Nets that clock
        # a macro or a macro gate are left out: the pin slows the edge, and
        # the tap was chosen for the macro. A gate that drives its loads
        # without a tree offers its own output net.
        set candidates {}
        set room {}
        dict for {group tree_buffers} $group_buffers {
            dict set candidates $group {}
            set driver [net_driver [lindex $roots $group]]
            if {$driver ne ""} {
                set tree_buffers [linsert $tree_buffers 0 $driver]
            }
            foreach buffer $tree_buffers {
                set output [clock_output $buffer]
                if {![dict exists $arrivals [$output getName]] || [string match clock_delay* [$buffer getName]]} {
                    continue
                }
                set count 0
                set macro 0
                foreach term [[$output getNet] getITerms] {
                    set load [$term getInst]
                    if {[$term isInputSignal] && [regexp {^(ICG|SDF|DFF)} [[$load getMaster] getName]]} {
                        incr count
                    }
                    if {[$load isBlock] || ([string match ICG* [[$load getMaster] getName]] && [macro_gate $load])} {
                        set macro 1
                    }
                }
                if {$macro} {
                    continue
                }
                dict set room [$buffer getName] [expr {min($option(-max_new), $option(-max_branches) - $count)}]
                dict lappend candidates $group [list $buffer [$output getName] {*}[iterm_location $output]]
            }
        }

        # The tolerance widens with the passes, so that the last moves
        # touch only the outliers and disturb their nets' other loads least
        set tolerance [lindex $option(-tolerance) [expr {min($pass, [llength $option(-tolerance)]) - 1}]]
        set moves 0
        set added 0
        foreach entry [lsort -real -decreasing -index 0 $ranked] {
            lassign $entry error branch weighted
            if {$error <= $tolerance} {
                break
            }
            set name [$branch getName]
            set group [dict get $group_of $name]
            lassign [iterm_location $branch] x y

            # A windowed pass weighs a new delay chain for the branch on its
            # own net, counted from its present arrival, against the other
            # nets of its root with their own chains
            set pool [lmap candidate [dict get $candidates $group] {linsert $candidate end 0}]
            set length 0
            set present {}
            foreach scenario $scenarios {
                dict set present $scenario 0.0
            }
            if {$windowed && [dict exists $anchor_of $name]} {
                set anchor [dict get $anchor_of $name]
                set length [dict get $length_of $name]
                foreach master [dict get $masters_of $name] {
                    foreach scenario $scenarios {
                        if {[dict exists $model $master $scenario]} {
                            dict set present $scenario [expr {[dict get $present $scenario] + [dict get $model $master $scenario]}]
                        }
                    }
                }
                set output [clock_output $anchor]
                if {[dict exists $arrivals [$output getName]]} {
                    lappend pool [list $anchor [$output getName] {*}[iterm_location $output] 1]
                }
            }
            set last [expr {[dict exists $masters_of $name] ? [lindex [dict get $masters_of $name] 0] : ""}]

            # In a windowed pass a branch that cannot fit the window stays
            # at its top rather than past it, since the latest registers set
            # the next pass's window. A chain on the branch's own net takes
            # no room there, because its first buffer takes the branch's pin.
            set over [expr {$windowed ? 3.0 : 1.0}]
            set best ""
            set best_cost [expr {$windowed ? $weighted : $error}]
            set current [expr {[dict exists $driver_of $name] ? [dict get $driver_of $name] : ""}]
            foreach candidate $pool {
                lassign $candidate buffer output buffer_x buffer_y own
                set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
                if {!$own && $buffer ne $current && ($distance > $option(-reach) || [dict get $room [$buffer getName]] <= 0)} {
                    continue
                }
                foreach choice $options {
                    lassign $choice count master delays
                    if {$own && $count == $length && $master eq $last} {
                        continue
                    }
                    set cost 0.0
                    set late 1
                    foreach scenario $scenarios {
                        if {$own} {
                            set start [expr {[dict get $arrivals $name $scenario] + [dict get $delays $scenario] \
                                - [dict get $present $scenario] - [dict get $targets $group $scenario]}]
                        } else {
                            set start [expr {[dict get $arrivals $output $scenario] \
                                + [dict get $slope $scenario] * $distance + [dict get $delays $scenario] \
                                - [dict get $targets $group $scenario]}]
                        }
                        lassign [dict get $spread $name $scenario] earliest latest
                        lassign [dict get $bounds $group $scenario] low high
                        set cost [expr {max($cost, $low - $start - $earliest, $over * ($start + $latest - $high))}]
                        if {$start + $earliest < $low} {
                            set late 0
                        }
                    }
                    # Ties go to the nearer net with the shorter chain, and a
                    # move must gain 4 ps, so that branches settle. On its own
                    # net a branch pays only for the change to its chain, and a
                    # windowed pass pays 2 ps more for leaving it.
                    if {$own} {
                        set cost [expr {$cost + 1.0 * abs($count - $length) + ($master ne $last ? 0.5 : 0.0)}]
                        set gain 2.0
                    } elseif {$windowed} {
                        set cost [expr {$cost + 2.0 + 2.0 * $count + 0.02 * $distance}]
                        set gain 2.0
                    } else {
                        set cost [expr {$cost + 2.0 * $count + 0.02 * $distance}]
                        set gain 4.0
                    }
                    if {$cost < $best_cost - $gain} {
                        set best [list $buffer $count $master]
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

            # The chain is built from the net down, so its last buffer, the
            # one chosen for the fine step, drives the branch
            lassign $best buffer count master
            set net [[clock_output $buffer] getNet]
            $branch disconnect
            $branch connect $net
            if {[dict exists $room [$buffer getName]]} {
                dict incr room [$buffer getName] -1
            }
            for {set link 1} {$link <= $count} {incr link} {
                set chain_master [expr {$link == $count ? $master : [lindex $::delay_buffers 0]}]
                set chain_name [unique_name clock_delay]
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $chain_master] $chain_name]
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
        foreach root $roots {
            remove_idle_buffers $root
        }
        puts [format "Clock: %s pass %d moved %d branches, %d delay buffers added" $label $pass $moves $added]
        if {!$moves} {
            break
        }
    }
    return [dict get $means 0]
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
proc remove_idle_buffers {root} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        lassign [clock_tree $root] nets buffers branches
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
# Gate nets
# ----------------------------------------------------------------------------

# Every register gate below a unit gate was given a bounded cluster of
# flops (cts_pre.tcl) and drives it directly, so the buffers and dummy
# loads that the tree builder put below it are taken out and its flops go
# back on its own output. The unit gates and the register gates on the
# root branch keep their trees.
set gates [lmap name $::direct_gates {$block findInst $name}]
set removed 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set nets [list $output]
    set buffers {}
    set loads {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach term [[lindex $nets $index] getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                if {[[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            } elseif {$index > 0} {
                lappend loads $term
            }
        }
    }
    foreach term $loads {
        $term disconnect
        $term connect $output
    }
    foreach buffer $buffers {
        odb::dbInst_destroy $buffer
    }
    foreach net [lrange $nets 1 end] {
        odb::dbNet_destroy $net
    }
    incr removed [llength $buffers]
}
puts "Clock: $removed buffers below the register gates removed"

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
    return [vertex_arrival [get_pins $name]]
}

proc vertex_arrival {pin} {
    set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    return [sta::time_sta_ui [dict get $corners slow]]
}

# Leaf nets of at most 40 um: in run R6 the estimate's leaf error was
# 0.15 ps below 10 um, 1.5 ps from 40 to 80 um and 2.6 ps beyond
split_leaf_nets [port_net core_clk] 40.0
estimate_parasitics -placement

puts "Clock: measuring at [clock format [clock seconds] -format %T]"
set core_arrival [dict get [sampled_arrivals slow 16] core_clk]
puts [format "Clock: mean arrival core_clk %.1f ps" $core_arrival]

# ----------------------------------------------------------------------------
# Macro clock taps
# ----------------------------------------------------------------------------

# The macros are clocked about 60 ps before the registers' mean. The early
# clock gives the macro inputs hold margin (about 800 of them need 50 ps)
# and the read data more time to the launch register, and takes it from the
# read address path, which has the most slack of the SA stage. Each parked
# macro gate (or macro, without one) goes on the ungated tree buffer within
# reach whose output arrival, plus the wire, the delay from the tap to the
# macro pin and a chain of up to six delay buffers at the gate, is
# nearest that target, and nearer buffers are preferred by 0.05 ps a
# micron. The wire's delay a micron is fitted on the root tree's gates
# (the 1.2 ps a micron of earlier runs was three times too high at 70 um).
# Run C4 had no chains and left the leads from 11.7 to 128.7 ps, since no
# buffer in reach of some gates was late or early enough. Where every
# buffer in reach misses by more than 10 ps, the reach is doubled, and
# doubled again. One tap a net, because in run R2 three macros on one net
# were clocked from 10 ps before to 5 ps after the register mean.
proc tap_macros {taps target delays reach {kept {}}} {
    set candidates {}
    foreach inst [lindex [clock_tree [port_net core_clk]] 1] {
        if {[string match clock_delay* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] buffer_x buffer_y
        lappend candidates [list $inst [[$inst findITerm Y] getNet] $buffer_x $buffer_y [pin_arrival [$inst getName]/Y]]
    }
    # Wire delay a micron from a tree buffer to a gate, fitted on the gates
    # of the root tree
    set pins [pin_index]
    set delay_sum 0.0
    set distance_sum 0.0
    foreach branch [lindex [clock_tree [port_net core_clk]] 2] {
        if {![string match ICG* [[[$branch getInst] getMaster] getName]]} {
            continue
        }
        foreach term [[$branch getNet] getITerms] {
            if {[$term isOutputSignal] && [dict exists $pins [pin_key $term]] && [dict exists $pins [pin_key $branch]]} {
                lassign [iterm_location $branch] x y
                lassign [iterm_location $term] driver_x driver_y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                set delay [expr {[vertex_arrival [dict get $pins [pin_key $branch]]] \
                    - [vertex_arrival [dict get $pins [pin_key $term]]]}]
                set delay_sum [expr {$delay_sum + $delay * $distance}]
                set distance_sum [expr {$distance_sum + $distance * $distance}]
            }
        }
    }
    set slope [expr {$distance_sum > 0 ? max(0.1, $delay_sum / $distance_sum) : 1.2}]
    set ::macro_wire_slope $slope
    puts [format "Clock: wire to the macro gates taken as %.2f ps a micron" $slope]

    set chains [list {0.0 0 {}}]
    set base [lindex $::delay_buffers 0]
    set base_delay [lindex $::delay_buffers 1]
    for {set length 1} {$length <= 6} {incr length} {
        foreach {master slow fast} $::delay_buffers {
            lappend chains [list [expr {($length - 1) * $base_delay + $slow}] $length \
                [concat [lrepeat [expr {$length - 1}] $base] $master]]
        }
    }

    set block [ord::get_db_block]
    set taken {}
    set placed {}
    foreach {name iterms} $taps {
        set box [[lindex $iterms 0] getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2}]
        set y   [expr {([$box yMin] + [$box yMax]) / 2}]
        set delay [dict get $delays $name]
        set best ""
        foreach limit [list $reach [expr {2 * $reach}] [expr {4 * $reach}]] {
            foreach candidate $candidates {
                lassign $candidate inst net buffer_x buffer_y arrival
                set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
                if {[dict exists $kept $name]} {
                    if {$inst ne [lindex [dict get $kept $name] 0]} {
                        continue
                    }
                } elseif {$distance > $limit || [dict exists $taken [$net getName]]} {
                    continue
                }
                set early [expr {$target - $arrival - $slope * $distance / 1000.0 - $delay}]
                foreach chain $chains {
                    set miss [expr {abs($early - [lindex $chain 0])}]
                    set cost [expr {$miss + 0.05 * $distance / 1000.0}]
                    if {$best eq "" || $cost < $best_cost} {
                        set best [list {*}$candidate $chain]
                        set best_cost $cost
                        set best_miss $miss
                        set best_distance $distance
                    }
                }
            }
            if {$best ne "" && $best_miss <= 10.0} {
                break
            }
        }

        # A tap with no free tree buffer in reach takes the nearest one
        if {$best eq ""} {
            foreach candidate $candidates {
                lassign $candidate inst net buffer_x buffer_y arrival
                set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list {*}$candidate {0.0 0 {}}]
                    set best_distance $distance
                }
            }
        }
        lassign $best inst net buffer_x buffer_y arrival chain
        lassign $chain chain_delay length masters
        dict set taken [$net getName] $name
        foreach master $masters {
            set chain_name [unique_name clock_delay]
            set link [odb::dbInst_create $block [[ord::get_db] findMaster $master] $chain_name]
            $link setLocation $x $y
            $link setPlacementStatus PLACED
            set chain_net [odb::dbNet_create $block ${chain_name}_net]
            $chain_net setSigType CLOCK
            [$link findITerm A] connect $net
            [$link findITerm Y] connect $chain_net
            set net $chain_net
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        dict set placed $name [list $inst [expr {$best_distance / 1000.0}] $arrival]
        puts [format "Clock: %s on %s, %.1f um away, buffer output at %.1f ps, chain of %d (%.1f ps), %.1f ps to the macro assumed" \
            $name [[[$inst findITerm Y] getNet] getName] [expr {$best_distance / 1000.0}] $arrival $length $chain_delay $delay]
    }
    remove_idle_buffers [port_net core_clk]
    estimate_parasitics -placement
    return $placed
}

# Macro clock pins below a tap: the macro's own, or those on its gate's output
proc macro_pins {name} {
    set inst [[ord::get_db_block] findInst $name]
    set pins {}
    if {[$inst isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
                lappend pins [string map {\\ {}} [$iterm getName]]
            }
        }
    } else {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[$iterm getInst] isBlock]} {
                lappend pins [string map {\\ {}} [$iterm getName]]
            }
        }
    }
    return $pins
}

set macro_lead   60.0
set macro_reach  40000

set parked [$block findNet macro_clock_parked]
set taps {}
foreach iterm [$parked getITerms] {
    dict lappend taps [[$iterm getInst] getName] $iterm
}

# A macro gate's clock to its macro pin is taken as 40 ps at first (the
# gate's 35 ps in run R6 and the short net to the pin), a bare macro pin
# as none. Both are measured once the gates are tapped, and every tap is
# placed again with its own figure after the branch balance.
set delays {}
dict for {name iterms} $taps {
    dict set delays $name [expr {[[[$block findInst $name] getMaster] isBlock] ? 0.0 : 40.0}]
}
set tapped [tap_macros $taps [expr {$core_arrival - $macro_lead}] $delays $macro_reach]
odb::dbNet_destroy $parked

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# All but about 50 registers sit behind one of about 880 clock gates, and
# with the two-level gating most of those gates sit below a unit gate. The
# tree builder clocks the gates as macro sinks, builds each gate a subtree
# of its own, and evens out the subtrees' latencies only in whole root
# buffers at one corner, which left the gates' registers 120 ps apart.
#
# Each unit gate's subtree is balanced first within itself: its register
# gates and plain flops are moved among the nets of that subtree only, to
# the subtree's own mean, because a move onto another unit's branch would
# clock the registers from that unit's enable. The unit gates, the gates
# on the root branch and the ungated registers are then balanced as one
# level of the root tree to the registers' mean. Each balance moves a
# branch once, to the tree net and the chain of up to six delay buffers
# that bring its registers nearest the target at both corners, and then
# mostly changes the chains of branches outside the window below the
# latest registers.
#
# The windows are tighter than the 49 ps limit because the placement
# estimate's leaf arrivals erred against sign-off's extraction by 3.2 ps
# (standard deviation, up to 12.7 ps) on run R6, which took its 52.0 ps in
# the flow's view to 63.2 ps extracted. A unit subtree enters the root
# level as one branch with its own spread, so the unit window lies 10 ps
# inside the root window. In run C4 the unit subtrees kept 36 to 40 ps at
# a unit window of 30 ps and filled the root window.
set gate_window 10.0
set unit_window 18.0
set core_window 28.0

set units [unit_gates]
puts "Clock: [llength $units] unit gates"

# Registers far from their own gate's mean, such as those of a gate whose
# registers are scattered over the core, are first moved among the leaf
# nets of that gate's own subtree
set gate_roots {}
foreach branch [lindex [clock_tree [port_net core_clk]] 2] {
    set inst [$branch getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    foreach {owner registers} [gate_registers $branch] {
        if {$owner ne [$inst getName] || $inst ni $units} {
            lappend gate_roots [[[$block findInst $owner] findITerm GCLK] getNet]
        }
    }
}
balance_branches core_clk $gate_roots {} -own 1 -passes 5 -tolerance {6.0 3.0} -window $gate_window

if {[llength $units]} {
    set unit_roots [lmap gate $units {[$gate findITerm GCLK] getNet}]
    balance_branches core_clk $unit_roots {} -own 1 -passes 8 -tolerance {6.0 2.0} -window $unit_window
}
# Without the tree builder's delay buffers the ungated registers and the
# register gates on the root branch sit up to 190 ps above the unit
# subtrees' registers (trial 3 of run C6), so the root level takes chains
# of up to sixteen buffers
set core_means [balance_branches core_clk [list [port_net core_clk]] {} -passes 6 -tolerance {8.0 2.0} \
    -window $core_window -max_chain 16]

# Every tap again, with the measured delay from tap to macro pin and the
# balanced mean. Each keeps the tree net of its first tap and changes only
# its chain: in trial 2 of run C6 new taps after the balance put up to
# 93 um of wire on upper tree nets and made the registers below them 26 ps
# later than the balance had left them. The balance raised the mean by
# 63 ps after the first taps in trial 3, which left the macros 70 to 125 ps
# early at three chain buffers, so a chain takes up to six.
set core_arrival [dict get [sampled_arrivals slow 16] core_clk]
foreach {name iterms} $taps {
    set pins [macro_pins $name]
    set driver ""
    foreach term [[[lindex $iterms 0] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin]}]
    }
    set box [[lindex $iterms 0] getBBox]
    lassign [$driver getLocation] buffer_x buffer_y
    set distance [expr {(abs($buffer_x - ([$box xMin] + [$box xMax]) / 2) + abs($buffer_y - ([$box yMin] + [$box yMax]) / 2)) / 1000.0}]
    dict set delays $name [expr {$sum / [llength $pins] - [pin_arrival [$driver getName]/Y] - $::macro_wire_slope * $distance}]
}
tap_macros $taps [expr {$core_arrival - $macro_lead}] $delays $macro_reach $tapped

# ----------------------------------------------------------------------------
# One insertion delay for both clocks
# ----------------------------------------------------------------------------

# axi_clk's edges are aligned with core_clk's at the pins, so its registers
# must arrive at core_clk's mean at every corner. Its port gets a copy of
# the core tree's path to the register gate on the root branch nearest the
# AXI gate: the same buffers at the same places, so that the delay scales
# with the corner and the wire as the core tree's does. A unit gate is not
# taken, because its registers lie a gate and a subtree further down. The
# branches are then balanced to core_clk's means, within 200 um, because
# the reset synchronizer's flop in run C5's first trial lay more than 80 um
# from every late net of the copied path and stayed 285 ps early.
foreach branch [lindex [clock_tree [port_net axi_clk]] 2] {
    if {[string match ICG* [[[$branch getInst] getMaster] getName]]} {
        set axi_gate $branch
    }
}
lassign [iterm_location $axi_gate] axi_x axi_y
set reference ""
foreach branch [lindex [clock_tree [port_net core_clk]] 2] {
    if {![string match ICG* [[[$branch getInst] getMaster] getName]] || [$branch getInst] in $units} {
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

balance_branches axi_clk [list [port_net axi_clk]] $core_means -reach 200.0
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ungated registers
# ----------------------------------------------------------------------------

# The registers that no gate clocks (the sender-state and input flops of
# each link input unit, the reset synchronizers, the configuration's load
# mark) hang on root nets. In run R9 the root balance's chains of at most
# eight buffers left the earliest 113 ps before the gated registers, which
# failed hold on their paths into the queues. Each early one now gets a
# chain of its own at its clock pin, sized on its measured arrival, so that
# no other branch moves. A late one loses buffers of its own chain: in
# trial 4 of run C6 the sender-state and input flops of u_input_yn ended 22
# and 18 ps after the mean behind fifteen chain buffers, the latest
# registers of the block. The counts are rounded to whole buffers, and up
# to three passes take up what the first leaves.
set core_arrival [dict get [sampled_arrivals slow 16] core_clk]
set chain_master [[ord::get_db] findMaster [lindex $::delay_buffers 0]]
set chain_step [lindex $::delay_buffers 1]
for {set pass 1} {$pass <= 3} {incr pass} {
    # The arrivals are read pin by pin, so timing is brought up to date
    # after the last pass's buffers first
    sta::worst_slack_cmd max
    set pin_by_name [pin_index]
    set added 0
    set taken 0
    set latest -1e9
    set earliest 1e9
    foreach branch [lindex [clock_tree [port_net core_clk]] 2] {
        set register [$branch getInst]
        if {[string match ICG* [[$register getMaster] getName]]} {
            continue
        }
        set arrival [vertex_arrival [dict get $pin_by_name [pin_key $branch]]]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
        set count [expr {round(($core_arrival - $arrival) / $chain_step)}]
        for {set index $count} {$index < 0} {incr index} {
            set driver [net_driver [$branch getNet]]
            if {$driver eq "" || ![regexp {^clock_(register_)?delay_} [$driver getName]]
                || [llength [[$branch getNet] getITerms]] != 2} {
                break
            }
            set net [$branch getNet]
            set input [[$driver findITerm A] getNet]
            $branch disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            $branch connect $input
            incr taken
        }
        for {set index 0} {$index < $count} {incr index} {
            set name [unique_name clock_register_delay]
            set buffer [odb::dbInst_create $block $chain_master $name]
            $buffer setLocation {*}[$register getLocation]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set input [$branch getNet]
            $branch disconnect
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $net
            $branch connect $net
        }
        incr added [expr {max($count, 0)}]
    }
    puts [format "Clock: ungated registers pass %d, %.1f to %.1f ps against the mean %.1f ps, %d delay buffers added, %d taken out" \
        $pass $earliest $latest $core_arrival $added $taken]
    if {!$added && !$taken} {
        break
    }
    estimate_parasitics -placement
}

set means [sampled_arrivals slow 16]
puts [format "Clock: mean arrival core_clk %.1f ps, axi_clk %.1f ps at the slow corner" \
    [dict get $means core_clk] [dict get $means axi_clk]]
set core_arrival [dict get $means core_clk]
foreach port {core_clk axi_clk} {
    puts "Clock: $port tree has [llength [lindex [clock_tree [port_net $port]] 1]] buffers"
}

# Macro clock pins against the register mean, for the record
foreach name [dict keys $taps] {
    foreach pin [macro_pins $name] {
        set arrival [pin_arrival $pin]
        puts [format "Clock: %s at %.1f ps, %.1f ps before the register mean" $pin $arrival [expr {$core_arrival - $arrival}]]
    }
}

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

# ----------------------------------------------------------------------------
# Unit gates after the tree
# ----------------------------------------------------------------------------

# Every gate and register must still be clocked below the gate and the unit
# gate it had before the tree (cts_pre.tcl). A register gate moved onto
# another unit's branch would be clocked from that unit's enable. The
# check runs ahead of the repairs, which leave clock pins alone but clone
# and buffer the gates' enable logic, so that an enable net no longer
# names its gate (run R12).
set problems [compare_clock_units $::clock_units_before [clock_units $block]]
foreach problem [lrange $problems 0 19] {
    puts "Clock: $problem"
}
if {[llength $problems]} {
    utl::error FLW 950 "[llength $problems] gates or registers left their unit gate's branch"
}
puts "Clock: [dict size $::clock_units_before] gates and registers below their own unit gates"

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival, which exists only
# now, so the SDC is read again before the repair that
# SKIP_CTS_REPAIR_TIMING held back.
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Clock reconvergence pessimism removal is off for the setup repair. With
# it on, each timing update after a move took 42 s on run R9's tree (0.2 s
# with it off), and the stage's setup repair had not finished its first
# pass after 50 minutes in run R8. Off, the repair also counts the common
# clock path's derate (9 ps on R9's worst setup path), so it repairs a
# little more than sign-off needs and never less. Hold keeps the removal,
# because paths between neighbouring flops share most of their clock path.
sta::set_crpr_enabled 0
if {$::env(SETUP_REPAIR_PASSES) > 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
        -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(SETUP_REPAIR_PASSES) -skip_last_gasp
}
sta::set_crpr_enabled 1

# Chain trims on the placement estimate (trim_chains of CTS_TRIM_TCL),
# between the setup and the hold repair, in up to CTS_TRIM_PASSES passes
# (0: none): delay buffers come off the ends of the branch balance's
# chains where a branch's launch side fails setup against its capture
# side, or where its registers lie above the specification's spread (5%
# of the period, less 4 ps) over the earliest flop. Launch-side hold may
# fall to -30 ps, for the hold repair after it.
if {$::env(CTS_TRIM_PASSES) > 0} {
    source $::env(CTS_TRIM_TCL)
    set trimmed [trim_chains $block Clock $::env(CTS_TRIM_PASSES) [expr {0.05 * $::env(CORE_PERIOD) - 4.0}] -30.0 20.0 1]
    puts "Clock: $trimmed delay buffers trimmed"
}

if {!$::env(SKIP_HOLD_REPAIR)} {
    set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    source flow/scan_hold.tcl
    puts "Repair: [delay_scan_inputs $::env(HOLD_SLACK_MARGIN)] scan inputs delayed"
    puts "Repair: [delay_port_inputs $::env(HOLD_SLACK_MARGIN)] register inputs behind ports delayed"
    detailed_placement

    # Nets edited through odb stay marked stale until the estimate runs again
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
    set_dont_use $delay_cells
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

