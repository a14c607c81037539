# ============================================================================
# clock_tree.tcl : clock insertion delay at the registers, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] common.tcl]

set corner     $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set result     $::env(CLOCK_RESULT)
file delete -force $result

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(OWN_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees and fault
# ----------------------------------------------------------------------------

# Nets and buffers from a clock port through buffers, inverters and gates
proc tree_walk {net nets_name buffers_name} {
    upvar $nets_name nets $buffers_name buffers
    lappend nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
            continue
        }
        if {[regexp {^BUF} $master]} {
            lappend buffers $inst
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                tree_walk [$output getNet] nets buffers
            }
        }
    }
}

foreach clock {core_clk axi_clk} {
    set tree_nets($clock)    {}
    set tree_buffers($clock) {}
    tree_walk [[$block findBTerm $clock] getNet] tree_nets($clock) tree_buffers($clock)
}

# Fault: every buffer of the axi_clk tree becomes a hold buffer of the same
# flavour, which delays that tree alone. Pins and parasitics are unchanged.
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    if {$::env(FAULT) ne "axi_tree_slow"} {
        fail "clock tree" "unknown fault $::env(FAULT)"
    }
    set swapped 0
    foreach inst $tree_buffers(axi_clk) {
        regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
        if {[$inst swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_$flavour]]} {
            incr swapped
        }
    }
    if {$swapped == 0} {
        fail "clock tree" "fault axi_tree_slow found no buffer on axi_clk"
    }
    puts "Fault axi_tree_slow applied: $swapped axi_clk tree buffers made hold buffers"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The derates of the SDC are set back to 1, so that insertion delay and
# skew are nominal at each corner rather than early or late.
set ::env(FLOW_ROLE) $corner
read_sdc constraints/func.sdc
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_propagated_clock [all_clocks]

switch -glob -- $parasitics {
    extract {
        # As in flow/eco.tcl: the cuts get the platform's via resistance,
        # and the SPEF is read back, since extract_parasitics alone leaves
        # the timer without parasitics on part of the nets (4,786 clock
        # nets on run R5)
        foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set spef [file rootname $::env(CLOCK_RESULT)].spef
        write_spef $spef
        read_spef $spef
        set source "extract_parasitics with the platform's rules"
    }
    estimate {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set source "placement estimate (not a routed figure)"
    }
    *.spef {
        if {![file exists $parasitics]} {
            fail "clock tree" "$parasitics is missing"
        }
        read_spef $parasitics
        set source $parasitics
    }
    default {
        fail "clock tree" "CLOCK_PARASITICS must be a .spef file, extract or estimate"
    }
}

# Every net of both trees must carry parasitics. The report names the
# drivers of nets without them.
if {$parasitics ne "estimate"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
        fail "clock tree" "the parasitic annotation report was not read"
    }
    set unannotated {}
    foreach line [split $annotation \n] {
        dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
    set bare 0
    foreach clock {core_clk axi_clk} {
        if {[dict exists $unannotated $clock]} {
            incr bare
        }
        foreach net $tree_nets($clock) {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    if {[dict exists $unannotated $driver]} {
                        incr bare
                    }
                }
            }
        }
    }
    puts "Parasitics: $unannotated_count drivers unannotated, $bare of them in the clock trees"
    if {$bare} {
        fail "clock tree" "$bare clock tree nets have no parasitics from $source"
    }
}

# ----------------------------------------------------------------------------
# Arrival at every register clock pin
# ----------------------------------------------------------------------------

set flops [get_cells -quiet -filter "ref_name =~ SDF* || ref_name =~ DFF*" *]
if {[llength $flops] == 0} {
    fail "clock tree" "the database has no registers"
}

set unclocked 0
foreach clock {core_clk axi_clk} {
    set arrivals($clock) {}
}
foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        incr unclocked
        continue
    }
    set name [get_property [lindex $clocks 0] name]
    lappend arrivals($name) [get_property $pin arrival_max_rise]
}

set lines [list "parasitics $source"]
foreach clock {core_clk axi_clk} {
    set values $arrivals($clock)
    if {[llength $values] == 0} {
        fail "clock tree" "no register is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s %s %d %.2f %.2f %.2f" $corner $clock [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    lappend lines $line
    puts "Clock: $line"
}
lappend lines "unclocked $unclocked"

set out [open $result w]
puts $out [join $lines \n]
close $out
