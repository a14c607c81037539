# ============================================================================
# floorplan_targets.tcl : placed design against floorplan and scan targets
# ============================================================================

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(FAULT)]} {
    source flow/checks/faults.tcl
}

set block     [ord::get_db_block]
set tech      [[ord::get_db] getTech]
set dbu       [$block getDbUnitsPerMicron]
set clearance $::env(MACRO_EDGE_CLEARANCE)
set failures  0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc um {value} {
    expr {$value / double($::dbu)}
}

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells grow by ROUTED_GROWTH from placement to routing; taps and macros stay
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set placed    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set projected [expr {100.0 * ($cell_area * (1.0 + $::env(ROUTED_GROWTH)) + $tap_area + $macro_area) / $core_area}]
puts [format "Utilization: %.2f%% placed, %.2f%% projected once routed, target %s%%, limit %s%%" \
    $placed $projected $::env(ROUTED_UTILIZATION) $::env(ROUTED_UTILIZATION_MAX)]
if {$projected > $::env(ROUTED_UTILIZATION_MAX)} {
    fail [format "projected utilization %.2f%% is above %s%%" $projected $::env(ROUTED_UTILIZATION_MAX)]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Port groups in order along each edge: west to east on north and south,
# north to south on east and west; test, clock and reset ports form one group
set edge_groups {
    north {xp_ xn_ yp_}
    south {yn_ zp_ zn_}
    east  {a_ bp_ bn_ c_}
    west  {inj_ ej_ s_axi_ other}
}
set prefixes {}
foreach {edge groups} $edge_groups {
    foreach group $groups {
        dict set expected_edge $group $edge
        if {$group ne "other"} {
            lappend prefixes $group
        }
    }
}

proc pin_edge {box} {
    global die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    return inside
}

set along [dict create north {} south {} east {} west {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name  [$bterm getName]
    set group other
    foreach prefix $prefixes {
        if {[string match ${prefix}* $name]} {
            set group $prefix
        }
    }
    set box  [$bterm getBBox]
    set edge [pin_edge $box]
    if {$edge ne [dict get $expected_edge $group]} {
        fail "$name is on the $edge edge, not [dict get $expected_edge $group]"
        continue
    }
    if {$edge in {north south}} {
        dict lappend along $edge [list [um [$box xMin]] $group $name]
    } else {
        dict lappend along $edge [list [expr {-[um [$box yMin]]}] $group $name]
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
                fail "$name has a pin on [[$pin_box getTechLayer] getName]"
            }
        }
    }
}

# One contiguous run per group, in the listed order
foreach {edge groups} $edge_groups {
    set runs {}
    foreach pin [lsort -real -index 0 [dict get $along $edge]] {
        if {[lindex $runs end] ne [lindex $pin 1]} {
            lappend runs [lindex $pin 1]
        }
    }
    if {$runs ne $groups} {
        fail "the $edge edge has the groups {$runs}, expected {$groups}"
    }
}

# Extent along its edge of the pins with a prefix
proc pin_span {prefix} {
    global block
    set positions {}
    foreach bterm [$block getBTerms] {
        if {![string match ${prefix}* [$bterm getName]]} continue
        set box [$bterm getBBox]
        if {[pin_edge $box] in {north south}} {
            lappend positions [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        } else {
            lappend positions [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set positions [lsort -real $positions]
    list [lindex $positions 0] [lindex $positions end]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Flush means within one M4 track of the core edge. Rows run east-west, so
# towards a macro on the east or west a gap of both halos at most leaves no
# row, and a macro above or below only shortens the stack of full rows.
set flush 0.05
set halo  $::env(MACRO_ROWS_HALO_X)
set third_width  [expr {($core_right - $core_left) / 3.0}]
set third_height [expr {($core_top - $core_bottom) / 3.0}]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

# Gap from a macro's side to the core edge or to the nearest macro facing it
proc side_gap {side left bottom right top} {
    global boxes core_left core_right core_bottom core_top
    switch $side {
        west  { set gap [expr {$left - $core_left}] }
        east  { set gap [expr {$core_right - $right}] }
        south { set gap [expr {$bottom - $core_bottom}] }
        north { set gap [expr {$core_top - $top}] }
    }
    set neighbour 0
    foreach other $boxes {
        lassign $other - other_left other_bottom other_right other_top
        set across_x [expr {$other_left < $right && $left < $other_right}]
        set across_y [expr {$other_bottom < $top && $bottom < $other_top}]
        switch $side {
            west  { set distance [expr {$across_y && $other_right <= $left ? $left - $other_right : 1e9}] }
            east  { set distance [expr {$across_y && $other_left >= $right ? $other_left - $right : 1e9}] }
            south { set distance [expr {$across_x && $other_top <= $bottom ? $bottom - $other_top : 1e9}] }
            north { set distance [expr {$across_x && $other_bottom >= $top ? $other_bottom - $top : 1e9}] }
        }
        if {$distance < $gap} {
            set gap $distance
            set neighbour 1
        }
    }
    list $gap $neighbour
}

set macros 0
foreach entry $boxes {
    lassign $entry inst left bottom right top
    incr macros
    set name   [$inst getName]
    set orient [$inst getOrient]

    if {$orient ni {R0 MY}} {
        fail "$name is in $orient, not R0 or MY"
    }
    if {$left < $core_left - $flush || $right > $core_right + $flush ||
        $bottom < $core_bottom - $flush || $top > $core_top + $flush} {
        fail "$name is not inside the core"
    }

    set flush_edges {}
    foreach side {west east south north} {
        lassign [side_gap $side $left $bottom $right $top] gap neighbour
        if {!$neighbour && $gap <= $flush} {
            lappend flush_edges $side
        } elseif {$neighbour && ($side in {north south} || $gap <= 2 * $halo + $flush)} {
            continue
        } elseif {$gap < $clearance} {
            fail [format "%s is %.2f um from the %s on its %s, neither flush nor %s um clear" \
                $name $gap [expr {$neighbour ? "next macro" : "core edge"}] $side $clearance]
        }
    }

    if {$right > $core_left + $third_width && $left < $core_right - $third_width &&
        $top > $core_bottom + $third_height && $bottom < $core_top - $third_height} {
        fail "$name reaches into the centre third of the core"
    }

    # Side, pin span and pin edge towards the core
    if {[regexp {u_input_([a-z]+)} $name -> link]} {
        set prefix ${link}_
    } else {
        set prefix inj_
    }
    set edge [dict get $expected_edge $prefix]
    if {$edge ni $flush_edges} {
        fail "$name is not flush with the $edge core edge of its ${prefix} pins"
    }
    lassign [pin_span $prefix] span_low span_high
    if {$edge in {north south}} {
        lassign [list $left $right] low high
    } else {
        lassign [list $bottom $top] low high
    }
    if {$low < $span_low - $flush || $high > $span_high + $flush} {
        fail [format "%s spans %.1f to %.1f um, outside the %s pins' %.1f to %.1f um" \
            $name $low $high $prefix $span_low $span_high]
    }
    set pins_west [expr {$orient eq "R0"}]
    set centre_x  [expr {($left + $right) / 2.0}]
    set core_x    [expr {($core_left + $core_right) / 2.0}]
    if {$pins_west != ($centre_x > $core_x)} {
        fail "$name in $orient has its pin edge away from the core"
    }
}
if {$macros != 13} {
    fail "$macros macros, expected 13"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The net's source port, through buffers
proc source_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {} || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
            fail "$name has SE off scan_en"
        }
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            fail "$name has SI open"
        }
    } elseif {[string match DFFASRHQN* $master]} {
        if {![string match *reset_sync* $name]} {
            fail "$name is an asynchronous flop outside the reset synchronizers"
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        fail "$name is a plain $master"
    }
}
puts "Scan: $scan_flops scan flops"

# Chains: each from scan_in[i] through SI and QN pins to scan_out[i], in one
# clock domain, of similar length within a domain, and never ending on a
# synchronizer's first stage, which must be followed by its second stage
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# The scan flop whose SI the net reaches, through buffers
proc next_flop {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set flops {}
        set buffers {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$name eq "SI"} {
                lappend flops [$iterm getInst]
            } elseif {[string match BUF* $master] && [$iterm isInputSignal]} {
                lappend buffers [$iterm getInst]
            }
        }
        if {[llength $flops] > 1} {
            return "many"
        }
        if {[llength $flops] == 1} {
            return [lindex $flops 0]
        }
        if {[llength $buffers] != 1} {
            return {}
        }
        set net [[[lindex $buffers 0] findITerm Y] getNet]
    }
    return {}
}

# The scan flop whose D pin a flop's output feeds, past one inverter or buffer
proc d_follower {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    foreach iterm [[lindex $nets 0] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]]} {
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
    return {}
}

# Whether the net reaches the port, through port buffers and the AND gate
# that holds scan_out low outside shift
proc drives_port {net name {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    if {$depth < 16} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|AND2)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [drives_port $output $name [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set chain_total 0
while {[$block findBTerm "scan_in\[$chain_total\]"] ne "NULL"} {
    incr chain_total
}
set chained 0
set lengths [dict create]
for {set index 0} {$index < $chain_total} {incr index} {
    set net    [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set domain {}
    set last   {}
    while {$net ne "NULL" && $net ne ""} {
        if {$length > 0 && [drives_port $net "scan_out\[$index\]"]} {
            break
        }
        set flop [next_flop $net]
        if {$flop eq {} || $flop eq "many"} {
            fail "chain $index breaks after $length flops at net [$net getName]"
            set last {}
            break
        }
        set clock [clock_port [[$flop findITerm CLK] getNet]]
        if {$domain eq {}} {
            set domain $clock
        } elseif {$clock ne $domain} {
            fail "chain $index mixes $domain and $clock at [$flop getName]"
        }
        if {$last ne {} && [string match *sync*stage1* [$last getName]] && [d_follower $last] ne $flop} {
            fail "chain $index goes from synchronizer stage [$last getName] to [$flop getName]"
        }
        set last $flop
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$last ne {} && [string match *sync*stage1* [$last getName]]} {
        fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    if {$last ne {} && ($net eq "NULL" || ![drives_port $net "scan_out\[$index\]"])} {
        fail "chain $index does not reach scan_out\[$index\]"
    }
    incr chained $length
    dict lappend lengths $domain $length
    puts "Scan: chain $index on $domain, $length flops"
}
if {$chain_total == 0} {
    fail "no scan_in ports"
}
if {$chained != $scan_flops} {
    fail "$chained flops on chains, $scan_flops scan flops"
}
dict for {domain values} $lengths {
    set mean [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
    foreach length $values {
        if {abs($length - $mean) > 0.2 * $mean} {
            fail "a $domain chain of $length flops against a mean of [format %.0f $mean]"
        }
    }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals on M1 to M7, M8 and M9 for the supply alone
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
    fail "signals are routed up to $::env(MAX_ROUTING_LAYER), not M7"
}
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] < 1} {
    fail "signals start on $::env(MIN_ROUTING_LAYER)"
}
foreach supply {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                lappend layers [[$wire getTechLayer] getName]
            }
        }
    }
    foreach layer {M8 M9} {
        if {$layer ni $layers} {
            fail "$supply has no straps on $layer"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getSWires]] == 0} continue
    fail "signal net [$net getName] has special wiring"
}

# Netlist names. A net named like an instance cannot be written as
# Verilog, where wires and instances share one name space.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        fail "net [$net getName] has the name of an instance"
    }
}

if {$failures} {
    puts "Floorplan targets: $failures failed"
    exit 1
}
puts "Floorplan targets: all met"
