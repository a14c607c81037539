# ============================================================================
# pins.tcl : port pins by side, one contiguous group per port
# ============================================================================

# Each side lists its layer and its port groups in order, west to east on
# the north and south edges and north to south on the east and west edges.
# Pins go on the tracks of the side's layer, evenly spread between corner
# margins, so every group is contiguous.
set sides {
    north M7 {{xp_*} {xn_*} {yp_*}}
    south M7 {{yn_*} {zp_*} {zn_*}}
    east  M6 {{a_*} {bp_*} {bn_*} {c_*}}
    west  M6 {{inj_*} {ej_*} {s_axi_*} {*_clk *_rst_n test_mode scan_*}}
}
set corner_margin 1.08
set pin_length    0.192

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set placed [dict create]
foreach {side layer_name groups} $sides {
    set layer [$tech findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]

    # Ports in edge order, bus bits by index
    set names {}
    foreach group $groups {
        foreach pattern $group {
            set matches {}
            foreach bterm [$block getBTerms] {
                if {[string match $pattern [$bterm getName]]} {
                    lappend matches [$bterm getName]
                }
            }
            foreach port [lsort -dictionary $matches] {
                if {[dict exists $placed $port]} {
                    utl::error FLW 911 "$port matches two pin groups"
                }
                dict set placed $port $side
                lappend names $port
            }
        }
    }

    # Tracks along the edge, in um
    set grid [$block findTrackGrid $layer]
    if {$side in {north south}} {
        set tracks [$grid getGridX]
        set low  [expr {[$die xMin] / double($dbu) + $corner_margin}]
        set high [expr {[$die xMax] / double($dbu) - $corner_margin}]
    } else {
        set tracks [lreverse [$grid getGridY]]
        set low  [expr {[$die yMin] / double($dbu) + $corner_margin}]
        set high [expr {[$die yMax] / double($dbu) - $corner_margin}]
    }
    set usable {}
    foreach track $tracks {
        set position [expr {$track / double($dbu)}]
        if {$position >= $low && $position <= $high} {
            lappend usable $position
        }
    }
    set count [llength $names]
    if {$count > [llength $usable]} {
        utl::error FLW 912 "$side edge has $count pins for [llength $usable] tracks"
    }

    set step [expr {([llength $usable] - 1) / double(max($count - 1, 1))}]
    set die_low_x  [expr {[$die xMin] / double($dbu)}]
    set die_high_x [expr {[$die xMax] / double($dbu)}]
    set die_low_y  [expr {[$die yMin] / double($dbu)}]
    set die_high_y [expr {[$die yMax] / double($dbu)}]
    for {set index 0} {$index < $count} {incr index} {
        set position [lindex $usable [expr {int(round($index * $step))}]]
        switch $side {
            north { set location [list $position $die_high_y]; set size [list $width $pin_length] }
            south { set location [list $position $die_low_y];  set size [list $width $pin_length] }
            east  { set location [list $die_high_x $position]; set size [list $pin_length $width] }
            west  { set location [list $die_low_x $position];  set size [list $pin_length $width] }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer_name \
            -location $location -pin_size $size -force_to_die_boundary
    }
    puts "Pins: $count on the $side edge ($layer_name)"
}

foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![dict exists $placed $port]} {
        utl::error FLW 913 "$port belongs to no pin group"
    }
}
