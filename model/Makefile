# ===== Makefile : builds and runs the Murphi protocol models =====

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -O2 -mcx16 -pthread
THREADS ?= 4
TIMEOUT ?= 300
# a failing run prints its counterexample after make clean model TRACE=diff
TRACE   ?= off

RUMUR_FLAGS = --quiet --threads $(THREADS) --deadlock-detection stuck \
              --pack-state off --counterexample-trace $(TRACE)

# ---- Runs ------------------------------------------------------------------

# Each run is one build of a model with the constants given here.
SET_message-faults       := FAILURES=EVERY_SET TRAFFIC=ANY_DEST PACKETS=1 SLOTS=1 CLASSES=2 CREDIT_WIRE=1
SET_message-dependency   := FAILURES=EVERY_SET TRAFFIC=NO_TRAFFIC PACKETS=1 SLOTS=1 CLASSES=2
SET_message-dependency-c := FAILURES=EVERY_SET TRAFFIC=NO_TRAFFIC PACKETS=1 SLOTS=1 CLASSES=1 LAYERS=2 MAX_FAILED=2
SET_message-dr06         := FAILURES=DR06_SET TRAFFIC=CYCLE_LIST PACKETS=4 SLOTS=1 CLASSES=1 CREDIT_WIRE=0
SET_message-dr07         := FAILURES=DR07_SET TRAFFIC=LIVE_DEST PACKETS=1 SLOTS=1 CLASSES=1 LAYERS=2 CREDIT_WIRE=0
SET_message-pairs        := FAILURES=DR06_SET TRAFFIC=ANY_DEST PACKETS=2 SLOTS=2 CLASSES=1 CREDIT_WIRE=0
SET_message-wire         := FAILURES=NO_FAILURE TRAFFIC=ANY_DEST PACKETS=2 SLOTS=2 CLASSES=1 MAX_LENGTH=1 CREDIT_WIRE=1
SET_message-early        := FAILURES=NO_FAILURE TRAFFIC=EARLY_LIST PACKETS=6 SLOTS=2 CLASSES=1 CREDIT_WIRE=0

SET_pipeline-random      := RUN=RANDOM SLOTS=2
SET_pipeline-stream      := RUN=STREAM SLOTS=8
SET_pipeline-drain       := RUN=DRAIN SLOTS=8

SET_link-direct          := STAGES=0 SLOTS=2 RESETS=3
SET_link-staged          := STAGES=1 SLOTS=2 RESETS=3
SET_link-staged-2        := STAGES=2 SLOTS=2 RESETS=3
SET_link-deep            := STAGES=2 SLOTS=3 RESETS=3
SET_link-full            := STAGES=6 SLOTS=2 RESETS=2
SET_link-inject          := STAGES=0 SLOTS=2 RESETS=3 WITHHOLD=1
SET_link-cut             := VCS=1 STAGES=1 SLOTS=2 RESETS=3 PACKET=3
SET_link-cut-2           := VCS=2 STAGES=0 SLOTS=2 RESETS=2 PACKET=3

# Mutants must be caught with the message given.
SET_message-early-no-credit       := $(SET_message-early) MUTANT=NO_CREDIT_RULE
SET_message-dr06-old-detour       := $(SET_message-dr06) MUTANT=OLD_DETOUR
SET_message-dependency-old-detour := $(SET_message-dependency) MUTANT=OLD_DETOUR
SET_message-dr07-step-a-first     := $(SET_message-dr07) MUTANT=STEP_A_FIRST
SET_pipeline-stream-no-handoff    := $(SET_pipeline-stream) MUTANT=NO_HANDOFF
SET_pipeline-stream-late-credit   := $(SET_pipeline-stream) MUTANT=LATE_CREDIT
SET_link-staged-old-start         := $(SET_link-staged) MUTANT=OLD_START
SET_link-staged-early-return      := $(SET_link-staged) MUTANT=EARLY_RETURN
SET_link-staged-load-before-pop   := $(SET_link-staged) MUTANT=LOAD_BEFORE_POP
SET_link-staged-stuck-pointer     := $(SET_link-staged) MUTANT=STUCK_POINTER
SET_link-full-short-reset         := $(SET_link-full) MUTANT=SHORT_RESET
SET_link-cut-no-mark              := $(SET_link-cut) MUTANT=NO_CUT_MARK
SET_link-cut-mark-credit          := $(SET_link-cut) MUTANT=MARK_CREDIT

EXPECT_message-early-no-credit       := deadlock
EXPECT_message-dr06-old-detour       := deadlock
EXPECT_message-dependency-old-detour := channel dependencies have no cycle
EXPECT_message-dr07-step-a-first     := DR-07 packet dropped
EXPECT_pipeline-stream-no-handoff    := stream stalled for a cycle
EXPECT_pipeline-stream-late-credit   := stream stalled for a cycle
EXPECT_link-staged-old-start         := VC overflow
EXPECT_link-staged-early-return      := VC overflow
EXPECT_link-staged-load-before-pop   := credit lost
EXPECT_link-staged-stuck-pointer     := liveness property
EXPECT_link-full-short-reset         := VC overflow
EXPECT_link-cut-no-mark              := output VC held
EXPECT_link-cut-mark-credit          := VC overflow

PASSING := message-faults message-dependency message-dependency-c message-dr06 \
           message-dr07 message-pairs message-wire message-early \
           pipeline-random pipeline-stream pipeline-drain \
           link-direct link-staged link-staged-2 link-deep link-full link-inject \
           link-cut link-cut-2
MUTANTS := message-early-no-credit message-dr06-old-detour \
           message-dependency-old-detour message-dr07-step-a-first \
           pipeline-stream-no-handoff pipeline-stream-late-credit \
           link-staged-old-start link-staged-early-return \
           link-staged-load-before-pop link-staged-stuck-pointer \
           link-full-short-reset link-cut-no-mark link-cut-mark-credit

# ---- Targets ---------------------------------------------------------------

.PHONY: model model-mutant clean FORCE
.NOTPARALLEL:
.DELETE_ON_ERROR:
.SECONDARY:

model: $(PASSING:%=$(BUILD)/%.pass)

model-mutant: $(MUTANTS:%=$(BUILD)/%.fail)

clean:
	rm -rf $(BUILD)

$(BUILD):
	mkdir -p $@

# counterexamples of the mutants are printed in full
$(MUTANTS:%=$(BUILD)/%.c): TRACE := diff

# ---- Build -----------------------------------------------------------------

# copy a model and set its constants, failing on a name it does not define
define configure
@echo "configure $(2): $(3)"
@cp $(1) $(2).tmp
@for setting in $(3); do \
  name=$${setting%%=*}; value=$${setting#*=}; \
  grep -q "^  $$name *: " $(2).tmp || { echo "$(2): no constant $$name" >&2; exit 1; }; \
  sed -i "s/^\(  $$name *: *\)[^;]*;/\1$$value;/" $(2).tmp; \
done
@mv $(2).tmp $(2)
endef

$(BUILD)/message-%.m: message.m Makefile | $(BUILD)
	$(call configure,$<,$@,$(SET_message-$*))

$(BUILD)/pipeline-%.m: pipeline.m Makefile | $(BUILD)
	$(call configure,$<,$@,$(SET_pipeline-$*))

$(BUILD)/link-%.m: link.m Makefile | $(BUILD)
	$(call configure,$<,$@,$(SET_link-$*))

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# ---- Run -------------------------------------------------------------------

# A run passes only when the verifier ends within the time limit and reports
# no error. The summary line gives states, seconds and the verdict.
$(BUILD)/%.pass: $(BUILD)/%.bin FORCE
	@rm -f $@
	@timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	summary=$$(sed -n 's/^\t*\([0-9]*\) states, [0-9]* rules fired in \([0-9]*\)s\./\1 states  \2 s/p' $(BUILD)/$*.log); \
	if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log; then \
	  printf '%-36s %-24s pass\n' $* "$$summary"; \
	else \
	  tail -n 30 $(BUILD)/$*.log; \
	  printf '%-36s %-24s FAIL (exit %s)\n' $* "$$summary" $$status; \
	  exit 1; \
	fi
	@touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin FORCE
	@rm -f $@
	@timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] \
	   && grep -q "$(EXPECT_$*)" $(BUILD)/$*.log; then \
	  printf '%-36s expected failure seen: %s\n' $* "$(EXPECT_$*)"; \
	else \
	  tail -n 30 $(BUILD)/$*.log; \
	  printf '%-36s expected failure NOT seen (exit %s)\n' $* $$status; \
	  exit 1; \
	fi
	@touch $@

FORCE:
