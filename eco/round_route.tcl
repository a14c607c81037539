# ============================================================================
# round_route.tcl : detailed routing, fill and supplies of a round
# ============================================================================

# The router runs in a session of its own, without the timer and the
# parasitics of both corners, which take about 6 GB of the round's session
source $::env(SCRIPTS_DIR)/load.tcl
set from_snapshot [expr {[info exists ::env(ROUND_ROUTE_SNAPSHOT)] && $::env(ROUND_ROUTE_SNAPSHOT) ne ""}]
log_cmd read_db [expr {$from_snapshot ? $::env(ROUND_ROUTE_SNAPSHOT) : $::env(ROUND_PLACED)}]
set block [ord::get_db_block]
set round $::env(ROUND)

set rerouted [dict create]
set file [open $::env(ROUND_NETS)]
foreach name [split [string trim [read $file]] \n] {
    dict set rerouted $name 1
}
close $file

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# An ECO's detailed route can stop with DRT-1231 (a pin without an access
# point) on nets that were not touched. The wires of the nets on the named
# pins are then destroyed too, and the router runs again. The message
# escapes the brackets of the pin's name (u_inj/g_entry\[11\]...).
# On run R6's round 1 the first iteration passed 12 GB on 4 threads, after
# 21 minutes of pin access over the whole block.
set route_drc $::env(REPORTS_DIR)/eco_round_${round}_drc.rpt
set route_args [list -output_drc $route_drc -droute_end_iter $::env(ROUND_ROUTE_END_ITERATION) -verbose 1 \
    -drc_report_iter_step 1]

# The router writes its database after each iteration, so that a round
# stopped before its last iteration can be finished from the last one it
# ended (ROUND_ROUTE_SNAPSHOT, below). A routed base with markers left by
# its own router keeps every repair iteration busy on the whole block.
if {!$from_snapshot} {
    set snapshots $::env(RESULTS_DIR)/eco_round_${round}_snapshots
    file mkdir $snapshots
    detailed_route_debug -snapshot_dir $snapshots
    set_debug_level DRT snapshot 1
}

set route_start [clock seconds]
if {$from_snapshot} {
    # Finishing from a snapshot: its wires stand, and the markers are those
    # of the router's report of that iteration
    puts "Round $round: finishing from the snapshot $::env(ROUND_ROUTE_SNAPSHOT)"
    set route_drc $::env(ROUND_ROUTE_SNAPSHOT_DRC)
} else {
    # Up to three more attempts, each after destroying the wires of the
    # nets on the pins that the router names, in its message or in the
    # session's log (each worker thread reports its own pins). The
    # database's names keep the escaped brackets, so both spellings are
    # looked up.
    proc destroy_named {text block rerouted_name} {
        upvar $rerouted_name rerouted
        set extra 0
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            foreach name [list $pin [string map {\\ {}} $pin]] {
                set iterm [$block findITerm $name]
                if {$iterm ne "NULL"} break
            }
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
                dict set rerouted [[$iterm getNet] getName] 1
                odb::dbWire_destroy [[$iterm getNet] getWire]
                incr extra
            }
        }
        return $extra
    }
    # Logs of stopped attempts of the same round (ROUND_ROUTE_PIN_LOGS)
    # name pins ahead of the first attempt
    if {[info exists ::env(ROUND_ROUTE_PIN_LOGS)]} {
        foreach path $::env(ROUND_ROUTE_PIN_LOGS) {
            set file [open $path]
            set extra [destroy_named [read $file] $block rerouted]
            close $file
            puts "Round $round: $path names pins on $extra nets, whose wires are destroyed"
        }
    }
    set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} {
            break
        }
        if {![string match *DRT-1231* $message] || $attempt > 3} {
            error $message
        }
        set text $message
        if {[file exists $log_file]} {
            set file [open $log_file]
            append text \n [read $file]
            close $file
        }
        set extra [destroy_named $text $block rerouted]
        puts "Round $round: DRT-1231 in attempt $attempt, the wires of $extra more nets destroyed, routing again"
        if {$extra == 0} {
            error $message
        }
    }
}
set route_seconds [expr {[clock seconds] - $route_start}]

# Router markers on the rerouted nets; the report escapes brackets
set markers 0
set on_rerouted 0
if {[file exists $route_drc]} {
    set file [open $route_drc]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        incr markers
        foreach source $sources {
            if {[regsub {^net:} [string map {\\ {}} $source] {} net] && [dict exists $rerouted $net]} {
                incr on_rerouted
                break
            }
        }
    }
    close $file
}
set unwired 0
dict for {name flag} $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unwired
    }
}
puts [format "Round %d: detailed routing %.1f min, %d markers, %d of them on the %d rerouted nets, %d rerouted nets unwired" \
    $round [expr {$route_seconds / 60.0}] $markers $on_rerouted [dict size $rerouted] $unwired]
if {$unwired} {
    utl::error FLW 960 "$unwired rerouted nets have no wires after detailed routing"
}

# ----------------------------------------------------------------------------
# Fill, supplies and output
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ROUND_OUTPUT)
