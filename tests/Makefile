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
# Bench faults
# ----------------------------------------------------------------------------

# Each one-line fault of bench_faults.txt planted in a scratch copy of the
# RTL must make its bench run fail in the case that the list names
# (bench_faults.py). bench-faults-bad gives the script a fault that no run
# can show, one caught in another case and one whose line does not match,
# and fails unless the script misses each of them for that reason.
.PHONY: bench-faults bench-faults-bad
bench-faults:
	cd $(ROOT) && python3 tests/bench_faults.py --build $(BUILD)/bench_faults --jobs $(NUM_CORES)

bench-faults-bad:
	mkdir -p $(ROOT)/$(BUILD)
	cd $(ROOT) && ! python3 tests/bench_faults.py --faults tests/bench_faults_bad.txt \
		--build $(BUILD)/bench_faults_bad --jobs $(NUM_CORES) > $(BUILD)/bench_faults_bad.log
	cat $(ROOT)/$(BUILD)/bench_faults_bad.log
	grep -q "^bad-equivalent .*: not caught, run" $(ROOT)/$(BUILD)/bench_faults_bad.log
	grep -q "^bad-other-case .*: fails in case 'B- failed destination', not in 'B+ failed destination'" $(ROOT)/$(BUILD)/bench_faults_bad.log
	grep -q "^bad-line: error, line 85 of rtl/rtr_route.sv is: assign z_minus" $(ROOT)/$(BUILD)/bench_faults_bad.log
	grep -q "^0 of 3 faults caught" $(ROOT)/$(BUILD)/bench_faults_bad.log

# ----------------------------------------------------------------------------
# Register equivalence
# ----------------------------------------------------------------------------

# Each module against the RTL at EQUIV_BASE, with registers matched by name
# (tests/equiv/equiv.tcl). A check fails unless every register keeps its
# clock and every $equiv cell is proven within EQUIV_TIMEOUT seconds.
# equiv-faults plants one fault in the base of each check, and one that
# moves a register to another clock, and fails if any of those checks passes.
EQUIV_BASE    ?= abf098a894b6e092c0fc40ca1925825c96451477
EQUIV_TIMEOUT ?= 600
EQUIV_DIR      = $(ROOT)/$(BUILD)/equiv
EQUIV_FILES    = rtr_pkg.sv rtr_clock_gate.sv rtr_grant_select.sv rtr_grant_copy.sv \
                 rtr_switch_select.sv rtr_route.sv rtr_map_ram.sv rtr_vc_queue.sv \
                 rtr_vc_alloc.sv rtr_sw_alloc.sv rtr_config.sv rtr_inj_unit.sv
EQUIV_CHECKS   = vc-alloc vc-queue-8 vc-queue-2 sw-alloc config inj-unit
EQUIV          = EQUIV_NEW=$(ROOT)/rtl EQUIV_OLD=base EQUIV_FILES="$(EQUIV_FILES)" \
                 timeout $(EQUIV_TIMEOUT) yosys -q -c $(ROOT)/tests/equiv/equiv.tcl -l equiv.log

# Module and parameters of each check
EQUIV_TOP_vc-alloc      = rtr_vc_alloc
EQUIV_TOP_vc-queue-8    = rtr_vc_queue
EQUIV_PARAMS_vc-queue-8 = QUEUES=8
EQUIV_TOP_vc-queue-2    = rtr_vc_queue
EQUIV_PARAMS_vc-queue-2 = QUEUES=2
EQUIV_TOP_sw-alloc      = rtr_sw_alloc
EQUIV_TOP_config        = rtr_config
EQUIV_TOP_inj-unit      = rtr_inj_unit

# Planted faults
FAULT_vc-alloc        = s/last    <= PORT_W'(NUM_PORTS - 1);/last    <= '0;/
FAULT_FILE_vc-alloc   = rtr_vc_alloc.sv
FAULT_vc-queue-8      = s/& slots\[j+2\]);/\& slots[((j+1)%RING)+2]);/
FAULT_FILE_vc-queue-8 = rtr_vc_queue.sv
FAULT_vc-queue-2      = $(FAULT_vc-queue-8)
FAULT_FILE_vc-queue-2 = rtr_vc_queue.sv
FAULT_sw-alloc        = s/above_own\[i\] = PORT_W'(i) > pointer\[p\];/above_own[i] = PORT_W'(i) >= pointer[p];/
FAULT_FILE_sw-alloc   = rtr_sw_alloc.sv
FAULT_config          = s/fault_y\[ring_previous(node_y, ring_y\[4:0\])\];/fault_y[ring_previous(node_y, ring_y[4:0]) ^ 5'd16];/
FAULT_FILE_config     = rtr_config.sv
FAULT_inj-unit        = s/launch_word.flit  <= fifo\[rd_entry\];/launch_word.flit  <= fifo[rd_entry ^ ENTRY_W'(1)];/
FAULT_FILE_inj-unit   = rtr_inj_unit.sv

# A register moved to the ungated clock, which only the clock comparison sees
EQUIV_TOP_sw-alloc-clock  = rtr_sw_alloc
FAULT_sw-alloc-clock      = s/always_ff @(posedge pointer_clk)/always_ff @(posedge unit_clk)/
FAULT_FILE_sw-alloc-clock = rtr_sw_alloc.sv

EQUIV_TARGETS = $(addprefix equiv-,$(EQUIV_CHECKS))
FAULT_TARGETS = $(addprefix equiv-fault-,$(EQUIV_CHECKS) sw-alloc-clock)

.PHONY: equiv equiv-faults $(EQUIV_TARGETS) $(FAULT_TARGETS)
equiv: $(EQUIV_TARGETS)
equiv-faults: $(FAULT_TARGETS)

$(EQUIV_TARGETS): equiv-%:
	rm -rf $(EQUIV_DIR)/$* && mkdir -p $(EQUIV_DIR)/$*/base
	for file in $(EQUIV_FILES); do git -C $(ROOT) show $(EQUIV_BASE):rtl/$$file > $(EQUIV_DIR)/$*/base/$$file || exit 1; done
	cd $(EQUIV_DIR)/$* && EQUIV_TOP=$(EQUIV_TOP_$*) EQUIV_PARAMS="$(EQUIV_PARAMS_$*)" $(EQUIV) > /dev/null
	@grep -A1 "^Found .* \$$equiv cells in equiv" $(EQUIV_DIR)/$*/equiv.log | tail -n 1 | sed "s/^ */$*: /"
	@grep -o "time: [0-9.]*s" $(EQUIV_DIR)/$*/equiv.log | tail -n 1 | sed "s/^/$*: /"

$(FAULT_TARGETS): equiv-fault-%:
	rm -rf $(EQUIV_DIR)/fault_$* && mkdir -p $(EQUIV_DIR)/fault_$*/base
	for file in $(EQUIV_FILES); do git -C $(ROOT) show $(EQUIV_BASE):rtl/$$file > $(EQUIV_DIR)/fault_$*/base/$$file || exit 1; done
	cd $(EQUIV_DIR)/fault_$* && sed -i "$(FAULT_$*)w fault.txt" base/$(FAULT_FILE_$*)
	test -s $(EQUIV_DIR)/fault_$*/fault.txt
	cd $(EQUIV_DIR)/fault_$* && ! EQUIV_TOP=$(EQUIV_TOP_$*) EQUIV_PARAMS="$(EQUIV_PARAMS_$*)" $(EQUIV) > /dev/null 2>&1
	cd $(EQUIV_DIR) && grep -H -m1 -E "unproven [$$]equiv cells in 'equiv_status -assert'|register bits with different clocks" fault_$*/equiv.log
