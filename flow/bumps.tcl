# ============================================================================
# bumps.tcl : supply feed points for sign-off's drop analysis
# ============================================================================

# Each rail has bumps on a BUMP_PITCH square grid from the core origin, VDD
# at BUMP_VDD_OFFSET and VSS at BUMP_VSS_OFFSET in both directions. A bump
# feeds its rail's M9 straps under its BUMP_PAD square pad, so a point is
# written every 4 um along each such strap. The result is a [power] table
# for the sign-off configuration.

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set left   [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right  [expr {[$core xMax] / double($dbu)}]
set top    [expr {[$core yMax] / double($dbu)}]
set pitch  $::env(BUMP_PITCH)
set pad    [expr {$::env(BUMP_PAD) / 2.0}]
set step   4.0

set output $::env(RESULTS_DIR)/power_sources.toml
set file [open $output w]
puts $file "\[power\]"
foreach {supply offset} [list VDD $::env(BUMP_VDD_OFFSET) VSS $::env(BUMP_VSS_OFFSET)] {
    set straps {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
                    [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
            }
        }
    }
    set points {}
    set bumps 0
    for {set x [expr {$left + $offset}]} {$x < $right} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$bottom + $offset}]} {$y < $top} {set y [expr {$y + $pitch}]} {
            incr bumps
            set fed 0
            foreach strap $straps {
                lassign $strap strap_left strap_right strap_bottom strap_top
                if {$strap_right < $x - $pad || $strap_left > $x + $pad} continue
                set centre [expr {($strap_left + $strap_right) / 2.0}]
                set low  [expr {max($y - $pad, $strap_bottom)}]
                set high [expr {min($y + $pad, $strap_top)}]
                for {set point $low} {$point <= $high + 1e-6} {set point [expr {$point + $step}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $centre $point]
                    set fed 1
                }
            }
            if {!$fed} {
                utl::error FLW 941 [format "no %s strap under the bump at %.1f, %.1f" $supply $x $y]
            }
        }
    }
    puts $file "sources.$supply = \[\n    [join $points ",\n    "],\n\]"
    puts "Bumps: $bumps for $supply, [llength $points] feed points"
}
close $file
puts "Bumps: written to $output"
