# ============================================================================
# macros.tcl : buffer and map macros placed beside their ports
# ============================================================================

set block     [ord::get_db_block]
set tech      [[ord::get_db] getTech]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set die       [$block getDieArea]
set clearance $::env(MACRO_EDGE_CLEARANCE)
set halo      $::env(MACRO_ROWS_HALO_X)

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# M4 pins must land on M4 tracks, which fixes the macro's y modulo the pitch
set m4_grid  [$block findTrackGrid [$tech findLayer M4]]
set m4_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / double($dbu)}]
set m4_first [expr {[lindex [$m4_grid getGridY] 0] / double($dbu)}]

proc track_phase {master} {
    global dbu m4_pitch m4_first
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        return [expr {fmod($m4_first - $pin_y + 100.0 * $m4_pitch, $m4_pitch)}]
    }
}

# The track position nearest to y, rounded up or down
proc snap_y {y phase direction} {
    global m4_pitch
    set steps [expr {($y - $phase) / $m4_pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$phase + $steps * $m4_pitch}
}

# Edge and extent along it of the pins that match a pattern
proc pin_span {pattern} {
    global block dbu die
    set side {}
    set positions {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        if {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } else {
            set edge west
        }
        if {$side ne {} && $edge ne $side} {
            utl::error FLW 921 "$pattern has pins on the $side and $edge edges"
        }
        set side $edge
        if {$edge in {north south}} {
            lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
            lappend positions [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    set positions [lsort -real $positions]
    list $side [lindex $positions 0] [lindex $positions end]
}

# Corners along an edge for a macro spanning across_low to across_high
# across it. A macro already placed on the neighbouring edge stands in for
# the core corner, with both halos between them.
proc corners {side across_low across_high} {
    global block dbu halo core_left core_right core_bottom core_top
    if {$side in {north south}} {
        set low $core_left
        set high $core_right
    } else {
        set low $core_bottom
        set high $core_top
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {$side in {north south}} {
            lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] a_low a_high b_low b_high
        } else {
            lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] a_low a_high b_low b_high
        }
        set a_low  [expr {$a_low / double($dbu) - 2 * $halo}]
        set a_high [expr {$a_high / double($dbu) + 2 * $halo}]
        if {$a_high <= $across_low || $a_low >= $across_high} continue
        set b_low  [expr {$b_low / double($dbu)}]
        set b_high [expr {$b_high / double($dbu)}]
        if {$b_low - $low < 1e-6} {
            set low [expr {max($low, $b_high + 2 * $halo)}]
        }
        if {$high - $b_high < 1e-6} {
            set high [expr {min($high, $b_low - 2 * $halo)}]
        }
    }
    list $low $high
}

# Lower end along the edge of a macro centred on a target, inside its pin
# span. A macro is flush with a corner or MACRO_EDGE_CLEARANCE from it,
# because shorter rows beside it would get no taps.
proc along_edge {target length span_low span_high corner_low corner_high} {
    global clearance
    set low [expr {$target - $length / 2.0}]
    set low [expr {max($low, $span_low)}]
    set low [expr {min($low, $span_high - $length)}]
    if {$low - $corner_low < $clearance} {
        set low [expr {$span_low <= $corner_low ? $corner_low : $corner_low + $clearance}]
    }
    if {$corner_high - ($low + $length) < $clearance} {
        set low [expr {$span_high >= $corner_high ? $corner_high - $length : $corner_high - $clearance - $length}]
    }
    if {$low < max($span_low, $corner_low) - 1e-6 || $low + $length > min($span_high, $corner_high) + 1e-6} {
        utl::error FLW 922 "no place between $span_low and $span_high for a macro of $length um"
    }
    return $low
}

# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------

# Stacked x, y, z from the top beside the injection pins, flush with the
# west core edge, pins east
set map_gap 1.08
set maps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
        lappend maps [list [$inst getName] $inst]
    }
}
set maps       [lsort -index 0 $maps]
set map_master [[lindex $maps 0 1] getMaster]
set map_width  [expr {[$map_master getWidth] / double($dbu)}]
set map_height [expr {[$map_master getHeight] / double($dbu)}]
set map_phase  [track_phase $map_master]
set stack      [expr {[llength $maps] * $map_height + ([llength $maps] - 1) * $map_gap}]

lassign [pin_span "inj_*"] side span_low span_high
if {$side ne "west"} {
    utl::error FLW 924 "the injection pins are on the $side edge, the maps expect west"
}
lassign [corners west $core_left [expr {$core_left + $map_width}]] corner_low corner_high
set bottom [along_edge [expr {($span_low + $span_high) / 2.0}] $stack \
    $span_low $span_high $corner_low $corner_high]
set y [expr {$bottom + $stack - $map_height}]
foreach map $maps {
    set y [snap_y $y $map_phase down]
    place_macro -macro_name [lindex $map 0] -location [list $core_left $y] -orientation MY
    set y [expr {$y - $map_height - $map_gap}]
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Each at its link's edge, flush with the core edge, as near its rx pins as
# the span allows. Only R0 and MY keep the M4 pins on a vertical edge, and
# the pins face the core.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeregfile_64x64"} continue
    set name [$inst getName]
    if {![regexp {u_input_([a-z]+)} $name -> link]} {
        utl::error FLW 923 "$name is in no input unit"
    }
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set phase  [track_phase $master]

    lassign [pin_span "${link}_*"] side span_low span_high
    lassign [pin_span "${link}_rx_*"] - rx_low rx_high
    set target [expr {($rx_low + $rx_high) / 2.0}]

    switch $side {
        north - south {
            if {$side eq "north"} {
                set y [snap_y [expr {$core_top - $height}] $phase down]
            } else {
                set y [snap_y $core_bottom $phase up]
            }
            lassign [corners $side $y [expr {$y + $height}]] corner_low corner_high
            set x [along_edge $target $width $span_low $span_high $corner_low $corner_high]
            set centre [expr {($core_left + $core_right) / 2.0}]
            set orientation [expr {$x + $width / 2.0 < $centre ? "MY" : "R0"}]
        }
        east - west {
            set x [expr {$side eq "east" ? $core_right - $width : $core_left}]
            lassign [corners $side $x [expr {$x + $width}]] corner_low corner_high
            set y [along_edge $target $height $span_low $span_high $corner_low $corner_high]
            set y [snap_y $y $phase [expr {$y - $corner_low < $clearance + $m4_pitch ? "up" : "down"}]]
            set orientation [expr {$side eq "east" ? "R0" : "MY"}]
        }
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# About 800 macro inputs need some 50 ps of hold, up to five buffers each,
# and those buffers belong next to the pins. A soft blockage along each pin
# edge keeps global placement out, so legalization still finds room there.
# MACRO_PIN_KEEPOUT um of rows beyond the halo, at about a third of their
# area, holds ~25 um2 per buffer macro: five BUFx2 for each of its ~80
# hold-critical inputs.
set reach [expr {$halo + $::env(MACRO_PIN_KEEPOUT)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box    [$inst getBBox]
    set left   [expr {[$box xMin] / double($dbu)}]
    set right  [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    # R0 has the pins on the west edge, MY on the east edge
    if {[$inst getOrient] eq "R0"} {
        set region [list [expr {$left - $reach}] $bottom $left $top]
    } else {
        set region [list $right $bottom [expr {$right + $reach}] $top]
    }
    create_blockage -region $region -soft
}
