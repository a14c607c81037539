# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================

# The fragment may be included above the first target of the Makefile,
# which keeps its default goal
views_saved_goal := $(.DEFAULT_GOAL)
views_file       := $(lastword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

# The final revision's database is the one that make eco-finish writes
REVISION         ?= base
VIEWS_RESULTS    ?= $(or $(BUILD),build/flow)/results/asap7/denmark_rtr
ifeq ($(REVISION),base)
  VIEWS_DB       ?= $(VIEWS_RESULTS)/base/6_final.odb
  VIEWS_PERIOD   ?= $(or $(CORE_PERIOD),980)
else ifeq ($(REVISION),final)
  VIEWS_DB       ?= $(VIEWS_RESULTS)/final/6_final.odb
  VIEWS_PERIOD   ?= $(or $(ECO_PERIOD),943)
else
  $(error REVISION must be base or final)
endif

VIEWS_GDS        ?= $(VIEWS_DB:.odb=.gds)
VIEWS_DB_SPEF    ?= $(VIEWS_DB:.odb=.spef)
VIEWS_OUT        ?= build/views/$(REVISION)
VIEWS_PARASITICS ?= extract
VIEWS_CORES      ?= 2

VIEWS_CORNERS    = slow typical fast
VIEWS_FUNC_SDC   = constraints/func.sdc constraints/func_scan_off.sdc
VIEWS_SHIFT_SDC  = constraints/shift.sdc

VIEW       = $(VIEWS_OUT)/denmark_rtr_$(REVISION)
VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).spef $(VIEW)_$(corner).lib) \
	$(VIEW)_func.sdc $(VIEW)_shift.sdc

# Each view is made by this file alone, so that no rule of the Makefile can
# start the flow for the database
VIEWS_SETTINGS = REVISION=$(REVISION) VIEWS_DB=$(VIEWS_DB) VIEWS_GDS=$(VIEWS_GDS) \
	VIEWS_DB_SPEF=$(VIEWS_DB_SPEF) VIEWS_PERIOD=$(VIEWS_PERIOD) VIEWS_OUT=$(VIEWS_OUT) \
	VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_CORES=$(VIEWS_CORES)
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(views_file) $(VIEWS_SETTINGS)
VIEWS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(VIEWS_OUT)/work LOG_DIR=$(VIEWS_OUT)/logs NUM_CORES=$(VIEWS_CORES) \
	CORE_PERIOD=$(VIEWS_PERIOD)

# Runs step $(2) of flow/views.tcl at corner $(3), with the settings $(4),
# into the target and log $(1). A failed step leaves no view behind. The
# size test is needed because write_spef returns quietly when extraction
# found no wires.
views_run = mkdir -p $(VIEWS_OUT); rm -f $@; \
	VIEWS_DB=$(VIEWS_DB) VIEWS_REVISION=$(REVISION) VIEWS_STEP=$(2) VIEWS_CORNER=$(3) VIEWS_OUTPUT=$@ $(4) \
	$(VIEWS_ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=$(1) > /dev/null \
	|| { tail -n 20 $(VIEWS_OUT)/logs/$(1).log; rm -f $@; exit 1; }; \
	test -s $@ || { tail -n 5 $(VIEWS_OUT)/logs/$(1).log; echo "$@ was not written"; exit 1; }

# ----------------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------------

# One view at a time, even under -j, because detailed routing may hold most
# of the memory. Every view is attempted after one fails.
.PHONY: views views-base views-final
views:
	@passed=0; failed=0; \
	for view in $(VIEW_FILES); do \
		if $(VIEWS_MAKE) $$view; then \
			passed=$$((passed + 1)); \
		else \
			echo "$$view: failed"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "views $(REVISION): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

views-base views-final: views-%:
	@$(MAKE) --no-print-directory -f $(views_file) views REVISION=$*

# ----------------------------------------------------------------------------
# Layout, abstract and netlist
# ----------------------------------------------------------------------------

$(VIEW).gds: $(VIEWS_DB)
	@mkdir -p $(VIEWS_OUT)
	cp $(VIEWS_GDS) $@

$(VIEW).lef: $(VIEWS_DB)
	@$(call views_run,lef,lef,slow)

$(VIEW).v: $(VIEWS_DB)
	@$(call views_run,netlist,netlist,slow)

# ----------------------------------------------------------------------------
# Parasitics and timing models
# ----------------------------------------------------------------------------

# VIEWS_PARASITICS is extract for a routed database, estimate before
# detailed routing
$(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).spef): $(VIEW)_%.spef: $(VIEWS_DB)
	@$(call views_run,spef_$*,spef,$*,VIEWS_PARASITICS=$(VIEWS_PARASITICS))

$(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib): $(VIEW)_%.lib: $(VIEW)_%.spef $(VIEWS_FUNC_SDC)
	@$(call views_run,lib_$*,lib,$*,VIEWS_SPEF=$< VIEWS_SDC='$(VIEWS_FUNC_SDC)')

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# Written at the slow corner, whose macro derates they carry
$(VIEW)_func.sdc: $(VIEW)_slow.spef $(VIEWS_FUNC_SDC)
	@$(call views_run,sdc_func,sdc,slow,VIEWS_SPEF=$< VIEWS_SDC='$(VIEWS_FUNC_SDC)')

$(VIEW)_shift.sdc: $(VIEW)_slow.spef $(VIEWS_SHIFT_SDC)
	@$(call views_run,sdc_shift,sdc,slow,VIEWS_SPEF=$< VIEWS_SDC='$(VIEWS_SHIFT_SDC)')

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each run is STEP:CORNER:MODE, in this order: database gives the
# database's timing, timing compares the netlist, SPEF and SDC with it and
# keeps the output arrivals, model compares the Liberty with those. ORFS
# starts OpenSTA in place of OpenROAD for the runs on the views, so that
# they get the platform's Liberty lists.
VIEWS_CHECKS = lef:slow:func \
	$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,func shift,database:$(corner):$(mode) timing:$(corner):$(mode)) model:$(corner):func)
VIEWS_CHECK_OUT = $(VIEWS_OUT)/check

# Runs one check $(1) with the extra settings $(2) into the log $(3)
views_check_run = set -- $$(echo $(1) | tr : ' '); \
	case $$1 in lef|database) tool= ;; *) tool=OPENROAD_EXE=$$(command -v sta) ;; esac; \
	case $$3 in shift) sdc='$(VIEWS_SHIFT_SDC)' ;; *) sdc='$(VIEWS_FUNC_SDC)' ;; esac; \
	mkdir -p $(VIEWS_CHECK_OUT); \
	VIEWS_OUT=$(VIEWS_OUT) VIEW=$(VIEW) VIEWS_CHECK_OUT=$(VIEWS_CHECK_OUT) VIEWS_REVISION=$(REVISION) \
		VIEWS_DB=$(VIEWS_DB) VIEWS_DB_SPEF=$(VIEWS_DB_SPEF) \
		VIEWS_STEP=$$1 VIEWS_CORNER=$$2 VIEWS_MODE=$$3 VIEWS_SDC="$$sdc" $(2) \
		$(VIEWS_ORFS) $$tool run RUN_SCRIPT=flow/views_check.tcl RUN_LOG_NAME_STEM=$(3) > /dev/null

.PHONY: views-check views-check-base views-check-final views-check-faults
views-check:
	@passed=0; failed=0; \
	for run in $(VIEWS_CHECKS); do \
		log=check_$$(echo $$run | tr : _); \
		if $(call views_check_run,$$run,,$$log); then \
			passed=$$((passed + 1)); \
		else \
			echo "$$run: failed"; failed=$$((failed + 1)); \
		fi; \
		grep -E '^(LEF|Netlist|Parasitics|Constraints|Database|Views|Shift|Model|Problem|PASS|FAIL|Warning|Error)' \
			$(VIEWS_OUT)/logs/$$log.log | head -n 20 | sed "s/^/$$run: /"; \
	done; \
	echo "views-check $(REVISION): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

views-check-base views-check-final: views-check-%:
	@$(MAKE) --no-print-directory -f $(views_file) views-check REVISION=$*

# The planted fault is a fast model written with the slow Liberty loaded.
# The model check at the fast corner must pass on the real model and fail
# on this one. It needs the output arrivals of the fast timing run.
VIEWS_FAULT     = wrong_corner_liberty
VIEWS_FAULT_LIB = $(VIEWS_CHECK_OUT)/fault/denmark_rtr_$(REVISION)_fast.lib

views-check-faults:
	@mkdir -p $(VIEWS_CHECK_OUT)/fault
	@test -s $(VIEWS_CHECK_OUT)/outputs_fast.txt || { echo "views-check-faults: run make views-check first"; exit 1; }
	@$(MAKE) --no-print-directory -f $(views_file) $(VIEWS_SETTINGS) VIEWS_LIBRARY_CORNER=slow $(VIEWS_FAULT_LIB)
	@$(call views_check_run,model:fast:func,,check_model_fast_clean) \
		|| { echo "views-check-faults: the fast model fails without the fault"; exit 1; }; \
	$(call views_check_run,model:fast:func,VIEWS_MODEL=$(VIEWS_FAULT_LIB) VIEWS_FAULT=$(VIEWS_FAULT),check_model_fast_$(VIEWS_FAULT)); \
	status=$$?; \
	python3 checks/fault_caught.py $(VIEWS_FAULT) $(VIEWS_OUT)/logs/check_model_fast_clean.log \
		$(VIEWS_OUT)/logs/check_model_fast_$(VIEWS_FAULT).log $$status

$(VIEWS_FAULT_LIB): $(VIEW)_fast.spef $(VIEWS_FUNC_SDC)
	@$(call views_run,lib_fast_$(VIEWS_FAULT),lib,fast,VIEWS_SPEF=$< VIEWS_SDC='$(VIEWS_FUNC_SDC)' VIEWS_LIBRARY_CORNER=$(VIEWS_LIBRARY_CORNER))

.DEFAULT_GOAL := $(views_saved_goal)
