# ============================================================================
# eco.mk : timing ECO rounds of the final revision
# ============================================================================

# The fragment may be included above the first target of the Makefile,
# which keeps its default goal
eco_saved_goal := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Revision and rounds
# ----------------------------------------------------------------------------

# Round 0 is the signed-off base database. Round N reads round N-1 and
# writes eco_round_N.odb with its SDC, SPEF and change list in the final
# revision's folders, and every round is timed at ECO_PERIOD.
ECO_VARIANT     = final
ECO_BASE        ?= $(BUILD)/results/asap7/denmark_rtr/base/6_final.odb
ECO_RESULTS     = $(BUILD)/results/asap7/denmark_rtr/$(ECO_VARIANT)
ECO_REPORTS     = $(BUILD)/reports/asap7/denmark_rtr/$(ECO_VARIANT)
ECO_LOGS        = $(BUILD)/logs/asap7/denmark_rtr/$(ECO_VARIANT)
ECO_DESIGN_JSON ?= designs/denmark_rtr_final.json
ECO_CORES       ?= 4

ROUND           ?= 1
ROUND_KIND      ?= size
ROUND_LAST      ?= $(ROUND)

round_db        = $(ECO_RESULTS)/eco_round_$(1).odb
ROUND_INPUT     = $(if $(filter 1,$(ROUND)),$(ECO_BASE),$(call round_db,$(shell expr $(ROUND) - 1)))
ROUND_OUTPUT    = $(call round_db,$(ROUND))
ROUND_PLACED    = $(ECO_RESULTS)/eco_round_$(ROUND)_placed.odb

# Limits of the final revision over all rounds together
ROUND_MAX_TOUCHED = 5
ROUND_MAX_MOVE    = 5
ROUND_MAX_SLVT    = 28

# Search and time box of one round. Margin and delays in ps, fanout in pins.
ROUND_PASSES      ?= 4
ROUND_ENDPOINTS   ?= 300
ROUND_PER_PATH    ?= 2
ROUND_SETUP_MARGIN ?= 5
ROUND_MINUTES     ?= 20
ROUND_FANOUT      ?= 6
ROUND_WIRE_DELAY  ?= 15
ROUND_SLACK_GAP   ?= 20
ROUND_BUFFER_CELL ?= BUFx4_ASAP7_75t_L

# Clock-chain trims and repairs of a tree round (round_tree.tcl): passes
# of trims; hold slack (ps) that a trim may leave on the launch side
# before hold repair; hold margin (ps) of that repair; ps below the
# specification's spread (5% of the period) at which the trims aim; slew
# and capacitance margin (percent) of repair_design
ROUND_TRIM_PASSES        ?= 3
ROUND_TRIM_HOLD_FLOOR    ?= -15
ROUND_REPAIR_HOLD_MARGIN ?= 2
ROUND_SPREAD_MARGIN      ?= 4
ROUND_SLEW_MARGIN        ?= 3

# On a routed database the router's iterations 0 to 2 route only the nets
# without wires, and the later ones repair where markers remain. The base
# ends without markers, so the repair iterations work on the round's nets.
ROUND_ROUTE_END_ITERATION ?= 64

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(ECO_CORES) CORE_PERIOD=$(ECO_PERIOD) DESIGN_JSON=$(ECO_DESIGN_JSON) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

ROUND_SETTINGS = ROUND=$(ROUND) ROUND_KIND=$(ROUND_KIND) ROUND_INPUT=$(ROUND_INPUT) \
	ROUND_INPUT_SPEF=$(if $(filter 1,$(ROUND)),none,$(ROUND_INPUT:.odb=.spef)) \
	ROUND_OUTPUT=$(ROUND_OUTPUT) ROUND_PLACED=$(ROUND_PLACED) ROUND_NETS=$(ECO_REPORTS)/eco_round_$(ROUND)_nets.txt \
	ROUND_CHANGES=$(ECO_REPORTS)/eco_round_$(ROUND)_changes.txt \
	ROUND_MAX_TOUCHED=$(ROUND_MAX_TOUCHED) ROUND_MAX_MOVE=$(ROUND_MAX_MOVE) ROUND_MAX_SLVT=$(ROUND_MAX_SLVT) \
	ROUND_PASSES=$(ROUND_PASSES) ROUND_ENDPOINTS=$(ROUND_ENDPOINTS) ROUND_PER_PATH=$(ROUND_PER_PATH) \
	ROUND_SETUP_MARGIN=$(ROUND_SETUP_MARGIN) ROUND_MINUTES=$(ROUND_MINUTES) ROUND_FANOUT=$(ROUND_FANOUT) \
	ROUND_WIRE_DELAY=$(ROUND_WIRE_DELAY) ROUND_SLACK_GAP=$(ROUND_SLACK_GAP) \
	ROUND_BUFFER_CELL=$(ROUND_BUFFER_CELL) ROUND_ROUTE_END_ITERATION=$(ROUND_ROUTE_END_ITERATION) \
	ROUND_TRIM_PASSES=$(ROUND_TRIM_PASSES) ROUND_TRIM_HOLD_FLOOR=$(ROUND_TRIM_HOLD_FLOOR) ROUND_REPAIR_HOLD_MARGIN=$(ROUND_REPAIR_HOLD_MARGIN) \
	ROUND_SPREAD_MARGIN=$(ROUND_SPREAD_MARGIN) ROUND_SLEW_MARGIN=$(ROUND_SLEW_MARGIN)

.PHONY: eco-round eco-route eco-timing eco-netlist eco-logic eco-check eco-check-faults eco-finish

# make eco-round ROUND=N ROUND_KIND=size|buffer|tree: the edits and their
# legalization, then the detailed routing, then the extracted timing, each
# in a session of its own. eco-route and eco-timing redo the later steps.
eco-round:
	@test -f $(ROUND_INPUT) || { echo "eco-round: $(ROUND_INPUT) is missing"; exit 1; }
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $(ROUND_PLACED) $(ROUND_OUTPUT)
	$(ROUND_SETTINGS) $(ECO_ORFS) run RUN_SCRIPT=eco/round_$(ROUND_KIND).tcl RUN_LOG_NAME_STEM=eco_round_$(ROUND)
	@test -f $(ROUND_PLACED) || { echo "eco-round: round $(ROUND) wrote no database, see $(ECO_LOGS)/eco_round_$(ROUND).log"; exit 1; }
	$(MAKE) --no-print-directory eco-route eco-timing ROUND=$(ROUND)

eco-route:
	@test -f $(ROUND_PLACED) || { echo "eco-route: $(ROUND_PLACED) is missing"; exit 1; }
	rm -f $(ROUND_OUTPUT)
	$(ROUND_SETTINGS) $(ECO_ORFS) run RUN_SCRIPT=eco/round_route.tcl RUN_LOG_NAME_STEM=eco_round_$(ROUND)_route
	@test -f $(ROUND_OUTPUT) || { echo "eco-route: round $(ROUND) was not routed, see $(ECO_LOGS)/eco_round_$(ROUND)_route.log"; exit 1; }
	rm -f $(ROUND_PLACED)

eco-timing:
	@test -f $(ROUND_OUTPUT) || { echo "eco-timing: $(ROUND_OUTPUT) is missing"; exit 1; }
	$(ROUND_SETTINGS) $(ECO_ORFS) run RUN_SCRIPT=eco/round_timing.tcl RUN_LOG_NAME_STEM=eco_round_$(ROUND)_timing

# ----------------------------------------------------------------------------
# Netlist and checks of a round
# ----------------------------------------------------------------------------

# The netlist that sign-off's equivalence check or eqy compares with the
# base revision's
eco-netlist:
	@test -f $(ROUND_OUTPUT) || { echo "eco-netlist: $(ROUND_OUTPUT) is missing"; exit 1; }
	OWN_DB=$(ROUND_OUTPUT) NETLIST_OUT=$(ROUND_OUTPUT:.odb=.v) $(OPENROAD_CHECK) checks/write_netlist.tcl \
		> $(ECO_LOGS)/eco_round_$(ROUND)_netlist.log 2>&1 || { tail -3 $(ECO_LOGS)/eco_round_$(ROUND)_netlist.log; exit 1; }
	@echo "eco-netlist: $(ROUND_OUTPUT:.odb=.v)"

# Sign-off's own equivalence and frozen checks on one round's database.
# The final revision's full run judges the last round, finished as
# 6_final.odb.
ECO_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/eco_round_$(ROUND)

eco-logic:
	@test -f $(ROUND_OUTPUT) || { echo "eco-logic: $(ROUND_OUTPUT) is missing"; exit 1; }
	signoff run signoff/denmark_rtr_final.toml --only equiv,frozen -D final_odb=$(ROUND_OUTPUT) \
		--out $(ECO_SIGNOFF_OUT) -j $(ECO_CORES)

# All rounds up to ROUND against the base database
ECO_CHECK_DB   ?= $(ROUND_OUTPUT)
ECO_CHECK_WORK ?= $(BUILD)/checks/eco
ECO_FAULTS      = clock_buffer_resized cell_moved_6um

eco_check = ECO_BASE=$(ECO_BASE) ECO_DB=$(ECO_CHECK_DB) FAULT=$(1) ROUND_MAX_TOUCHED=$(ROUND_MAX_TOUCHED) \
	ROUND_MAX_MOVE=$(ROUND_MAX_MOVE) ROUND_MAX_SLVT=$(ROUND_MAX_SLVT) $(OPENROAD_CHECK) checks/eco_limits.tcl

eco-check:
	@$(call own_run,eco limits,$(call eco_check,),$(ECO_CHECK_WORK)/eco_limits.log)

eco-check-faults:
	@mkdir -p $(ECO_CHECK_WORK); failed=0; \
	$(MAKE) --no-print-directory eco-check > $(ECO_CHECK_WORK)/clean.log 2>&1; \
	for fault in $(ECO_FAULTS); do \
		$(call eco_check,$$fault) > $(ECO_CHECK_WORK)/$$fault.log 2>&1; \
		status=$$?; \
		python3 checks/fault_caught.py $$fault $(ECO_CHECK_WORK)/clean.log $(ECO_CHECK_WORK)/$$fault.log $$status \
			|| failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Final revision's database and GDS
# ----------------------------------------------------------------------------

# The last round's database becomes the final revision's 6_1_fill.odb,
# from which ORFS writes 6_final.odb, its netlist, SPEF and GDS
eco-finish:
	@test -f $(call round_db,$(ROUND_LAST)) || { echo "eco-finish: $(call round_db,$(ROUND_LAST)) is missing"; exit 1; }
	cp $(call round_db,$(ROUND_LAST)) $(ECO_RESULTS)/6_1_fill.odb
	cp $(basename $(call round_db,$(ROUND_LAST))).sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds

.DEFAULT_GOAL := $(eco_saved_goal)
