# ----------------------------------------------------------------------------
# Makefile -- Halibut-LKF build, checks and sign-off
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON  ?= python3
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: all ci model-test vectors check-vectors bench bench-part bench-top early signoff clean check-latency \
        check-fourstate check-fourstate-bad check-mcp check-mcp-part check-mcp-top check-mcp-bad \
        check-end-slots check-end-slots-bad

all: part-place

# ============================================================================
# Model and vectors
# ============================================================================

model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) model/gen_part_vectors.py
	$(PYTHON) model/gen_top_vectors.py

check-vectors: vectors
	git diff --exit-code -- tests/cases

# ============================================================================
# Function
# ============================================================================

bench: bench-part bench-top

bench-part:
	signoff run signoff/lkf_part.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/bench_part

bench-top:
	signoff run signoff/lkf_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/bench_top

# ============================================================================
# Revision B0
# ============================================================================

.PHONY: b0-rtl bench-part-b0 bench-top-b0

B0_DIR := build/b0

# A fresh copy each time, and no fuzz, so that a patch that no longer fits
# the frozen RTL stops here
b0-rtl:
	rm -rf $(B0_DIR)
	mkdir -p $(B0_DIR)
	cp -r rtl $(B0_DIR)/rtl
	patch -d $(B0_DIR) -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/lkf_part_b0.patch

bench-part-b0: b0-rtl
	signoff run signoff/lkf_part_b0.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench_part_b0

bench-top-b0: b0-rtl
	signoff run signoff/lkf_top_b0.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench_top_b0

# ============================================================================
# Own checks
# ============================================================================

PART_FILES  = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/lkf_part.json'))['files']))")
SIM_MODELS  = tb/models/ICGx1_ASAP7_75t_R.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
LATENCY_BIN = build/checks/latency/Vlkf_latency_tb

$(LATENCY_BIN): $(PART_FILES) scripts/latency/lkf_latency_tb.sv
	mkdir -p build/checks
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module lkf_latency_tb \
	  $(PART_FILES) $(SIM_MODELS) scripts/latency/lkf_latency_tb.sv \
	  --Mdir build/checks/latency > build/checks/latency.build.log 2>&1

# Lookup latency, then the same check against a limit of 9 that must fail
check-latency: $(LATENCY_BIN)
	$(LATENCY_BIN) | tee build/checks/latency.log | grep '^LATENCY'
	! $(LATENCY_BIN) +limit=9 > build/checks/latency_bad.log 2>&1
	grep -q 'LATENCY FAIL' build/checks/latency_bad.log

include scripts/checks.mk

# ============================================================================
# Four-state reset simulation
# ============================================================================

TOP_FILES     = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FOURSTATE     = build/checks/fourstate
FOURSTATE_RAM = $(FOURSTATE)/fakeram_256x64.v
KIT_RAM       = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

# Icarus rejects the edge-sensitive path in the kit model's specify block, and
# the model ORs each write into the old word, which keeps unknown bits in a
# word never written before. The run-time copy drops the block and stores the
# write data, as the macro does.
$(FOURSTATE_RAM): $(KIT_RAM)
	mkdir -p $(FOURSTATE)
	grep -q 'mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);' $<
	grep -q '^ *endspecify' $<
	sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@

# Both levels from power-up, each reset at its minimum length
check-fourstate: $(FOURSTATE_RAM)
	iverilog -g2012 -o $(FOURSTATE)/part.vvp -s lkf_part_fourstate_tb tb/models/ICGx1_ASAP7_75t_R.v \
	  $(FOURSTATE_RAM) $(PART_FILES) scripts/fourstate/lkf_part_fourstate_tb.sv > $(FOURSTATE)/part.build.log 2>&1
	vvp -n $(FOURSTATE)/part.vvp | tee $(FOURSTATE)/part.log
	iverilog -g2012 -o $(FOURSTATE)/top.vvp -s lkf_top_fourstate_tb tb/models/ICGx1_ASAP7_75t_R.v \
	  $(FOURSTATE_RAM) $(TOP_FILES) scripts/fourstate/lkf_top_fourstate_tb.sv > $(FOURSTATE)/top.build.log 2>&1
	vvp -n $(FOURSTATE)/top.vvp | tee $(FOURSTATE)/top.log
	grep -q '^FOURSTATE PASS lkf_part' $(FOURSTATE)/part.log
	grep -q '^FOURSTATE PASS lkf_top' $(FOURSTATE)/top.log

# The same partition check on a copy whose bitmap_valid has lost its reset
check-fourstate-bad: $(FOURSTATE_RAM)
	rm -rf $(FOURSTATE)/bad
	mkdir -p $(FOURSTATE)/bad
	cp -r rtl $(FOURSTATE)/bad/
	patch -d $(FOURSTATE)/bad -p1 < tests/cases/fourstate_lost_reset.patch
	iverilog -g2012 -o $(FOURSTATE)/bad/part.vvp -s lkf_part_fourstate_tb tb/models/ICGx1_ASAP7_75t_R.v \
	  $(FOURSTATE_RAM) $(addprefix $(FOURSTATE)/bad/,$(PART_FILES)) scripts/fourstate/lkf_part_fourstate_tb.sv \
	  > $(FOURSTATE)/bad/part.build.log 2>&1
	vvp -n $(FOURSTATE)/bad/part.vvp +words=20 | tee $(FOURSTATE)/bad/part.log
	! grep -q '^FOURSTATE PASS' $(FOURSTATE)/bad/part.log
	grep -q '^FOURSTATE FAIL lkf_part: bitmap_valid unknown' $(FOURSTATE)/bad/part.log

# ============================================================================
# Range registers against the range map
# ============================================================================

# The paths from the range registers are timed over two cycles. The check
# binds lkf_range_multicycle_check into every partition and repeats each
# bench run of a level with it. It takes the four-state copy of the SRAM
# model, because the kit model ORs a rewritten table word into the old one.
MULTICYCLE       = build/checks/multicycle
MULTICYCLE_CHECK = tb/lkf_range_multicycle_check.sv
MULTICYCLE_PART  = $(MULTICYCLE)/part/Vlkf_part_tb
MULTICYCLE_TOP   = $(MULTICYCLE)/top/Vlkf_top_tb
MULTICYCLE_SIM   = verilator --binary --timing -Wno-fatal -j $(THREADS)
MULTICYCLE_RUNS  = $(PYTHON) scripts/multicycle/check_multicycle.py

$(MULTICYCLE_PART): $(PART_FILES) tb/lkf_part_tb.sv $(MULTICYCLE_CHECK) $(FOURSTATE_RAM)
	mkdir -p $(MULTICYCLE)
	$(MULTICYCLE_SIM) --top-module lkf_part_tb tb/models/ICGx1_ASAP7_75t_R.v $(FOURSTATE_RAM) $(PART_FILES) \
	  tb/lkf_part_tb.sv $(MULTICYCLE_CHECK) --Mdir $(MULTICYCLE)/part > $(MULTICYCLE)/part.build.log 2>&1

$(MULTICYCLE_TOP): $(TOP_FILES) tb/lkf_top_tb.sv $(MULTICYCLE_CHECK) $(FOURSTATE_RAM)
	mkdir -p $(MULTICYCLE)
	$(MULTICYCLE_SIM) --top-module lkf_top_tb tb/models/ICGx1_ASAP7_75t_R.v $(FOURSTATE_RAM) $(TOP_FILES) \
	  tb/lkf_top_tb.sv $(MULTICYCLE_CHECK) --Mdir $(MULTICYCLE)/top > $(MULTICYCLE)/top.build.log 2>&1

check-mcp: check-mcp-part check-mcp-top

check-mcp-part: $(MULTICYCLE_PART)
	$(MULTICYCLE_RUNS) --bench $(MULTICYCLE_PART) --design designs/lkf_part.json --instances 1 \
	  --logs $(MULTICYCLE)/part_runs

# Eight partitions, so eight summaries a run
check-mcp-top: $(MULTICYCLE_TOP)
	$(MULTICYCLE_RUNS) --bench $(MULTICYCLE_TOP) --design design.json --instances 8 \
	  --logs $(MULTICYCLE)/top_runs

# A copy that applies range writes while words are in flight must stop a
# partition run on the check itself
check-mcp-bad: $(FOURSTATE_RAM)
	rm -rf $(MULTICYCLE)/bad
	mkdir -p $(MULTICYCLE)/bad
	cp -r rtl $(MULTICYCLE)/bad/
	patch -d $(MULTICYCLE)/bad -p1 < tests/cases/mcp_range_write_busy.patch
	$(MULTICYCLE_SIM) --top-module lkf_part_tb tb/models/ICGx1_ASAP7_75t_R.v $(FOURSTATE_RAM) \
	  $(addprefix $(MULTICYCLE)/bad/,$(PART_FILES)) tb/lkf_part_tb.sv $(MULTICYCLE_CHECK) \
	  --Mdir $(MULTICYCLE)/bad/obj > $(MULTICYCLE)/bad/build.log 2>&1
	! $(MULTICYCLE)/bad/obj/Vlkf_part_tb +test=random +seed=3 +period_ns=0.9375 > $(MULTICYCLE)/bad/run.log 2>&1
	grep 'BENCH FAIL .*u_range_multicycle_check: u_config\.g_range\[[0-7]\]\.[a-z]* changed in cycle' \
	  $(MULTICYCLE)/bad/run.log

# ============================================================================
# End slots: the partition at each END_SLOTS value
# ============================================================================

# The design specification (section 3) lets END_SLOTS be set from 1 to 4, and
# the partition is built with 1. For each value the check takes a run-time
# copy of rtl/ whose lkf_part declares that value, builds the partition bench
# on it and runs the vector file written for the value, part_endsN.hex, whose
# words hold 1 to 16 string ends under five patterns. The bench counts
# sts_extra_end against the file, so a copy that did not take the value fails.
# The bench itself sets no parameter, as sign-off's design check requires.
# With END_SLOTS at 1, a word beat and an extra beat both move the end list by
# one slot, so which of the two list shifts follows a word beat shows only at
# 2 to 4.
END_SLOTS_DIR    = build/checks/end_slots
END_SLOTS_VALUES = 1 2 3 4
END_SLOTS_BENCH  = $(foreach value,$(END_SLOTS_VALUES),$(END_SLOTS_DIR)/$(value)/obj/Vlkf_part_tb)

# $(call end_slots_copy,DIR,VALUE): rtl/ into DIR/rtl, lkf_part at VALUE
define end_slots_copy
	rm -rf $(1)/rtl
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	sed -i 's/^  parameter int END_SLOTS = 1$$/  parameter int END_SLOTS = $(2)/' $(1)/rtl/lkf_part.sv
	test "$$(grep -c '^  parameter int END_SLOTS = $(2)$$' $(1)/rtl/lkf_part.sv)" = 1
endef

# $(call end_slots_build,DIR): the partition bench on DIR/rtl into DIR/obj
define end_slots_build
	$(MULTICYCLE_SIM) --top-module lkf_part_tb tb/models/ICGx1_ASAP7_75t_R.v $(FOURSTATE_RAM) \
	  $(addprefix $(1)/,$(PART_FILES)) tb/lkf_part_tb.sv --Mdir $(1)/obj > $(1)/build.log 2>&1
endef

$(END_SLOTS_DIR)/%/obj/Vlkf_part_tb: $(PART_FILES) tb/lkf_part_tb.sv $(FOURSTATE_RAM)
	$(call end_slots_copy,$(END_SLOTS_DIR)/$*,$*)
	$(call end_slots_build,$(END_SLOTS_DIR)/$*)

check-end-slots: $(END_SLOTS_BENCH)
	@status=0; for value in $(END_SLOTS_VALUES); do \
	  log=$(END_SLOTS_DIR)/ends$$value.log; \
	  $(END_SLOTS_DIR)/$$value/obj/Vlkf_part_tb +test=ends$$value +period_ns=0.9375 > $$log 2>&1; run=$$?; \
	  if [ $$run -eq 0 ] && grep -q "part_ends$$value.hex" $$log && grep -q '^BENCH PASS' $$log; then \
	    echo "PASS end slots $$value: $$(grep -E '^lkf_part_tb: [0-9]+ cycles' $$log)"; \
	  else \
	    echo "FAIL end slots $$value: exit $$run, $$(grep -E '^BENCH' $$log | tr '\n' ' '), see $$log"; status=1; \
	  fi; \
	done; exit $$status

# A copy whose end list moves one slot after a word beat and END_SLOTS slots
# after an extra beat must fail the run at END_SLOTS 4 on a bitmap beat
check-end-slots-bad: $(FOURSTATE_RAM)
	$(call end_slots_copy,$(END_SLOTS_DIR)/bad,4)
	patch -d $(END_SLOTS_DIR)/bad -p1 --fuzz=0 --batch < tests/cases/end_resolve_slot_shift.patch
	rm -rf $(END_SLOTS_DIR)/bad/obj
	$(call end_slots_build,$(END_SLOTS_DIR)/bad)
	! $(END_SLOTS_DIR)/bad/obj/Vlkf_part_tb +test=ends4 +period_ns=0.9375 > $(END_SLOTS_DIR)/bad/run.log 2>&1
	grep 'BENCH FAIL test=ends4 .*bitmap beat [0-9]*: got data' $(END_SLOTS_DIR)/bad/run.log

# ============================================================================
# Flow
# ============================================================================

include flow/flow.mk
include flow/top.mk
include flow/views.mk

# ============================================================================
# Targets of the integration notes
# ============================================================================

.PHONY: synth place eco

synth: part-synth top-synth

place: part-place check-floorplan

eco: part-b0-final

# ============================================================================
# Early sign-off: constraints and taps before routing
# ============================================================================

early: part-place top-synth
	signoff run signoff/lkf_part.toml --early build/lkf_part/placed.odb --out build/signoff/early_part
	signoff run signoff/lkf_top.toml --early build/lkf_top/synth.v --out build/signoff/early_top

# ============================================================================
# Continuous integration
# ============================================================================

ci: model-test check-vectors check-latency check-mcp-part check-end-slots check-end-slots-bad bench-part bench-top part-place check-floorplan check-floorplan-bad \
    check-top-layers check-top-layers-bad early

# ============================================================================
# Sign-off: every level of both revisions to GDS, the command and the own checks
# ============================================================================

# Every step runs even after one has failed, and the target fails if any did.
# The top and the own checks take the routed partition. The partition's
# sign-off runs beside the top's build (SIGNOFF_PART_JOBS jobs, so that it
# and the top's router, TOP_ROUTE_THREADS, share the cores), and the top's
# sign-off beside the own checks and the B0 ECO. B0's partition is signed
# off before B0's top, whose levels check reads that run, and the own
# checks run on B0 after both. Each run writes its own log, printed when it
# ends.
FINAL_PART_DB := build/lkf_part/final.odb
FINAL_TOP_DB  := build/lkf_top/final.odb
SIGNOFF_PART_JOBS ?= $(THREADS)

signoff:
	@mkdir -p build/signoff; status=0; \
	$(MAKE) part-gds part-views THREADS=$(THREADS) || status=1; \
	signoff run signoff/lkf_part.toml -j $(SIGNOFF_PART_JOBS) --out build/signoff/lkf_part \
	  > build/signoff/lkf_part.log 2>&1 & part=$$!; \
	$(MAKE) top-gds PART_DB=$(FINAL_PART_DB) THREADS=$(THREADS) || status=1; \
	wait $$part || status=1; cat build/signoff/lkf_part.log; \
	signoff run signoff/lkf_top.toml -j $(THREADS) --out build/signoff/lkf_top \
	  > build/signoff/lkf_top.log 2>&1 & top=$$!; \
	$(MAKE) checks PART_DB=$(FINAL_PART_DB) TOP_DB=$(FINAL_TOP_DB) THREADS=$(THREADS) || status=1; \
	$(MAKE) check-latency check-fourstate check-mcp THREADS=$(THREADS) || status=1; \
	$(MAKE) part-b0-final part-b0-views top-b0-gds PART_DB=$(FINAL_PART_DB) THREADS=$(THREADS) || status=1; \
	wait $$top || status=1; cat build/signoff/lkf_top.log; \
	signoff run signoff/lkf_part_b0.toml -j $(THREADS) --out build/signoff/lkf_part_b0 \
	  > build/signoff/lkf_part_b0.log 2>&1 || status=1; cat build/signoff/lkf_part_b0.log; \
	signoff run signoff/lkf_top_b0.toml -j $(THREADS) --out build/signoff/lkf_top_b0 \
	  > build/signoff/lkf_top_b0.log 2>&1 || status=1; cat build/signoff/lkf_top_b0.log; \
	$(MAKE) checks-b0 THREADS=$(THREADS) || status=1; \
	exit $$status

clean:
	rm -rf build/*
