# ============================================================================
# Makefile : directed tests outside the sign-off bench
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NUM_CORES ?= 4
BUILD     ?= build/tests

# Same RTL as design.json, then the macro and clock gate models
RTL_FILES   = $(shell jq -r '.files[]' $(ROOT)/design.json)
MODEL_FILES = rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeram7_64x28.sv tests/icg_model.sv
BENCH_FILES = tb/rtr_reference_model.sv tb/rtr_tb_pkg.sv tb/rtr_tb_scoreboard.sv \
              tb/rtr_link_sender.sv tb/rtr_link_receiver.sv

VERILATOR = verilator --binary --timing -j $(NUM_CORES) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY

# ----------------------------------------------------------------------------
# Link register stages
# ----------------------------------------------------------------------------

# Expected to fail until a staged link keeps one VC at a flit per cycle. The
# target fails unless the run's last bench line is BENCH PASS.
.PHONY: link-stages
link-stages:
	mkdir -p $(ROOT)/$(BUILD)/link_stages
	cd $(ROOT) && $(VERILATOR) --top-module tb_link_stages \
		--Mdir $(BUILD)/link_stages -o tb_link_stages \
		$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) tb/tb_link_stages.sv
	cd $(ROOT) && $(BUILD)/link_stages/tb_link_stages +period_ns=0.98 \
		| tee $(BUILD)/link_stages/run.log
	cd $(ROOT) && ! grep -q 'BENCH FAIL' $(BUILD)/link_stages/run.log \
		&& test "$$(grep '^BENCH' $(BUILD)/link_stages/run.log | tail -n 1)" = "BENCH PASS"

# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------

# One bench, one run per case. Each target fails unless its run's last bench
# line is BENCH PASS, and review-cases runs every case before it fails. The
# cases follow the link start in which receivers return their initial
# credits, so RTL with the earlier start fails every case at its first idle
# code.
REVIEW_CASES   = r3-1 r3-2 r3-3 r3-4 r3-5 r3-6 r3-7 r3-8 r3-9 r3-10 \
                 r4-2 r4-2-claim r4-3 r4-8 r5-1 r5-2 r5-4 r5-5
REVIEW_TARGETS = $(addprefix review-,$(REVIEW_CASES))
REVIEW_DIR     = $(BUILD)/review_cases
REVIEW_FILES   = tb/rtr_reference_model.sv tb/rtr_tb_pkg.sv tb/rtr_tb_scoreboard.sv \
                 tb/rtr_link_sender.sv tb/rtr_link_receiver.sv tb/rtr_axi_master.sv \
                 tests/tb_review_cases.sv

$(ROOT)/$(REVIEW_DIR)/tb_review_cases: $(addprefix $(ROOT)/,$(RTL_FILES) $(MODEL_FILES) $(REVIEW_FILES))
	mkdir -p $(ROOT)/$(REVIEW_DIR)
	cd $(ROOT) && $(VERILATOR) --top-module tb_review_cases \
		--Mdir $(REVIEW_DIR) -o tb_review_cases \
		$(RTL_FILES) $(MODEL_FILES) $(REVIEW_FILES)

.PHONY: review-cases $(REVIEW_TARGETS)
review-cases:
	$(MAKE) -k $(REVIEW_TARGETS)

$(REVIEW_TARGETS): review-%: $(ROOT)/$(REVIEW_DIR)/tb_review_cases
	cd $(ROOT) && $(REVIEW_DIR)/tb_review_cases +case=$(subst -,_,$*) \
		| tee $(REVIEW_DIR)/$*.log
	cd $(ROOT) && ! grep -q 'BENCH FAIL' $(REVIEW_DIR)/$*.log \
		&& test "$$(grep '^BENCH' $(REVIEW_DIR)/$*.log | tail -n 1)" = "BENCH PASS"

# ----------------------------------------------------------------------------
# VC allocation equivalence
# ----------------------------------------------------------------------------

# The VC allocator and the VC queue of both queue counts against the RTL at
# EQUIV_BASE, with registers matched by name (tests/va_equiv/equiv.tcl). Each
# check fails unless every $equiv cell is proven. va-equiv-faults plants a
# fault in the base RTL of each check, and each check must then fail.
EQUIV_BASE   ?= 83b83359a749639560b77a06e4ccc3d12c85936d
EQUIV_DIR     = $(ROOT)/$(BUILD)/va_equiv
EQUIV_FILES   = rtr_pkg.sv rtr_clock_gate.sv rtr_grant_select.sv rtr_grant_copy.sv \
                rtr_switch_select.sv rtr_vc_queue.sv rtr_vc_alloc.sv
EQUIV_CHECKS  = alloc queue inj-queue
EQUIV         = EQUIV_NEW=$(ROOT)/rtl EQUIV_FILES="$(EQUIV_FILES)" yosys -q -c $(ROOT)/tests/va_equiv/equiv.tcl

# Check top and queue count of each check
EQUIV_TOP_alloc        = alloc_check
EQUIV_QUEUES_alloc     =
EQUIV_TOP_queue        = queue_check
EQUIV_QUEUES_queue     = 8
EQUIV_TOP_inj-queue    = queue_check
EQUIV_QUEUES_inj-queue = 2

# Planted faults: the alloc check's base resets each port's pointer to
# input 0, and the queue checks' base loads the VC copy with the keep bit.
# Each fault reaches few registers, because every failing $equiv cell costs
# seconds of solver time.
FAULT_alloc     = s/last    <= PORT_W'(NUM_PORTS - 1);/last    <= '0;/
FAULT_queue     = s/va_vc_copy      <= va_picks.va_vc;/va_vc_copy <= va_picks.va_vc ^ NUM_VC'(va_picks.va_keep);/
FAULT_inj-queue = $(FAULT_queue)

.PHONY: va-equiv va-equiv-faults $(addprefix va-equiv-,$(EQUIV_CHECKS)) $(addprefix va-equiv-fault-,$(EQUIV_CHECKS))
va-equiv: $(addprefix va-equiv-,$(EQUIV_CHECKS))
va-equiv-faults: $(addprefix va-equiv-fault-,$(EQUIV_CHECKS))

$(addprefix va-equiv-,$(EQUIV_CHECKS)): va-equiv-%:
	rm -rf $(EQUIV_DIR)/$* && mkdir -p $(EQUIV_DIR)/$*/base
	for file in $(EQUIV_FILES); do git -C $(ROOT) show $(EQUIV_BASE):rtl/$$file > $(EQUIV_DIR)/$*/base/$$file || exit 1; done
	cd $(EQUIV_DIR)/$* && EQUIV_TOP=$(EQUIV_TOP_$*) EQUIV_QUEUES=$(EQUIV_QUEUES_$*) EQUIV_OLD=base \
		$(EQUIV) -l equiv.log
	@grep "time:" $(EQUIV_DIR)/$*/equiv.log | tail -n 1
	@grep -A1 "^Found .* \$$equiv cells in equiv" $(EQUIV_DIR)/$*/equiv.log | tail -n 2

$(addprefix va-equiv-fault-,$(EQUIV_CHECKS)): va-equiv-fault-%:
	rm -rf $(EQUIV_DIR)/fault_$* && mkdir -p $(EQUIV_DIR)/fault_$*/base
	for file in $(EQUIV_FILES); do git -C $(ROOT) show $(EQUIV_BASE):rtl/$$file > $(EQUIV_DIR)/fault_$*/base/$$file || exit 1; done
	cd $(EQUIV_DIR)/fault_$* && sed -i "$(FAULT_$*)w fault.txt" base/rtr_vc_alloc.sv base/rtr_vc_queue.sv
	test -s $(EQUIV_DIR)/fault_$*/fault.txt
	cd $(EQUIV_DIR)/fault_$* && ! EQUIV_TOP=$(EQUIV_TOP_$*) EQUIV_QUEUES=$(EQUIV_QUEUES_$*) EQUIV_OLD=base \
		$(EQUIV) -l equiv.log > /dev/null 2>&1
	grep -m1 "unproven \$$equiv cells in 'equiv_status -assert'" $(EQUIV_DIR)/fault_$*/equiv.log
