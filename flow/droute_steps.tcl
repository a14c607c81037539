# ============================================================================
# droute_steps.tcl : detailed routing in resumable calls
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DROUTE_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set step  $::env(DROUTE_STEP)
set table $::env(REPORTS_DIR)/droute_steps.txt

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# A database with detailed wires is a resumed call. The router keeps those
# wires as initial routing, runs its iterations 0 to 2 without ripping up
# any routed net and repairs from iteration 3 on, counting from 0 again in
# every call. A resumed call therefore needs an end iteration of 3 or
# more to change a wire. It reuses the access points that the first call
# wrote, which saves the 9 minutes of pin access.
set resumed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set resumed 1
        break
    }
}

set end_iteration $::env(DROUTE_FIRST_END_ITERATION)
if {$resumed} {
    set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
}

# A first call stopped after iteration DROUTE_SNAPSHOT_ITERATION resumes
# from that iteration's snapshot. A plain resumed call would run the
# remaining full rip-up iterations as incremental ones, which route only
# open nets, so they are stepped here one by one with the router's own
# arguments for them (size, offset, maze iterations, DRC, marker and fixed
# shape costs, marker decay, rip-up mode 1 for all nets, follow guides).
set rip_up_steps {
    1 {7 -2 3 8 8 8 0.95 1 1}
    2 {7 -5 3 8 8 8 0.95 1 1}
}
set snapshot_iteration ""
if {[info exists ::env(DROUTE_SNAPSHOT_ITERATION)] && $::env(DROUTE_SNAPSHOT_ITERATION) ne ""} {
    set snapshot_iteration $::env(DROUTE_SNAPSHOT_ITERATION)
    if {!$resumed || $snapshot_iteration >= $::env(DROUTE_FIRST_END_ITERATION)} {
        utl::error FLW 942 "snapshot of iteration $snapshot_iteration needs a routed input before iteration $::env(DROUTE_FIRST_END_ITERATION)"
    }
    set end_iteration $::env(DROUTE_FIRST_END_ITERATION)
}

set arguments [list \
    -output_drc  $::env(REPORTS_DIR)/5_route_drc_$step.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_$step.log \
    -droute_end_iter $end_iteration \
    -verbose 1]
if {$resumed} {
    lappend arguments -no_pin_access
}
if {[env_var_exists_and_non_empty DROUTE_ARGS]} {
    lappend arguments {*}$::env(DROUTE_ARGS)
}

# Iteration snapshots
# In the first call the router writes its database after each of the full
# rip-up iterations, about two hours apart, so that a call stopped by the
# end of a session still leaves the iterations it finished. The second
# call's up to 64 iterations would fill the disk.
if {!$resumed} {
    set snapshots $::env(RESULTS_DIR)/droute_snapshots
    file mkdir $snapshots
    detailed_route_debug -snapshot_dir $snapshots
    set_debug_level DRT snapshot 1
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A resumed call that ends before iteration 3 would change no wire, so it
# keeps its input's routing and the marker count of the call before
set started [clock seconds]
set kept [expr {$resumed && $end_iteration < 3 && $snapshot_iteration eq ""}]
if {$kept} {
    puts "Droute: step $step keeps the routing of $::env(DROUTE_INPUT), end iteration $end_iteration"
} elseif {$snapshot_iteration eq ""} {
    log_cmd detailed_route {*}$arguments
} else {
    log_cmd detailed_route -single_step_dr {*}$arguments
    for {set iteration [expr {$snapshot_iteration + 1}]} {$iteration <= $end_iteration} {incr iteration} {
        puts "Droute: iteration $iteration stepped from the snapshot of iteration $snapshot_iteration"
        drt::step_dr {*}[dict get $rip_up_steps $iteration]
    }
    drt::step_end
}
set minutes [expr {([clock seconds] - $started) / 60.0}]

# The router's report and the database keep at most 10,000 markers of one
# type, so the count comes from the router itself
if {$kept} {
    set file [open $table]
    set violations [lindex [lindex [split [string trim [read $file]] \n] end] 4]
    close $file
} else {
    set violations [drt::detailed_route_num_drvs]
}

orfs_write_db $::env(RESULTS_DIR)/5_2_droute_$step.odb

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

# VmHWM is the peak of the session, which makes one call
set status [open /proc/self/status]
set text   [read $status]
close $status
regexp {VmHWM:\s+(\d+)} $text -> peak_kb

set new [expr {![file exists $table]}]
set out [open $table a]
if {$new} {
    puts $out [format "%-8s %-24s %-8s %-7s %10s %9s %8s" \
        step input resumed end_iter violations minutes peak_gb]
}
puts $out [format "%-8s %-24s %-8s %-7d %10d %9.1f %8.1f" \
    $step $::env(DROUTE_INPUT) $resumed $end_iteration \
    $violations $minutes [expr {$peak_kb / 1048576.0}]]
close $out

puts [format "Droute: step %s, %d violations after iteration %d, %.1f min, peak %.1f GB" \
    $step $violations $end_iteration $minutes [expr {$peak_kb / 1048576.0}]]

if {![design_is_routed]} {
    utl::warn FLW 941 "step $step leaves unrouted nets"
}
