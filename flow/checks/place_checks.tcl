# ============================================================================
# place_checks.tcl : constraints, macros and supply after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set mode  $::env(CHECK_MODE)
set sdc   constraints/$mode.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

if {[info exists ::env(FAULT)]} {
    source flow/checks/faults.tcl
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object that the SDC names must exist. The output is captured in the
# global scope, as with_output_to_variable evaluates in a scope of its own.
sta::redirect_string_begin
set sdc_code [catch {read_sdc $sdc} sdc_error]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_code} {
    fail "$sdc: $sdc_error"
}
foreach line [split $sdc_log \n] {
    if {[regexp {not found} $line]} {
        fail "$sdc: $line"
    }
}

# check_setup must be clean. OpenSTA passes no edge through a clock gate
# whose test input is held at 1, which would leave every gated register
# unclocked in shift (sign-off times them). Here the gates' test pins are
# held at 0 instead, so the clock passes and the port budgets are checked.
if {$mode eq "shift"} {
    suppress_message STA 1521
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} {
        set_case_analysis 0 [get_pins -of_objects $gates -filter "direction == input && name == SE"]
    }
}
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
set findings {}
foreach line [split $setup_log \n] {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
        dict set findings $heading {}
    } elseif {[regexp {^\s+(\S+)$} $line -> item]} {
        dict lappend findings $heading $item
    }
}
dict for {heading items} $findings {
    fail "$mode: $heading [lrange $items 0 4]"
}
puts "check_setup ($mode): [dict size $findings] findings"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Fixed, inside the core, on the manufacturing grid and apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name is not inside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Every supply pin of every instance is on its net, and each net's grid is
# one connected piece that reaches the macros' pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach supply {VDD VSS} {
    sta::redirect_string_begin
    set grid_code [catch {check_power_grid -net $supply -floorplanning} grid_result]
    set grid_log [sta::redirect_string_end]
    puts -nonewline $grid_log
    if {$grid_code || [regexp {WARNING|ERROR} $grid_log]} {
        fail "check_power_grid $supply: [lindex [split [string trim "$grid_log $grid_result"] \n] 0]"
    }
}

if {$failures} {
    puts "Place checks ($mode): $failures failed"
    exit 1
}
puts "Place checks ($mode): all passed"
