# ============================================================================
# path_groups.tcl : failing setup endpoints by group, after the tree
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc

if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "Parasitics: global-route estimate"
} else {
    estimate_parasitics -placement
    puts "Parasitics: placement estimate"
}

# Groups: the allocation loops, the clock-gate enables, the rest by clock
group_path -name loops -through [get_cells {u_sw_alloc/* u_vc_alloc/*}]

set enables {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend enables {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
}
puts "Clock gates: [llength [get_cells -hierarchical -filter {ref_name =~ ICG*}]]"
group_path -name gates -to $enables

# Endpoint counts per group and corner
foreach corner {slow fast} {
    foreach group {loops gates core_clk axi_clk} {
        set ends [find_timing_paths -corner $corner -path_delay max -path_group $group \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set worst 0.0
        set total 0.0
        foreach end $ends {
            set slack [sta::time_sta_ui [$end slack]]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
        }
        puts [format "Group %s %s setup: %d endpoints, worst %.1f ps, total %.1f ns" \
                  $corner $group [llength $ends] $worst [expr {$total / 1000.0}]]
    }
}

# Worst path of each group, and the worst hold path
foreach group {loops gates core_clk} {
    report_checks -corner slow -path_delay max -path_group $group -format full_clock_expanded -digits 1
}
report_checks -corner fast -path_delay min -format full_clock_expanded -digits 1
