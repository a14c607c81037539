# ============================================================================
# change_map.tcl : locations of the instances that an ECO list names
# ============================================================================

# Reads CHANGE_DB and a list (CHANGE_LIST) whose lines start with an
# instance name and a kind ('#' lines are left out), and writes to
# CHANGE_OUT one line 'kind x y' (um, the instance's centre) for each
# instance found in CHANGE_DB, then the die as 'die x0 y0 x1 y1'. An
# instance that CHANGE_DB lacks is counted and named on stdout; the script
# fails if none is found.
read_db $::env(CHANGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CHANGE_OUT) w]
set found 0
set missing 0
set file [open $::env(CHANGE_LIST)]
foreach line [split [read $file] \n] {
    if {[string index $line 0] eq "#" || [llength $line] < 2} continue
    lassign $line name kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[incr missing] <= 5} { puts "Map: $name not in [file tail $::env(CHANGE_DB)]" }
        continue
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f" $kind [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr found
}
close $file
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
close $out
puts "Map: $found instances placed, $missing not found"
if {!$found} { error "no instance of $::env(CHANGE_LIST) is in $::env(CHANGE_DB)" }
