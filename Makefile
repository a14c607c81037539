# ============================================================================
# Makefile : Denmark-RTR build entry points
# ============================================================================

NUM_CORES    ?= 8
CORE_PERIOD  ?= 980
ECO_PERIOD   ?= 943
BUILD        ?= build/flow
DESIGN_JSON  ?= design.json
FLOW_VARIANT ?= base

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder)
endif

RESULTS = $(BUILD)/results/asap7/denmark_rtr/$(FLOW_VARIANT)
OBJECTS = $(BUILD)/objects/asap7/denmark_rtr/$(FLOW_VARIANT)
STAMPS  = $(BUILD)/stamps/$(FLOW_VARIANT)

# The platform assigns DONT_USE_CELLS with '=', so only the command line can
# add DFFHQx4, which has no scan twin. AO221x1 and AO33x2 bunch five or six
# input pins over three M2 tracks: in run R6 AO221x1 held a quarter of the
# M2 end-of-line keep-out markers on 1.5% of the cell area.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* AO221x1_ASAP7_75t_* AO33x2_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) CORE_PERIOD=$(CORE_PERIOD) DESIGN_JSON=$(DESIGN_JSON) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place detail-place cts grt droute-first droute route finish
synth:        $(RESULTS)/1_synth.odb
floorplan:    $(RESULTS)/2_floorplan.odb
place:        $(RESULTS)/3_3_place_gp.odb
detail-place: $(RESULTS)/3_place.odb
cts:          $(RESULTS)/4_cts.odb
grt:          $(RESULTS)/5_1_grt.odb
droute:       $(RESULTS)/5_2_droute.odb
droute-first: $(RESULTS)/5_2_droute_a.odb
route:        $(RESULTS)/5_route.odb
finish:       $(RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage runs ORFS's do- targets, which ignore file dates. A stage's stamp
# changes only when the content of its inputs does (flow/stamp.py), so a fresh
# checkout reuses a build whose inputs are unchanged, and any change redoes
# its stage and every stage after it.
.PHONY: FORCE
FORCE:

$(OBJECTS)/variables.txt: FORCE
	@mkdir -p $(OBJECTS)
	@$(ORFS) print-ISSUE_VARIABLES > $@

STAMP = python3 flow/stamp.py

# The ECO script, named in flow/config.mk so that its content counts in the
# ECO stage's stamp
ECO_TCL := $(shell sed -n 's/^export ECO_TCL *= *//p' flow/config.mk)

$(STAMPS)/synth: $(OBJECTS)/variables.txt FORCE
	@$(STAMP) $@ $< - synth
$(STAMPS)/floorplan: $(OBJECTS)/variables.txt $(STAMPS)/synth FORCE
	@$(STAMP) $@ $< $(STAMPS)/synth floorplan
$(STAMPS)/place: $(OBJECTS)/variables.txt $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $< $(STAMPS)/floorplan place
$(STAMPS)/detail_place: $(OBJECTS)/variables.txt $(STAMPS)/place FORCE
	@$(STAMP) $@ $< $(STAMPS)/place detail_place
$(STAMPS)/cts: $(OBJECTS)/variables.txt $(STAMPS)/detail_place FORCE
	@$(STAMP) $@ $< $(STAMPS)/detail_place cts
$(STAMPS)/grt: $(OBJECTS)/variables.txt $(STAMPS)/cts FORCE
	@$(STAMP) $@ $< $(STAMPS)/cts grt
$(STAMPS)/route: $(OBJECTS)/variables.txt $(STAMPS)/grt FORCE
	@$(STAMP) $@ $< $(STAMPS)/grt route
$(STAMPS)/eco: $(OBJECTS)/variables.txt $(STAMPS)/route FORCE
	@$(STAMP) $@ $< $(STAMPS)/route eco
$(STAMPS)/final: $(OBJECTS)/variables.txt $(STAMPS)/eco FORCE
	@$(STAMP) $@ $< $(STAMPS)/eco final

# ORFS writes the clock period for ABC only when the SDC is newer than it
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	rm -f $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/detail_place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt
	$(ORFS) do-5_1_grt

# Detailed routing runs in two calls of flow/droute_steps.tcl, each in a
# session of its own, so that the first call's database can be resumed if
# the second is stopped. The first call routes from the guides through the
# router's full rip-up iterations, the second repairs to the end.
DROUTE = $(ORFS) run RUN_SCRIPT=flow/droute_steps.tcl

$(RESULTS)/5_2_droute_a.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route
	rm -f $(BUILD)/reports/asap7/denmark_rtr/$(FLOW_VARIANT)/droute_steps.txt
	DROUTE_INPUT=5_1_grt.odb DROUTE_STEP=a $(DROUTE) RUN_LOG_NAME_STEM=5_2_droute_a

# A first call that was stopped resumes from the snapshot of the last
# iteration that it finished (SNAPSHOT, 0 or 1)
.PHONY: droute-first-resume
droute-first-resume:
	DROUTE_INPUT=droute_snapshots/drt_iter$(SNAPSHOT).odb DROUTE_SNAPSHOT_ITERATION=$(SNAPSHOT) \
		DROUTE_STEP=a $(DROUTE) RUN_LOG_NAME_STEM=5_2_droute_a_resumed

# The detailed router's database is kept as 5_2_droute.odb. The timing ECO
# (flow/eco.tcl) reads it and writes 5_2_route.odb, where ORFS's fill
# stage takes over, so that a change to the ECO redoes no routing.
$(RESULTS)/5_2_droute.odb: $(RESULTS)/5_2_droute_a.odb
	DROUTE_INPUT=5_2_droute_a.odb DROUTE_STEP=b $(DROUTE) RUN_LOG_NAME_STEM=5_2_droute_b
	cp $(RESULTS)/5_2_droute_b.odb $@

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_droute.odb $(STAMPS)/eco
	ECO_INPUT=5_2_droute.odb ECO_SDC=5_1_grt.sdc ECO_OUTPUT=5_2_route.odb \
		$(ORFS) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=5_2_eco
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# A round of eco/round_tree.tcl on the threshold swaps' routed database
# (5_2_route.odb, before fill): clock-chain trims, resizes, buffers, slew
# and hold repair, then incremental detailed routing
# (BASE_ROUND_ROUTE_END_ITERATION iterations; from the fourth on they
# would repair markers) and fill, as eco_round_1.odb. The route stage does
# not run it yet: on run R15 its detailed routing took 42 GB at a fifth of
# its first iteration and, with a sign-off timing run beside it, filled the
# memory and 31 GB of swap (runs/eco_r15_round1.rst).
BASE_ROUND = $(MAKE) --no-print-directory ECO_VARIANT=$(FLOW_VARIANT) ECO_PERIOD=$(CORE_PERIOD) \
	ECO_DESIGN_JSON=$(DESIGN_JSON) ECO_BASE=$(RESULTS)/5_2_route.odb ECO_CORES=$(NUM_CORES) \
	ROUND=1 ROUND_KIND=tree ROUND_MINUTES=$(BASE_ROUND_MINUTES) \
	ROUND_ROUTE_END_ITERATION=$(BASE_ROUND_ROUTE_END_ITERATION) ROUND_TRIM_HOLD_FLOOR=$(BASE_ROUND_TRIM_HOLD_FLOOR)
BASE_ROUND_MINUTES             = 30
# One iteration: on R15's database the round's iteration 0 went through
# the block at under half the pace of the first routing pass (10% in 7 min
# against 2 min 45 s), so the repair iterations after it do not fit a run
BASE_ROUND_ROUTE_END_ITERATION = 1
# Trims may take launch-side hold to -30 ps before hold repair: on R15 the
# unit branches' registers launch paths with 8 to 13 ps of hold slack
# (make skew-survey), which at -15 ps would allow one buffer off at most
BASE_ROUND_TRIM_HOLD_FLOOR     = -30

.PHONY: base-round
base-round:
	rm -f $(BUILD)/reports/asap7/denmark_rtr/$(FLOW_VARIANT)/eco_round_*_changes.txt
	$(BASE_ROUND) eco-round

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final
	$(ORFS) do-finish do-gds

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

RUN = $(ORFS) run RUN_SCRIPT

.PHONY: place-check floorplan-check scan-output-check check-faults place-report stage-paths bumps
place-check: $(RESULTS)/3_3_place_gp.odb
	$(RUN)=flow/checks/place_checks.tcl RUN_LOG_NAME_STEM=place_checks_func CHECK_MODE=func
	$(RUN)=flow/checks/place_checks.tcl RUN_LOG_NAME_STEM=place_checks_shift CHECK_MODE=shift

# The flow SDC puts the paths from scan_en and into the scan outputs on the
# shift budget. This shows that the scan outputs are constant with scan_en
# low and come from scan_en and one flop, and that scan_en reaches only SE
# pins and the scan outputs. SCAN_CHECK_DB names a later database.
scan-output-check: $(RESULTS)/3_3_place_gp.odb
	$(RUN)=flow/checks/scan_outputs.tcl RUN_LOG_NAME_STEM=scan_outputs

floorplan-check: $(RESULTS)/3_3_place_gp.odb
	$(RUN)=flow/checks/floorplan_targets.tcl RUN_LOG_NAME_STEM=floorplan_targets

# Each fault is planted in a scratch session and must make its check fail
FLOORPLAN_FAULTS = macro_orientation macro_clearance pin_side plain_flop utilization signal_layer chain_break name_clash
PLACE_FAULTS     = unmatched unconstrained macro_overlap supply_open
SCAN_FAULTS      = scan_out_functional scan_en_functional

check-faults: $(RESULTS)/3_3_place_gp.odb
	@for fault in $(FLOORPLAN_FAULTS) $(PLACE_FAULTS) $(SCAN_FAULTS); do \
		case " $(PLACE_FAULTS) " in \
			*" $$fault "*) script=flow/checks/place_checks.tcl ;; \
			*) script=flow/checks/floorplan_targets.tcl ;; \
		esac; \
		case " $(SCAN_FAULTS) " in \
			*" $$fault "*) script=flow/checks/scan_outputs.tcl ;; \
		esac; \
		log=$(BUILD)/logs/asap7/denmark_rtr/$(FLOW_VARIANT)/fault_$$fault.log; \
		if $(RUN)=$$script RUN_LOG_NAME_STEM=fault_$$fault CHECK_MODE=func FAULT=$$fault >/dev/null 2>&1; then \
			echo "$$fault: not caught"; exit 1; \
		fi; \
		grep -q "^Fault $$fault applied" $$log && grep -m1 "^FAIL:" $$log | sed "s/^/$$fault: caught, /" \
			|| { echo "$$fault: the check did not run"; exit 1; }; \
	done

place-report: $(RESULTS)/3_3_place_gp.odb
	$(RUN)=flow/place_report.tcl RUN_LOG_NAME_STEM=place_report_$(CORE_PERIOD)
	$(RUN)=flow/place_report.tcl RUN_LOG_NAME_STEM=place_report_$(ECO_PERIOD) CORE_PERIOD=$(ECO_PERIOD)

stage-paths: $(RESULTS)/3_3_place_gp.odb
	$(RUN)=flow/stage_paths.tcl RUN_LOG_NAME_STEM=stage_paths_$(CORE_PERIOD)

# Failing setup endpoints by group on a database after the tree
# (PATHS_STAGE is 4_cts or 5_1_grt)
PATHS_STAGE ?= 5_1_grt

.PHONY: path-groups
path-groups:
	PATHS_STAGE=$(PATHS_STAGE) $(RUN)=flow/path_groups.tcl RUN_LOG_NAME_STEM=path_groups_$(PATHS_STAGE)

# Clock nets and cells whose delay differs most between the placement
# estimate and the global route's (ESTIMATES_STAGE is 4_cts or 5_1_grt)
ESTIMATES_STAGE ?= 5_1_grt

.PHONY: clock-estimates
clock-estimates:
	ESTIMATES_STAGE=$(ESTIMATES_STAGE) ESTIMATES_OUT=$(BUILD)/reports/asap7/denmark_rtr/$(FLOW_VARIANT)/clock_estimates_$(ESTIMATES_STAGE).txt \
		$(RUN)=flow/clock_estimates.tcl RUN_LOG_NAME_STEM=clock_estimates_$(ESTIMATES_STAGE)

# Earliest and latest core_clk registers and leaf nets at the slow corner,
# on sign-off's parasitics of the final database
SPREAD_DB   ?= $(RESULTS)/6_final.odb
SPREAD_SPEF ?= $(SIGNOFF_OUT)/denmark_rtr/parasitics/SS.spef

.PHONY: clock-spread
clock-spread:
	SPREAD_DB=$(SPREAD_DB) SPREAD_SPEF=$(SPREAD_SPEF) $(RUN)=flow/clock_spread.tcl RUN_LOG_NAME_STEM=clock_spread

# Each chain of the tree stage's delay buffers on a routed database, with
# its registers' mean clock arrival at the slow corner and their worst
# launch and capture slack, on sign-off's parasitics of both corners
# (SURVEY_SPEF=placement: a tree database on the placement estimate)
SURVEY_DB   ?= $(RESULTS)/6_final.odb
SURVEY_SPEF ?= $(SIGNOFF_OUT)/denmark_rtr/parasitics
SURVEY_OUT  ?= $(BUILD)/reports/asap7/denmark_rtr/$(FLOW_VARIANT)/skew_survey.txt
SURVEY_SLOW  = $(if $(filter placement,$(SURVEY_SPEF)),placement,$(SURVEY_SPEF)/SS.spef)

.PHONY: skew-survey
skew-survey:
	SURVEY_DB=$(SURVEY_DB) SURVEY_SPEF_SLOW=$(SURVEY_SLOW) SURVEY_SPEF_FAST=$(SURVEY_SPEF)/FF.spef \
		SURVEY_SDC=constraints/flow.sdc SURVEY_OUT=$(SURVEY_OUT) \
		$(RUN)=flow/skew_survey.tcl RUN_LOG_NAME_STEM=skew_survey

# Every gate and register of the tree's database below the gate and unit
# gate it had at placement. CTS_FAULTS are planted in a scratch session,
# and the check must fail on each.
CTS_FAULTS = wrong_unit

.PHONY: cts-check cts-check-faults
cts-check: $(RESULTS)/4_cts.odb
	UNITS_BEFORE=$(RESULTS)/3_place.odb UNITS_AFTER=$(RESULTS)/4_cts.odb \
		$(RUN)=flow/checks/clock_units.tcl RUN_LOG_NAME_STEM=clock_units

cts-check-faults: $(RESULTS)/4_cts.odb
	@for fault in $(CTS_FAULTS); do \
		log=$(BUILD)/logs/asap7/denmark_rtr/$(FLOW_VARIANT)/fault_$$fault.log; \
		if UNITS_BEFORE=$(RESULTS)/3_place.odb UNITS_AFTER=$(RESULTS)/4_cts.odb FAULT=$$fault \
			$(RUN)=flow/checks/clock_units.tcl RUN_LOG_NAME_STEM=fault_$$fault >/dev/null 2>&1; then \
			echo "$$fault: not caught"; exit 1; \
		fi; \
		grep -q "^Fault $$fault applied" $$log && grep -m1 "^FAIL:" $$log | sed "s/^/$$fault: caught, /" \
			|| { echo "$$fault: the check did not run"; exit 1; }; \
	done

# The feed points are committed for sign-off; bumps-check fails when the
# floorplan has moved them
POWER_SOURCES = signoff/power_sources.toml

bumps: $(RESULTS)/2_floorplan.odb
	$(RUN)=flow/bumps.tcl RUN_LOG_NAME_STEM=bumps
	cp $(RESULTS)/power_sources.toml $(POWER_SOURCES)

.PHONY: bumps-check
bumps-check: $(RESULTS)/2_floorplan.odb
	$(RUN)=flow/bumps.tcl RUN_LOG_NAME_STEM=bumps
	@cmp -s $(RESULTS)/power_sources.toml $(POWER_SOURCES) \
		|| { echo "$(POWER_SOURCES) is not the floorplan's: run make bumps"; exit 1; }

# Flow estimate of the static drop on a placed database, fed at the
# committed bumps with the workload's instance power of a sign-off run.
# IR_TRIAL_REGRID=1 builds PDN_TCL's grid afresh on it first.
IR_TRIAL_DB      ?= $(RESULTS)/4_cts.odb
IR_TRIAL_REGRID  ?= 0
IR_TRIAL_POWER   ?= $(SIGNOFF_OUT)/denmark_rtr/power/instances.tsv
IR_TRIAL_SUPPLY  ?= 0.7

.PHONY: ir-trial
ir-trial:
	IR_TRIAL_DB=$(IR_TRIAL_DB) IR_TRIAL_REGRID=$(IR_TRIAL_REGRID) IR_TRIAL_POWER=$(IR_TRIAL_POWER) \
		IR_TRIAL_SUPPLY=$(IR_TRIAL_SUPPLY) IR_TRIAL_SOURCES=$(POWER_SOURCES) \
		IR_TRIAL_LIMITS=signoff/denmark_rtr.limits.toml \
		$(RUN)=flow/ir_trial.tcl RUN_LOG_NAME_STEM=ir_trial

# The flow's share of continuous integration: global placement and its checks
.PHONY: flow-ci
flow-ci: place-check floorplan-check scan-output-check check-faults

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs even after one fails, and the last line counts them
SIGNOFF_OUT = build/signoff
CI_STEPS    = ci-function ci-bench-faults ci-flow ci-early

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then \
			echo "$$step: passed"; passed=$$((passed + 1)); \
		else \
			echo "$$step: failed"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Coverage joined at the RTL freeze
ci-function:
	signoff run signoff/denmark_rtr.toml --only lock,design,bench,coverage,mutants \
		--out $(SIGNOFF_OUT)/ci_function -j $(NUM_CORES)

# One-line RTL faults that the bench must catch, each in its named case
ci-bench-faults:
	$(MAKE) --no-print-directory -C tests bench-faults NUM_CORES=$(NUM_CORES)

ci-flow:
	$(MAKE) --no-print-directory flow-ci

ci-early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/denmark_rtr.toml --early $(RESULTS)/3_3_place_gp.odb \
		--out $(SIGNOFF_OUT)/ci_early -j $(NUM_CORES)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# From a clean checkout: the flow to GDS, the sign-off run with its figures
# recorded in runs/signoff.csv, the idle power run, the project's own checks,
# the directed test of a staged link and the review cases. Every step runs
# even after one fails, and the last line counts them.
include checks/checks.mk
include flow/views.mk
include eco/eco.mk

SIGNOFF_STEPS = bumps-check signoff-runs own-checks link-stages review-cases

.PHONY: signoff signoff-runs signoff-run link-stages review-cases
signoff: $(RESULTS)/6_final.gds
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then \
			echo "$$step: passed"; passed=$$((passed + 1)); \
		else \
			echo "$$step: failed"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The idle power run needs none of the full run's results, so it runs beside
# it on CHECKS_CORES threads
signoff-runs:
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	$(MAKE) --no-print-directory own-idle-signoff > $(SIGNOFF_OUT)/idle_run.log 2>&1 & idle=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	wait $$idle || { echo "own-idle-signoff: failed"; status=1; }; \
	tail -n 3 $(SIGNOFF_OUT)/idle_run.log; \
	exit $$status

signoff-run:
	signoff run signoff/denmark_rtr.toml --out $(SIGNOFF_OUT)/denmark_rtr -j $(NUM_CORES) --record

link-stages:
	$(MAKE) -C tests link-stages

review-cases:
	$(MAKE) -C tests review-cases

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------

.PHONY: model model-mutant
model:
	$(MAKE) -C model model

model-mutant:
	$(MAKE) -C model model-mutant
