# ============================================================================
# views_check.tcl : reads the hand-off views back
# ============================================================================

set view   $::env(VIEW)
set step   $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
set out    $::env(VIEWS_CHECK_OUT)

# Setup, hold and TNS may differ by this much (ps) between the views and
# the database, beyond the move of the reference registers (below). The
# slow corner matched to 1 fs on run R6.
set timing_tolerance 0.5

# The model's latest arrivals at the outputs of one clock may sit this far
# (ps) from the netlist's as a group, and each this far from the group's
# median. Corners differ by 20% or more of about 600 ps.
set model_offset    15.0
set model_tolerance 3.0

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$step eq "lef"} {
    read_lef $::env(TECH_LEF)
    read_lef $view.lef
    set master [[ord::get_db] findMaster denmark_rtr]
    if {$master eq "NULL"} {
        error "$view.lef has no macro denmark_rtr"
    }
    set signals 0
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            incr signals
        }
    }
    set dbu [[ord::get_db] getDbuPerMicron]
    puts [format "LEF: %s %.3f x %.3f um, %d signal pins, supplies %s" [$master getName] \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        $signals [join $supplies " "]]
    exit
}

# ----------------------------------------------------------------------------
# Corner and figures
# ----------------------------------------------------------------------------

source flow/views_corners.tcl
suppress_msg 1212
foreach library [corner_libraries $corner] {
    read_liberty $library
}

proc report_value {command pattern} {
    sta::redirect_string_begin
    {*}$command
    set text [sta::redirect_string_end]
    if {![regexp $pattern $text -> value]} {
        error "no figure in the output of $command: $text"
    }
    return $value
}

# Worst setup and hold slack, setup TNS and the unconstrained endpoints
proc timing_figures {} {
    set figures [dict create]
    dict set figures setup [report_value {report_worst_slack -max -digits 3} {worst slack max (\S+)}]
    dict set figures hold  [report_value {report_worst_slack -min -digits 3} {worst slack min (\S+)}]
    dict set figures tns   [report_value {report_tns -digits 3} {tns max (\S+)}]

    sta::redirect_string_begin
    check_setup -verbose
    set text [sta::redirect_string_end]
    set endpoints {}
    set warnings {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
            set section unconstrained
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            if {$section eq "unconstrained"} {
                lappend endpoints $name
            }
        } elseif {[string trim $line] ne ""} {
            set section other
            lappend warnings $line
        }
    }
    if {[info exists count] && $count != [llength $endpoints]} {
        error "check_setup gave $count unconstrained endpoints and listed [llength $endpoints]"
    }
    dict set figures unconstrained [lsort $endpoints]
    dict set figures warnings $warnings
    return $figures
}

proc figure_line {label figures} {
    return [format "%s: setup %s, hold %s, TNS %s ps, %d unconstrained endpoints" $label \
        [dict get $figures setup] [dict get $figures hold] [dict get $figures tns] \
        [llength [dict get $figures unconstrained]]]
}

# The register clock pin that each clock's port delays refer to
proc reference_pins {sdc_file} {
    set stream [open $sdc_file]
    set text [read $stream]
    close $stream
    set pins [dict create]
    foreach {- clock pin} [regexp -all -inline {_delay [^\n]*-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{(\S+)\}\]} $text] {
        dict set pins $clock $pin
    }
    return $pins
}

set database_file $out/database_${corner}_$mode.txt

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# The database with the flow's SPEF and the mode's own constraints, at the
# corner's macro derates
if {$step eq "database"} {
    file delete $database_file
    read_db $::env(VIEWS_DB)
    read_spef $::env(VIEWS_DB_SPEF)
    set ::clock_tree_built 1
    set ::env(FLOW_ROLE) $corner
    foreach sdc $::env(VIEWS_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    set figures [timing_figures]
    puts [figure_line "Database $corner $mode" $figures]
    foreach warning [dict get $figures warnings] {
        puts $warning
    }
    write_sdc -no_timestamp $out/database_${corner}_$mode.sdc
    dict set figures references [reference_pins $out/database_${corner}_$mode.sdc]
    if {![dict size [dict get $figures references]]} {
        error "the database's port delays name no reference register"
    }
    set stream [open $database_file.part w]
    puts $stream [dict remove $figures warnings]
    close $stream
    file rename -force $database_file.part $database_file
    exit
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

set model_library denmark_rtr_$::env(VIEWS_REVISION)_$corner
set outputs_file  $out/outputs_$corner.txt

if {$step eq "timing"} {
    if {![file exists $database_file]} {
        error "$database_file is missing, the database step did not run"
    }
    set stream [open $database_file]
    set database [read $stream]
    close $stream

    read_verilog $view.v
    link_design denmark_rtr
    puts "Netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

    read_spef ${view}_$corner.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "the parasitic annotation report was not read"
    }

    # Drivers without a load, such as the clock tree's dummy loads and unused
    # inputs, carry no parasitics and are not counted. A port's net has its name.
    set bare {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S.*)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [$pin net]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net eq "NULL" || ![llength $net]} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $outputs]} {
            lappend bare $name
        }
    }
    puts "Parasitics: $unannotated drivers unannotated, [llength $bare] of them with loads"
    if {[llength $bare]} {
        error "${view}_$corner.spef leaves loaded drivers without parasitics: [lrange $bare 0 9]"
    }

    # ------------------------------------------------------------------------
    # Mode constraints against the database
    # ------------------------------------------------------------------------

    # The mode SDC carries the slow corner's macro derates. Elsewhere the
    # macros' late derate is 1.1, which the top sets in the same way.
    read_sdc ${view}_$mode.sdc
    if {$corner ne "slow"} {
        set macros [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x28}]
        set_timing_derate -late -cell_delay 1.1 $macros
        set_timing_derate -late -cell_check 1.1 $macros
    }

    set figures [timing_figures]
    puts [figure_line "Views $corner $mode" $figures]
    puts [figure_line "Database $corner $mode" $database]
    set problems {}
    foreach warning [dict get $figures warnings] {
        lappend problems "check_setup: $warning"
    }

    # The mode SDCs keep the reference registers chosen at the slow corner.
    # At another corner the database's SDC may choose a neighbour, and the
    # port paths then move by the difference of their clock arrivals.
    if {![dict exists $database references]} {
        error "$database_file holds no reference registers"
    }
    set shift 0.0
    dict for {clock pin} [reference_pins ${view}_$mode.sdc] {
        if {![dict exists $database references $clock]} {
            lappend problems "the database's SDC has no reference register for $clock"
            continue
        }
        set theirs [dict get $database references $clock]
        if {$theirs ne $pin} {
            set apart [expr {abs([get_property [get_pins $pin] arrival_max_rise] \
                - [get_property [get_pins $theirs] arrival_max_rise])}]
            puts [format "Views: %s refers to %s, the database to %s, %.3f ps apart" $clock $pin $theirs $apart]
            set shift [expr {max($shift, $apart)}]
        }
    }
    foreach figure {setup hold tns} {
        set gap [expr {[dict get $figures $figure] - [dict get $database $figure]}]
        if {abs($gap) > $timing_tolerance + ($figure eq "tns" ? 0.0 : $shift)} {
            lappend problems [format "%s differs from the database's by %.3f ps" $figure $gap]
        }
    }
    set in_views    [dict create]
    set in_database [dict create]
    set ours   [dict get $figures unconstrained]
    set theirs [dict get $database unconstrained]
    foreach name $ours {
        dict set in_views $name 1
    }
    foreach name $theirs {
        dict set in_database $name 1
    }
    set extra   [lmap name $ours {expr {[dict exists $in_database $name] ? [continue] : $name}}]
    set missing [lmap name $theirs {expr {[dict exists $in_views $name] ? [continue] : $name}}]
    if {[llength $extra] || [llength $missing]} {
        lappend problems "unconstrained endpoints differ from the database's:\
            [llength $extra] more ([lrange $extra 0 4]), [llength $missing] fewer ([lrange $missing 0 4])"
    }

    # ------------------------------------------------------------------------
    # Unconstrained endpoints
    # ------------------------------------------------------------------------

    # A clock gate whose enable or test input is held at 1 passes only the
    # falling clock edge in OpenSTA, so the rising-edge registers behind it
    # neither launch nor capture. An endpoint is explained when its register
    # is clocked through such a gate, or when no launch reaches it. Any
    # other is a missing constraint.
    set gates [dict create]
    set behind 0
    set unreached 0
    set unexplained {}
    set traced [dict create]
    foreach name $ours {
        set pin [get_pins -quiet $name]
        set clock_pin {}
        if {[llength $pin]} {
            foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
                if {[get_property $candidate is_register_clock]} {
                    set clock_pin $candidate
                }
            }
        }
        if {[llength $clock_pin] && [get_property $clock_pin arrival_max_rise] eq "-INF"} {
            set net [get_nets -of_objects $clock_pin]
            set net_name [get_full_name $net]
            if {![dict exists $traced $net_name]} {
                set gate ""
                while {1} {
                    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                    if {[llength $driver] != 1} {
                        break
                    }
                    set cell [get_cells -of_objects $driver]
                    set master [get_property $cell ref_name]
                    if {[string match ICG* $master]} {
                        if {[get_property $driver arrival_max_rise] eq "-INF"} {
                            set gate [get_full_name $cell]
                        }
                        break
                    }
                    if {![regexp {^(BUF|INV|HB)} $master]} {
                        break
                    }
                    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
                }
                dict set traced $net_name $gate
            }
            set gate [dict get $traced $net_name]
            if {$gate ne ""} {
                dict set gates $gate 1
                incr behind
                continue
            }
        }
        # Ports have no arrival property, so an output port is judged by the
        # driver of its net, which has the port's name
        if {![llength $pin]} {
            set pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
        }
        if {[llength $pin] == 1 && [get_property $pin arrival_max_rise] eq "-INF" && [get_property $pin arrival_max_fall] eq "-INF"} {
            incr unreached
            continue
        }
        lappend unexplained $name
    }
    if {[llength $ours]} {
        puts "Shift: [llength $ours] unconstrained endpoints, $behind on registers behind\
            [dict size $gates] stopped clock gates, $unreached reached by no launch,\
            [llength $unexplained] unexplained"
    }
    if {[llength $unexplained]} {
        lappend problems "[llength $unexplained] unconstrained endpoints are not explained: [lrange $unexplained 0 9]"
    }
    if {$mode ne "shift" && [llength $ours]} {
        lappend problems "the $mode mode leaves [llength $ours] endpoints unconstrained"
    }

    # ------------------------------------------------------------------------
    # Output arrivals and model pins
    # ------------------------------------------------------------------------

    # The models are nominal, so the arrivals kept for them are taken
    # without derates
    if {$mode eq "func"} {
        unset_timing_derate
        set stream [open $outputs_file.part w]
        foreach min_max {max min} {
            sta::redirect_string_begin
            report_checks -path_delay $min_max -format end -to [all_outputs] \
                -group_path_count 100000 -endpoint_path_count 1
            set text [sta::redirect_string_end]
            set clock ""
            foreach line [split $text \n] {
                if {[regexp {^\S+ group (\S+)$} $line -> clock]} {
                    continue
                }
                if {[regexp {^(\S+) \(output\)\s+\S+\s+(\S+)\s+\S+} $line -> port arrival]} {
                    puts $stream "$min_max $port $clock $arrival"
                }
            }
        }
        close $stream
        file rename -force $outputs_file.part $outputs_file

        read_liberty ${view}_$corner.lib
        proc bit_names {objects} {
            set names {}
            set buses {}
            foreach object $objects {
                set name [get_property $object name]
                lappend names $name
                if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
                    dict set buses $bus 1
                }
            }
            return [lsort [lmap name $names {expr {[dict exists $buses $name] ? [continue] : $name}}]]
        }
        set ports [bit_names [get_ports *]]
        set pins  [bit_names [get_lib_pins $model_library/denmark_rtr/*]]
        puts "Model: $model_library/denmark_rtr, [llength $pins] pins for [llength $ports] netlist ports"
        foreach port $ports {
            if {$port ni $pins} {
                lappend problems "the model has no pin $port"
            }
        }
        foreach pin $pins {
            if {$pin ni $ports && $pin ni {VDD VSS}} {
                lappend problems "the model's pin $pin is no netlist port"
            }
        }
    }

    foreach problem $problems {
        puts "Problem: $problem"
    }
    if {[llength $problems]} {
        puts "FAIL timing $corner $mode"
        exit 1
    }
    puts "PASS timing $corner $mode"
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model is instantiated alone under the view's clocks, drivers and loads,
# and its arrivals at the outputs are compared with the netlist's
if {$step eq "model"} {
    if {![file exists $outputs_file]} {
        error "$outputs_file is missing, the timing step at $corner did not run"
    }
    set model ${view}_$corner.lib
    if {[info exists ::env(VIEWS_MODEL)]} {
        set model $::env(VIEWS_MODEL)
        puts "Fault $::env(VIEWS_FAULT) applied: $model"
    }
    read_liberty $model

    set buses [dict create]
    foreach pin [get_lib_pins $model_library/denmark_rtr/*] {
        set name [get_property $pin name]
        set direction [get_property $pin direction]
        if {$name in {VDD VSS}} {
            continue
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
            dict lappend buses $bus $index
            dict set directions $bus $direction
        } elseif {![dict exists $buses $name]} {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {name indices} $buses {
        set range ""
        if {[llength $indices]} {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend declarations "  [dict get $directions $name] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set wrapper $out/model_wrapper_$corner.v
    set stream [open $wrapper w]
    puts $stream "module denmark_rtr_wrapper ([join [dict keys $buses] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  denmark_rtr u_model (\n[join $connections ",\n"]\n  );"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design denmark_rtr_wrapper

    # Clocks, drivers and loads of the view's functional SDC
    set stream [open ${view}_func.sdc]
    foreach line [split [read $stream] \n] {
        if {[regexp {^(create_clock|set_driving_cell|set_load) } $line]} {
            eval $line
        }
    }
    close $stream
    set_propagated_clock [all_clocks]

    set netlist [dict create]
    set stream [open $outputs_file]
    foreach line [split [read $stream] \n] {
        if {[llength $line] == 4} {
            lassign $line min_max port clock arrival
            dict set netlist $min_max $port $arrival
            dict set clocks $port $clock
        }
    }
    close $stream
    dict for {port clock} $clocks {
        set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }

    # Model and netlist arrivals by bound and clock
    set problems {}
    set gaps [dict create]
    foreach min_max {max min} {
        sta::redirect_string_begin
        report_checks -path_delay $min_max -format end -to [all_outputs] \
            -group_path_count 100000 -endpoint_path_count 1
        set text [sta::redirect_string_end]
        set arrivals [dict create]
        foreach line [split $text \n] {
            if {[regexp {^(\S+) \(output\)\s+\S+\s+(\S+)\s+\S+} $line -> port arrival]} {
                dict set arrivals $port $arrival
            }
        }
        dict for {port expected} [dict get $netlist $min_max] {
            if {![dict exists $arrivals $port]} {
                lappend problems "the model gives no $min_max arrival at $port"
                continue
            }
            dict lappend gaps "$min_max [dict get $clocks $port]" \
                [list [expr {[dict get $arrivals $port] - $expected}] $port]
        }
        dict for {port arrival} $arrivals {
            if {![dict exists $netlist $min_max $port]} {
                lappend problems "the model gives a $min_max arrival at $port, which the netlist does not"
            }
        }
    }
    foreach clock [lsort -unique [dict values $clocks]] {
        puts [format "Model: clock pin %s at %s ps, rising, with the view's driving cell" $clock \
            [get_property [get_pins u_model/$clock] arrival_max_rise]]
    }
    if {![dict size $gaps]} {
        lappend problems "no output arrival was compared"
    }

    # Every output of one clock is offset alike by the clock port's driver,
    # because the model's clock tree path is a scalar taken with an ideal
    # clock at the port. The offset is bounded and the spread about it is
    # the model's own error.
    dict for {key list} $gaps {
        lassign $key min_max clock
        set sorted [lsort -real -index 0 $list]
        set offset [lindex $sorted [expr {[llength $sorted] / 2}] 0]
        lassign [lindex $sorted 0] low low_port
        lassign [lindex $sorted end] high high_port
        puts [format "Model: %s arrivals on %s, %d outputs, model less netlist %.2f to %.2f ps, median %.2f" \
            $min_max $clock [llength $sorted] $low $high $offset]
        if {$min_max eq "max"} {
            if {abs($offset) > $model_offset} {
                lappend problems [format "max arrivals on %s are offset by %.2f ps from the netlist's" $clock $offset]
            }
            foreach item $sorted {
                lassign $item gap port
                if {abs($gap - $offset) > $model_tolerance} {
                    lappend problems [format "max arrival at %s is %.2f ps off the netlist's, %.2f off the median" \
                        $port $gap [expr {$gap - $offset}]]
                }
            }
        } elseif {$low < -$model_offset} {
            lappend problems [format "min arrival at %s is %.2f ps earlier than the netlist's" $low_port [expr {-$low}]]
        }
    }
    if {[llength $problems] > 20} {
        set problems [concat [lrange $problems 0 19] [list "and [expr {[llength $problems] - 20}] more"]]
    }
    foreach problem $problems {
        puts "Problem: $problem"
    }
    if {[llength $problems]} {
        puts "FAIL model $corner"
        exit 1
    }
    puts "PASS model $corner"
    exit
}

error "VIEWS_STEP must be lef, database, timing or model"
