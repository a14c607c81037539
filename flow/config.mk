# ============================================================================
# config.mk : ORFS settings for denmark_rtr
# ============================================================================

export DESIGN_NAME         = denmark_rtr
export DESIGN_NICKNAME     = denmark_rtr
export PLATFORM            = asap7

# ----------------------------------------------------------------------------
# Sources and timing
# ----------------------------------------------------------------------------

DESIGN_JSON               ?= design.json
export VERILOG_FILES       = $(shell jq -r '.files | join(" ")' $(DESIGN_JSON))
# The functional constraints with scan_en free and the scan outputs on the
# shift budget
export SDC_FILE            = constraints/flow.sdc

# Core clock period in ps; axi_clk follows at twice the period
export CORE_PERIOD        ?= 980
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD)

# Both corners share one session, so the SDC derates the macros as at the
# slow corner; their early derate is the same at every corner.
export FLOW_ROLE           = slow

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

MACRO_MASTERS              = fakeregfile_64x64 fakeram7_64x28
export ADDITIONAL_LEFS     = $(foreach name,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS     = $(foreach name,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The first flavour gives the flops, clock buffers, taps and ties
export ASAP7_USE_VT        = LVT RVT SLVT

export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = flow/rc.tcl
export GDS_ALLOW_EMPTY     = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) and the generic ABC pass inside synth
# give slow carry chains at this size
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

# ABC maps each kept module on its own. The flat netlist had not finished
# mapping after 50 minutes; by module it took 13 to 17.
export SYNTH_HIERARCHICAL  = 1

# The RTL imports its package in module headers, which only slang reads
export SYNTH_HDL_FRONTEND  = slang

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The floorplan's setup repair had fixed little after 18 minutes on 5,600
# endpoints, with no wires to time and scan_en still unbuffered. ABC's
# buffers are removed instead, and placement repairs with wires.
export REMOVE_ABC_BUFFERS  = 1

export PRE_FLOORPLAN_TCL   = flow/outline.tcl
export FOOTPRINT_TCL       = flow/pins.tcl
export POST_FLOORPLAN_TCL  = flow/scan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export PDN_TCL             = flow/pdn.tcl

# Outline: cells and macros fill ROUTED_UTILIZATION percent of the core once
# routed, inside the specification's 44% to 48%. The scanned netlist grows
# by PLACE_GROWTH in global placement and by ROUTED_GROWTH from there to
# routing. Both are measured on run R14, the first routed run of the RTL
# frozen at d4b72da: 21,460 um2 of scanned netlist, 22,999 um2 after global
# placement (timing-driven buffering of the allocators' long nets) and
# 25,133 um2 after the tree, hold and global-route repairs. The growth from
# placement to routing had been 14% on earlier runs, and with it the routed
# block came in at 45.28% in R14. The placement check allows the projection
# up to the specification's 48%, because the growth varies from run to run.
export ROUTED_UTILIZATION     = 47
export ROUTED_UTILIZATION_MAX = 48
export PLACE_GROWTH           = 0.072
export ROUTED_GROWTH       = 0.093
export CORE_MIN_SIDE       = 140
export DIE_MARGIN          = 2.16

# Macro clearances in um, used by the outline, the macro placement and the checks
export MACRO_EDGE_CLEARANCE = 14
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MACRO_PIN_KEEPOUT   = 3

# Supply bumps of each rail on a square pitch, offsets x and y in um from
# the core origin
export BUMP_PITCH          = 50
export BUMP_VDD_OFFSET     = -0.18 24.82
export BUMP_VSS_OFFSET     = 24.82 -0.18
export BUMP_PAD            = 16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Run R2 placed at the platform's 0.60 on a core 44% full, which packed the
# cells into clusters with empty channels between them, and its first
# detailed routing pass left 67% of its violations on M2 among the pins.
# A density nearer the utilization spreads the pins.
export PLACE_DENSITY       = 0.52
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = flow/place.tcl

# The core reset synchronizer moves from the reset pin to the centre of
# its loads after global placement (flow/reset_place.tcl). In run T11c
# this cleared every failing reset path at placement (287 before).
export PLACE_RESET_CENTRE  ?= 1

# Share of the way that each queue's pick registers and grant selects move
# toward their allocator loads (flow/loop_pull.tcl); 0 for none. Run T11a
# at 0.75 lost 103 ps, since the option logic's loop grew.
export PLACE_LOOP_PULL     ?= 0

# Setup repair on the placement estimate, after the resize step's slew and
# capacitance repair (flow/place_repair.tcl). With no margin, run R8 met
# 980 ps at placement and then lost 92 ps on 4,488 register endpoints to the
# tree's skew and latencies, more than the tree stage's repair could take on.
# The margin keeps most of that away from the tree stage.
export POST_RESIZE_TCL     = flow/place_repair.tcl
export PLACE_SETUP_REPAIR_PASSES ?= 5
export PLACE_SETUP_MARGIN  ?= 40

# Site padding on two AO masters in every legalization (flow/cell_padding.tcl)
export PRE_DETAIL_PLACE_TCL = flow/cell_padding.tcl

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL         = flow/cts_pre.tcl
export POST_CTS_TCL        = flow/cts.tcl
# Passes of chain trims between the tree stage's setup and hold repair
# (flow/cts.tcl). On run R15's placement three passes took 346 delay
# buffers off and cleared most failing gate enables (run C8).
export CTS_TRIM_PASSES    ?= 3
export CTS_TRIM_TCL        = eco/clock_chains.tcl

# The tree builder's own latency balance is off. It padded every gated
# subtree up to the deepest one with BUFx24 delay buffers at one corner,
# 183 ps of the gated registers' 693 ps in run R9, and the branch balance
# of flow/cts.tcl then added its chains on top of that.
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export FLOW_SDC_FILE       = $(SDC_FILE)

# Setup and hold are repaired after the tree (flow/cts.tcl), since the
# tree's skew is what the placement estimate leaves out. Hold starts with
# one batch of delay cells on the scan inputs and on the register inputs
# behind ports (flow/scan_hold.tcl), which took the endpoints under the
# margin from 9,368 to 91 in 147 s on the tree of R10's flow, so that
# repair_timing is left with a few dozen.
export SETUP_REPAIR_PASSES = 5
export SKIP_HOLD_REPAIR    = 0

# Global-route repair. Run T10 met 980 ps at placement after 66 s of repair
# on 1,142 endpoints, and met 943 ps after 173 s, so the loops no longer
# keep setup repair out of the flow. The ECO stage on the routed database
# fixes only what extraction adds.
export SETUP_REPAIR_TNS    = 100
export GRT_SETUP_REPAIR_PASSES = 5
export GRT_HOLD_REPAIR     = 1

# Passes of chain trims on the global route's estimate (flow/grt.tcl)
export GRT_TRIM_PASSES    ?= 0

# Hold is repaired to this margin on the global-route estimate. In run R5
# extraction after detailed routing took 10.4 ps from a scan input that the
# repair had left at 10 ps, so it failed by 0.4 ps at the fast corner.
export HOLD_SLACK_MARGIN   = 14

export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl

# Repair after global routing is the project's own (flow/grt.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/grt.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Detailed routing (flow/droute_steps.tcl) runs in two calls. The first
# runs the router's iteration 0 and its full rip-up iterations 1 and 2,
# which shift the work units to reach the markers on their seams (19,000
# of run R6's 49,407 first-pass markers), and the second repairs
# markers up to the router's stock end. The single pass alone peaked at
# 47.8 GB on 8 threads in run R8, so the calls may run on fewer threads
# than the stages before them.
# Antennas are repaired with diodes after global routing only, because
# each repair after detailed routing runs the router again.
export DROUTE_FIRST_END_ITERATION = 2
export DETAILED_ROUTE_END_ITERATION = 64
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# flow/eco.tcl on the detailed router's database: threshold-voltage swaps
# on failing setup paths, to this margin (ps) and within the
# specification's SLVT share, with no cell moved, resized, added or
# removed. Each of up to ECO_PASSES rounds takes the worst path to each of
# up to ECO_ENDPOINTS endpoints and swaps its ECO_PER_PATH slowest cells.
export ECO_TCL             = flow/eco.tcl
export ECO_SETUP_MARGIN    = 5
export ECO_PASSES          = 10
export ECO_ENDPOINTS       = 1000
export ECO_PER_PATH        = 3
export ECO_MAX_SLVT        = 28

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The final report's power grid analysis needs M8 and M9 resistance
export PRE_FINAL_REPORT_TCL = flow/rc.tcl
