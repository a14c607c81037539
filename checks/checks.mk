# ============================================================================
# checks.mk : own checks of the routed block beside sign-off
# ============================================================================

# The fragment may be included above the first target of the Makefile,
# which keeps its default goal
own_saved_goal := $(.DEFAULT_GOAL)

CHECKS_CORES    ?= 4
OWN_DB          ?= build/flow/results/asap7/denmark_rtr/base/6_final.odb
OWN_NETLIST     ?= $(OWN_DB:.odb=.v)
OWN_SIGNOFF     ?= build/signoff/denmark_rtr
OWN_IDLE        ?= build/signoff/denmark_rtr_idle
OWN_SPEF_SLOW   ?= $(firstword $(wildcard $(addprefix $(OWN_SIGNOFF)/parasitics/,SS.spef WC.spef slow.spef)) \
	$(OWN_SIGNOFF)/parasitics/SS.spef)
OWN_SPEF_FAST   ?= $(firstword $(wildcard $(addprefix $(OWN_SIGNOFF)/parasitics/,FF.spef BC.spef fast.spef)) \
	$(OWN_SIGNOFF)/parasitics/FF.spef)
OWN_WORK        ?= build/checks
OWN_FAULT       ?=
OWN_MODELS      ?= build/checks/models/asap7_cells.v

MACRO_MODELS   = rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeram7_64x28.sv
OWN_MAKE       = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OPENROAD_CHECK = openroad -exit -no_init -no_splash -threads $(CHECKS_CORES)
OWN_CHECKS     = own-utilization own-clock-tree own-slvt own-idle-power own-scan-shift own-reset-x

# Runs check $(1) by command $(2) into log $(3) and shows its own lines,
# every problem and the verdict in full. A run that ends without its
# verdict line fails, whatever its status.
own_run = mkdir -p $(dir $(3)); $(2) > $(3) 2>&1; status=$$?; \
	grep -E '^Fault ' $(3); \
	grep -v -E '^(\[|OpenROAD |Features |This program|Components |Fault |Problem: |PASS |FAIL )' $(3) | tail -n 30; \
	grep -E '^(Problem: |PASS |FAIL )' $(3); \
	if [ $$status -eq 0 ] && ! grep -q '^PASS ' $(3); then echo "FAIL $(1): no verdict, see $(3)"; exit 1; fi; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(3); then echo "FAIL $(1): stopped ($$status), see $(3)"; exit 1; fi; \
	exit $$status

.PHONY: own-checks $(OWN_CHECKS) check-own-faults own-netlist own-idle-signoff

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(OWN_MAKE) $$check; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Database checks
# ----------------------------------------------------------------------------

own-utilization:
	@$(call own_run,utilization,OWN_DB=$(OWN_DB) FAULT=$(OWN_FAULT) $(OPENROAD_CHECK) checks/utilization.tcl,$(OWN_WORK)/utilization.log)

own-slvt:
	@$(call own_run,slvt share,OWN_DB=$(OWN_DB) FAULT=$(OWN_FAULT) $(OPENROAD_CHECK) checks/slvt_share.tcl,$(OWN_WORK)/slvt_share.log)

# One session for each corner, each with that corner's Liberty alone.
# OWN_CLOCK_SLOW and OWN_CLOCK_FAST each name a SPEF, or extract, or
# estimate, the last only for a database before routing.
OWN_CLOCK_SLOW ?= $(OWN_SPEF_SLOW)
OWN_CLOCK_FAST ?= $(OWN_SPEF_FAST)

own_clock_corner = CLOCK_CORNER=$(1) CLOCK_PARASITICS=$(2) CLOCK_RESULT=$(abspath $(OWN_WORK)/clock_tree/$(1).txt) \
	OWN_DB=$(OWN_DB) FAULT=$(OWN_FAULT) $(ORFS) NUM_CORES=$(CHECKS_CORES) run \
	RUN_SCRIPT=checks/clock_tree.tcl RUN_LOG_NAME_STEM=own_clock_tree_$(1) > $(OWN_WORK)/clock_tree/$(1).log 2>&1

own-clock-tree:
	@mkdir -p $(OWN_WORK)/clock_tree
	@rm -f $(OWN_WORK)/clock_tree/slow.txt $(OWN_WORK)/clock_tree/fast.txt
	@$(call own_clock_corner,slow,$(OWN_CLOCK_SLOW)); \
	$(call own_clock_corner,fast,$(OWN_CLOCK_FAST)); \
	grep -h -E '^(Fault|Problem|FAIL|Error)' $(OWN_WORK)/clock_tree/slow.log $(OWN_WORK)/clock_tree/fast.log; \
	$(call own_run,clock tree,python3 checks/clock_balance.py --period $(CORE_PERIOD) \
		$(OWN_WORK)/clock_tree/slow.txt $(OWN_WORK)/clock_tree/fast.txt,$(OWN_WORK)/clock_tree.log)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Sign-off's power check on the idle run; the full-load figure comes from
# the main sign-off run
own-idle-signoff:
	signoff run signoff/denmark_rtr_idle.toml --only power --out $(OWN_IDLE) -j $(CHECKS_CORES)

own-idle-power:
	@$(call own_run,idle power,python3 checks/idle_power.py --full $(OWN_SIGNOFF)/report.json \
		--idle $(OWN_IDLE)/report.json $(if $(OWN_FAULT),--fault $(OWN_FAULT)),$(OWN_WORK)/idle_power.log)

# ----------------------------------------------------------------------------
# Netlist simulations
# ----------------------------------------------------------------------------

$(OWN_MODELS): checks/cell_models.py
	python3 checks/cell_models.py --out $@

# For a database that has no netlist beside it
own-netlist:
	@mkdir -p $(OWN_WORK)
	OWN_DB=$(OWN_DB) NETLIST_OUT=$(OWN_WORK)/netlist.v $(OPENROAD_CHECK) checks/write_netlist.tcl \
		> $(OWN_WORK)/netlist.log 2>&1 || { tail -3 $(OWN_WORK)/netlist.log; exit 1; }

own-scan-shift: $(OWN_MODELS)
	@$(call own_run,scan shift,python3 checks/scan_shift.py --netlist $(OWN_NETLIST) \
		--models $(OWN_MODELS) $(MACRO_MODELS) --work $(OWN_WORK)/scan_shift \
		$(if $(OWN_FAULT),--fault $(OWN_FAULT)),$(OWN_WORK)/scan_shift.log)

own-reset-x: $(OWN_MODELS)
	@$(call own_run,reset x,python3 checks/reset_x.py --netlist $(OWN_NETLIST) \
		--models $(OWN_MODELS) $(MACRO_MODELS) --work $(OWN_WORK)/reset_x \
		$(if $(OWN_FAULT),--fault $(OWN_FAULT)),$(OWN_WORK)/reset_x.log)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each check runs clean, then with its fault in a work folder of its own.
# The fault must make the check fail for a reason that the clean run lacks.
OWN_FAULTS = utilization:cells_added slvt:slvt_swap clock-tree:axi_tree_slow \
	idle-power:full_as_idle scan-shift:se_tied scan-shift:si_open reset-x:core_reset_open \
	reset-x:tx_vc_reset_lost

check-own-faults: $(OWN_MODELS)
	@mkdir -p $(OWN_WORK)/faults; \
	failed=0; cleaned=""; \
	for run in $(OWN_FAULTS); do \
		check=$${run%%:*}; fault=$${run#*:}; \
		clean_log=$(OWN_WORK)/faults/$$check.clean.log; \
		case " $$cleaned " in \
			*" $$check "*) ;; \
			*) $(OWN_MAKE) own-$$check > $$clean_log 2>&1; cleaned="$$cleaned $$check" ;; \
		esac; \
		$(OWN_MAKE) own-$$check OWN_FAULT=$$fault OWN_WORK=$(OWN_WORK)/faults/$$fault \
			> $(OWN_WORK)/faults/$$fault.log 2>&1; \
		status=$$?; \
		python3 checks/fault_caught.py $$fault $$clean_log $(OWN_WORK)/faults/$$fault.log $$status \
			|| failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

.DEFAULT_GOAL := $(own_saved_goal)
