# ----------------------------------------------------------------------------
# checks.mk -- own checks of what signoff does not measure
# ----------------------------------------------------------------------------

THREADS     ?= 4
PYTHON      ?= python3
CHECK_LIMIT ?= 3600

CHECK_DIR   := build/checks
CHECK_TCL    = openroad -no_init -no_splash -exit -threads $(THREADS)

# Each check reads the newest database of a level: placed now, final later.
# The top's place.odb still has the synthesized scan links, so the top is
# read after its stitch. Sign-off's own netlist and parasitics are used
# where its run has them.
LEVEL          ?= part
CORNER         ?= SS
MODE           ?= func
ESTIMATE       ?= 0
TOP_DB         ?= build/lkf_top/scan_stitch.odb
CHAIN_LIST     ?= build/lkf_part/scan_chains.txt
TOP_CHAIN_LIST ?= build/lkf_top/scan_chains.txt
PART_SIGNOFF   ?= build/signoff/lkf_part
TOP_SIGNOFF    ?= build/signoff/lkf_top
SIGNOFF_WAIT   ?= 10800
CHECK_VIEW_DIR ?= $(VIEW_DIR)
# Options for each check's own make, which the -o options of the caller do
# not reach
CHECK_MAKE_FLAGS ?=

.PHONY: checks checks-b0 checks-bad check-scan check-scan-part check-scan-top check-scan-bad check-scan-top-bad \
        check-cells check-cells-part check-cells-top check-cells-bad \
        check-clocks check-clocks-part check-clocks-top check-clocks-bad \
        check-flat-timing check-flat-timing-bad check-ir check-ir-part check-ir-top check-ir-bad \
        check-utilization check-utilization-part check-utilization-top check-utilization-bad

# ============================================================================
# All checks
# ============================================================================

# Every check runs, even after one has failed, and its verdict lines go to
# the summary. A check that prints no verdict has failed to run.
# The timing checks come last: they take sign-off's parasitics, and wait for a
# sign-off run that is still writing them (make signoff runs the top's beside
# these checks).
CHECK_RUNS := check-scan-part:SS check-scan-top:SS check-cells-part:SS check-cells-top:SS \
              check-utilization-part:SS check-utilization-top:SS check-ir-part:TT check-ir-top:TT \
              check-clocks-top:SS check-clocks-top:FF check-flat-timing:SS check-flat-timing:FF
BAD_RUNS   := check-scan-bad check-scan-top-bad check-cells-bad check-clocks-bad check-flat-timing-bad check-mcp-bad \
              check-end-slots-bad \
              check-utilization-bad check-ir-bad

checks:
	@mkdir -p $(CHECK_DIR)
	@: > $(CHECK_DIR)/summary.txt; failed=0; \
	for run in $(CHECK_RUNS); do \
	  target=$${run%:*}; corner=$${run#*:}; log=$(CHECK_DIR)/$$target.$$corner.log; \
	  $(MAKE) --no-print-directory $(CHECK_MAKE_FLAGS) $$target CORNER=$$corner > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL) ' $$log > $$log.verdict || { \
	    reason=$$(grep -E '^(FAIL|Error:)' $$log | tail -n 1); reason=$${reason:-no verdict}; \
	    echo "FAIL $$target $$corner: $${reason#FAIL: }, see $$log" > $$log.verdict; }; \
	  tee -a $(CHECK_DIR)/summary.txt < $$log.verdict; \
	done; \
	exit $$failed

checks-bad: $(BAD_RUNS)

# Revision B0: the same checks on B0's routed partition, its views and its
# sign-off runs, with the top layout that B0's top sign-off also takes. The
# databases are read as they stand: a remake here would build the A0 top on
# B0's partition.
B0_CHECK_DBS := -o build/lkf_part_b0/final.odb -o build/lkf_top/final.odb
checks-b0:
	$(MAKE) --no-print-directory $(B0_CHECK_DBS) checks CHECK_MAKE_FLAGS="$(B0_CHECK_DBS)" CHECK_DIR=build/checks_b0 \
	  PART_DB=build/lkf_part_b0/final.odb TOP_DB=build/lkf_top/final.odb CHAIN_LIST=build/lkf_part_b0/scan_chains.txt \
	  PART_SIGNOFF=build/signoff/lkf_part_b0 TOP_SIGNOFF=build/signoff/lkf_top_b0 CHECK_VIEW_DIR=build/lkf_part_b0/views

# ============================================================================
# Scan shift
# ============================================================================

SCAN_MODELS := $(CHECK_DIR)/cell_models.v
SCAN_BENCH  := scripts/scan/lkf_scan_tb.sv
SCAN_FIXED  := tb/models/ICGx1_ASAP7_75t_R.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
SCAN_PY     := $(PYTHON) scripts/scan/check_scan.py
VERILATOR   := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lkf_scan_tb -j $(THREADS)

$(SCAN_MODELS): scripts/scan/cell_models.tcl flow/common/platform.tcl
	@mkdir -p $(CHECK_DIR)
	MODELS=$@ yosys -q -c scripts/scan/cell_models.tcl > $(CHECK_DIR)/cell_models.log 2>&1

# $(1) folder, $(2) top module, $(3) netlists, $(4) prepare options,
# $(5) Verilator options, $(6) report, $(7) clocks, one run each
define scan_shift
	$(SCAN_PY) prepare --top $(2) --netlist $(3) $(4) --stimulus $(1)/stimulus.txt \
	  --gates $(1)/gates.v --expected $(1)/expected.json
	$(VERILATOR) $(5) $(SCAN_MODELS) $(SCAN_FIXED) $(1)/gates.v $(3) $(SCAN_BENCH) \
	  --Mdir $(1)/obj > $(1)/verilator.log 2>&1 || { tail -n 20 $(1)/verilator.log; exit 1; }
	for clock in $(7); do \
	  timeout $(CHECK_LIMIT) $(1)/obj/Vlkf_scan_tb +clocks=$$clock +stimulus=$(1)/stimulus.txt \
	    +response=$(1)/response_$$clock.txt > $(1)/simulation_$$clock.log 2>&1 \
	    || { tail -n 20 $(1)/simulation_$$clock.log; exit 1; }; \
	done
	$(SCAN_PY) judge --expected $(1)/expected.json --stimulus $(1)/stimulus.txt \
	  $(foreach clock,$(7),--response $(clock)=$(1)/response_$(clock).txt) --report $(6)
endef

# $(1) database, $(2) netlist, $(3) edit script or nothing
define write_netlist
	@test -f $(1) || { echo "FAIL: no database $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	DATABASE=$(1) NETLIST=$(2) EDIT=$(3) $(CHECK_TCL) scripts/write_netlist.tcl \
	  > $(basename $(2)).log 2>&1 || { tail -n 20 $(basename $(2)).log; exit 1; }
endef

SCAN_EDIT        ?=
SCAN_PART        ?= $(CHECK_DIR)/scan_part
SCAN_PART_REPORT ?= $(CHECK_DIR)/scan_part.rpt
SCAN_TOP_EDIT    ?=
SCAN_TOP         ?= $(CHECK_DIR)/scan_top
SCAN_TOP_REPORT  ?= $(CHECK_DIR)/scan_top.rpt
SCAN_TOP_LISTS    = --chain-list $(TOP_CHAIN_LIST) --part-chain-list $(CHAIN_LIST)

check-scan: check-scan-$(LEVEL)

check-scan-part: $(SCAN_MODELS) $(PART_DB)
	@test -f $(CHAIN_LIST) || { echo "FAIL: no chain list $(CHAIN_LIST)"; exit 1; }
	$(call write_netlist,$(PART_DB),$(SCAN_PART)/lkf_part.v,$(SCAN_EDIT))
	$(call scan_shift,$(SCAN_PART),lkf_part,$(SCAN_PART)/lkf_part.v,--chain-list $(CHAIN_LIST),,$(SCAN_PART_REPORT),clk)

# The top's chains run through all eight partitions, which share one
# netlist. Chains 0 to 7 are shifted by clk with reg_clk held, chain 8 by
# reg_clk with clk held.
check-scan-top: $(SCAN_MODELS) $(PART_DB) $(TOP_DB)
	@test -f $(CHAIN_LIST) || { echo "FAIL: no chain list $(CHAIN_LIST)"; exit 1; }
	@test -f $(TOP_CHAIN_LIST) || { echo "FAIL: no chain list $(TOP_CHAIN_LIST)"; exit 1; }
	$(call write_netlist,$(PART_DB),$(SCAN_TOP)/lkf_part.v,)
	$(call write_netlist,$(TOP_DB),$(SCAN_TOP)/lkf_top.v,$(SCAN_TOP_EDIT))
	$(call scan_shift,$(SCAN_TOP),lkf_top,$(SCAN_TOP)/lkf_top.v $(SCAN_TOP)/lkf_part.v,$(SCAN_TOP_LISTS),+define+TOP_LEVEL,$(SCAN_TOP_REPORT),clk reg_clk)

# The partition with one flop's scan enable tied low must be refused, and
# for chain 3, where the fault is. So must one with a tie on scan_out[5],
# for chain 5. The database is brought up to date here, and the recursive
# make is told to leave it.
SCAN_BAD  := $(CHECK_DIR)/scan_bad
SCAN_TIED := $(CHECK_DIR)/scan_tied

check-scan-bad: $(PART_DB)
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory -o $(PART_DB) check-scan-part SCAN_EDIT=tests/cases/scan_enable_tied_low.tcl \
	    SCAN_PART=$(SCAN_BAD) SCAN_PART_REPORT=$(SCAN_BAD)/scan.rpt > $(SCAN_BAD).log 2>&1; then \
	  cat $(SCAN_BAD).log; echo "check_scan.py passed a flop without scan enable"; exit 1; \
	elif grep -q '^FAIL: chain 3: ' $(SCAN_BAD).log; then \
	  grep '^FAIL' $(SCAN_BAD).log; echo "check_scan.py refused the flop without scan enable, as it must"; \
	else \
	  tail -n 20 $(SCAN_BAD).log; echo "check_scan.py failed for another reason"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory -o $(PART_DB) check-scan-part SCAN_EDIT=tests/cases/scan_output_tied.tcl \
	    SCAN_PART=$(SCAN_TIED) SCAN_PART_REPORT=$(SCAN_TIED)/scan.rpt > $(SCAN_TIED).log 2>&1; then \
	  cat $(SCAN_TIED).log; echo "check_scan.py passed a scan output with two drivers"; exit 1; \
	elif grep -q '^FAIL: chain 5: net .* has 2 drivers' $(SCAN_TIED).log; then \
	  grep '^FAIL' $(SCAN_TIED).log; echo "check_scan.py refused the scan output with two drivers, as it must"; \
	else \
	  tail -n 20 $(SCAN_TIED).log; echo "check_scan.py failed for another reason"; exit 1; \
	fi

# The top with the last flop of chain 1 moved to reg_clk must be refused,
# for chain 1 and by its shift. The chain is intact, so only the run with
# reg_clk held shows it.
SCAN_TOP_BAD := $(CHECK_DIR)/scan_top_bad

check-scan-top-bad: $(PART_DB) $(TOP_DB)
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory -o $(PART_DB) -o $(TOP_DB) check-scan-top SCAN_TOP_EDIT=tests/cases/scan_top_clock_moved.tcl \
	    SCAN_TOP=$(SCAN_TOP_BAD) SCAN_TOP_REPORT=$(SCAN_TOP_BAD)/scan.rpt > $(SCAN_TOP_BAD).log 2>&1; then \
	  cat $(SCAN_TOP_BAD).log; echo "check_scan.py passed a chain with a flop of the other clock"; exit 1; \
	elif grep -q '^FAIL: chain 1: [0-9]* of [0-9]* bits wrong' $(SCAN_TOP_BAD).log; then \
	  grep '^FAIL' $(SCAN_TOP_BAD).log; echo "check_scan.py refused the flop of the other clock, as it must"; \
	else \
	  tail -n 20 $(SCAN_TOP_BAD).log; echo "check_scan.py failed for another reason"; exit 1; \
	fi

# ============================================================================
# Utilization and SLVT share
# ============================================================================

CELLS_DIR := $(CHECK_DIR)/cells

# $(1) database, $(2) report
define cell_report
	@test -f $(1) || { echo "FAIL: no database $(1)"; exit 1; }
	@mkdir -p $(CELLS_DIR)
	DATABASE=$(1) REPORT=$(2) $(CHECK_TCL) scripts/cells/report_cells.tcl \
	  > $(basename $(2)).log 2>&1 || { tail -n 20 $(basename $(2)).log; exit 1; }
endef

check-cells: check-cells-$(LEVEL)

check-cells-part:
	$(call cell_report,$(PART_DB),$(CELLS_DIR)/lkf_part.rpt)
	$(PYTHON) scripts/cells/check_cells.py $(CELLS_DIR)/lkf_part.rpt --figures $(CHECK_DIR)/cells_part.rpt

# The whole design counts the top's own cells and eight partitions.
check-cells-top:
	$(call cell_report,$(PART_DB),$(CELLS_DIR)/lkf_part.rpt)
	$(call cell_report,$(TOP_DB),$(CELLS_DIR)/lkf_top.rpt)
	$(PYTHON) scripts/cells/check_cells.py $(CELLS_DIR)/lkf_top.rpt --partition $(CELLS_DIR)/lkf_part.rpt \
	  --figures $(CHECK_DIR)/cells_top.rpt

# A partition with 31% SLVT cells must be refused for its SLVT share.
check-cells-bad:
	@mkdir -p $(CHECK_DIR)
	@if $(PYTHON) scripts/cells/check_cells.py tests/cases/cells_slvt_over.rpt \
	    --figures $(CHECK_DIR)/cells_bad.rpt > $(CHECK_DIR)/cells_bad.log 2>&1; then \
	  cat $(CHECK_DIR)/cells_bad.log; echo "check_cells.py passed 31% SLVT cells"; exit 1; \
	elif grep -q '^FAIL cells lkf_part: SLVT share' $(CHECK_DIR)/cells_bad.log; then \
	  cat $(CHECK_DIR)/cells_bad.log; echo "check_cells.py refused 31% SLVT cells, as it must"; \
	else \
	  cat $(CHECK_DIR)/cells_bad.log; echo "check_cells.py failed for another reason"; exit 1; \
	fi

# The floorplan's outline and starting utilization at the partition, and the
# utilization of the given database at each level
PART_OUTLINE ?= build/lkf_part/floorplan_outline.rpt

check-utilization: check-utilization-$(LEVEL)

check-utilization-part:
	$(call cell_report,$(PART_DB),$(CELLS_DIR)/lkf_part.rpt)
	$(PYTHON) scripts/check_floorplan.py --utilization $(CELLS_DIR)/lkf_part.rpt --outline $(PART_OUTLINE) \
	  --figures $(CHECK_DIR)/utilization_part.rpt

check-utilization-top:
	$(call cell_report,$(TOP_DB),$(CELLS_DIR)/lkf_top.rpt)
	$(PYTHON) scripts/check_floorplan.py --utilization $(CELLS_DIR)/lkf_top.rpt --figures $(CHECK_DIR)/utilization_top.rpt

# An outline at 49.2% starting utilization must be refused for it.
check-utilization-bad:
	@mkdir -p $(CHECK_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --utilization tests/cases/cells_slvt_over.rpt \
	    --outline tests/cases/utilization_start_low.rpt --figures $(CHECK_DIR)/utilization_bad.rpt \
	    > $(CHECK_DIR)/utilization_bad.log 2>&1; then \
	  cat $(CHECK_DIR)/utilization_bad.log; echo "check_floorplan.py passed a starting utilization of 49.2%"; exit 1; \
	elif grep -q '^FAIL utilization lkf_part: starting utilization 49.20% is not 52' $(CHECK_DIR)/utilization_bad.log; then \
	  tail -n 1 $(CHECK_DIR)/utilization_bad.log; echo "check_floorplan.py refused the starting utilization of 49.2%, as it must"; \
	else \
	  cat $(CHECK_DIR)/utilization_bad.log; echo "check_floorplan.py failed for another reason"; exit 1; \
	fi

# ============================================================================
# Static IR drop
# ============================================================================

IR_DIR := $(CHECK_DIR)/ir

# $(1) design, $(2) database, $(3) partition view, $(4) partition power in mW
define ir_report
	@test -f $(2) || { echo "FAIL: no database $(2)"; exit 1; }
	@mkdir -p $(IR_DIR)
	DATABASE=$(2) SDC=constraints/$(1)_func.sdc PART_VIEW=$(3) PART_POWER_MW=$(4) WORK_DIR=$(IR_DIR) \
	  REPORT=$(IR_DIR)/$(1).rpt timeout $(CHECK_LIMIT) $(CHECK_TCL) scripts/ir/report_ir.tcl \
	  > $(IR_DIR)/$(1).log 2>&1 || { tail -n 20 $(IR_DIR)/$(1).log; exit 1; }
endef

check-ir: check-ir-$(LEVEL)

check-ir-part:
	$(call ir_report,lkf_part,$(PART_DB),,)
	$(PYTHON) scripts/ir/check_ir.py $(IR_DIR)/lkf_part.rpt --figures $(CHECK_DIR)/ir_part.rpt

# Each partition counts at the top with the power of its own analysis.
check-ir-top: check-ir-part
	$(call ir_report,lkf_top,$(TOP_DB),$(CHECK_VIEW_DIR)/lkf_part_TT.lib,$$(awk '$$1 == "drop" && $$2 == "VDD" {print $$4}' $(IR_DIR)/lkf_part.rpt))
	$(PYTHON) scripts/ir/check_ir.py $(IR_DIR)/lkf_top.rpt --partition $(IR_DIR)/lkf_part.rpt \
	  --figures $(CHECK_DIR)/ir_top.rpt

# A partition whose VDD drop is 1.9% of the supply must be refused for VDD,
# and a top whose sinks carry one partition less than its eight.
check-ir-bad:
	@mkdir -p $(CHECK_DIR)
	@if $(PYTHON) scripts/ir/check_ir.py tests/cases/ir_part_over.rpt \
	    --figures $(CHECK_DIR)/ir_bad.rpt > $(CHECK_DIR)/ir_bad.log 2>&1; then \
	  cat $(CHECK_DIR)/ir_bad.log; echo "check_ir.py passed a partition drop of 1.9%"; exit 1; \
	elif grep -q '^FAIL ir lkf_part: VDD 1.9[0-9]% is above' $(CHECK_DIR)/ir_bad.log; then \
	  cat $(CHECK_DIR)/ir_bad.log; echo "check_ir.py refused the partition drop of 1.9%, as it must"; \
	else \
	  cat $(CHECK_DIR)/ir_bad.log; echo "check_ir.py failed for another reason"; exit 1; \
	fi
	@if $(PYTHON) scripts/ir/check_ir.py tests/cases/ir_top_sinks_short.rpt --partition tests/cases/ir_part_over.rpt \
	    --figures $(CHECK_DIR)/ir_bad_sinks.rpt > $(CHECK_DIR)/ir_bad_sinks.log 2>&1; then \
	  cat $(CHECK_DIR)/ir_bad_sinks.log; echo "check_ir.py passed sinks that carry one partition short"; exit 1; \
	elif grep -q "^FAIL ir: the partitions' VDD sinks carry 616.70 mW, not 704.80 mW" $(CHECK_DIR)/ir_bad_sinks.log; then \
	  cat $(CHECK_DIR)/ir_bad_sinks.log; echo "check_ir.py refused sinks that carry one partition short, as it must"; \
	else \
	  cat $(CHECK_DIR)/ir_bad_sinks.log; echo "check_ir.py failed on the sinks for another reason"; exit 1; \
	fi

# ============================================================================
# Netlists and parasitics for timing
# ============================================================================

LEVEL_DIR := $(CHECK_DIR)/levels

# $(1) design, $(2) database, $(3) sign-off folder, $(4) partition view for
# estimates at the top. Without sign-off's parasitics the database must be
# routed, because extraction refuses one without wires. A sign-off folder
# without its report.json is a run still writing (or one that stopped): the
# check waits up to SIGNOFF_WAIT seconds for it to end, and fails after that
# instead of taking half-written files or extracting on its own.
define level_inputs
	@test -f $(2) || { echo "FAIL: no database $(2)"; exit 1; }
	@mkdir -p $(LEVEL_DIR)
	@if [ "$(ESTIMATE)" != 1 ] && [ -d $(3) ] && [ ! -f $(3)/report.json ]; then \
	  echo "$(1): waiting up to $(SIGNOFF_WAIT) s for the sign-off run in $(3) to end"; waited=0; \
	  while [ ! -f $(3)/report.json ] && [ $$waited -lt $(SIGNOFF_WAIT) ]; do sleep 30; waited=$$((waited + 30)); done; \
	  test -f $(3)/report.json || { echo "FAIL: the sign-off run in $(3) has not ended (no report.json after $(SIGNOFF_WAIT) s)"; exit 1; }; \
	fi
	@if [ "$(ESTIMATE)" != 1 ] && [ -f $(3)/parasitics/$(CORNER).spef ]; then \
	  echo "$(1): netlist and $(CORNER) parasitics of sign-off run $(3)"; \
	  cp $(3)/layout/final.v $(LEVEL_DIR)/$(1).v && \
	  cp $(3)/parasitics/$(CORNER).spef $(LEVEL_DIR)/$(1)_$(CORNER).spef; \
	else \
	  echo "$(1): netlist and $(if $(filter 1,$(ESTIMATE)),estimated,extracted) parasitics of $(2)"; \
	  DATABASE=$(2) NETLIST=$(LEVEL_DIR)/$(1).v EDIT= $(CHECK_TCL) scripts/write_netlist.tcl \
	    > $(LEVEL_DIR)/$(1)_netlist.log 2>&1 || { tail -n 20 $(LEVEL_DIR)/$(1)_netlist.log; exit 1; }; \
	  DATABASE=$(2) SPEF=$(LEVEL_DIR)/$(1)_$(CORNER).spef ESTIMATE=$(ESTIMATE) PART_VIEW=$(4) SDC=constraints/$(1)_func.sdc \
	    $(CHECK_TCL) scripts/write_parasitics.tcl > $(LEVEL_DIR)/$(1)_parasitics.log 2>&1 \
	    || { tail -n 20 $(LEVEL_DIR)/$(1)_parasitics.log; echo "FAIL: no parasitics for $(1)"; exit 1; }; \
	fi
endef

PART_INPUTS = $(call level_inputs,lkf_part,$(PART_DB),$(PART_SIGNOFF),)
TOP_INPUTS  = $(call level_inputs,lkf_top,$(TOP_DB),$(TOP_SIGNOFF),$(CHECK_VIEW_DIR)/lkf_part_SS.lib)

# ============================================================================
# Clock insertion delay and spine balance
# ============================================================================

CLOCK_DIR := $(CHECK_DIR)/clocks

# $(1) design, $(2) database
define clock_report
	@mkdir -p $(CLOCK_DIR)
	DESIGN=$(1) CORNER=$(CORNER) DATABASE=$(2) VIEW_DIR=$(CHECK_VIEW_DIR) SDC=constraints/$(1)_func.sdc \
	  SPEF=$(LEVEL_DIR)/$(1)_$(CORNER).spef REPORT=$(CLOCK_DIR)/$(1)_$(CORNER).rpt \
	  $(CHECK_TCL) scripts/clocks/report_clocks.tcl > $(CLOCK_DIR)/$(1)_$(CORNER).log 2>&1 \
	  || { tail -n 20 $(CLOCK_DIR)/$(1)_$(CORNER).log; exit 1; }
endef

check-clocks: check-clocks-$(LEVEL)

check-clocks-part:
	$(PART_INPUTS)
	$(call clock_report,lkf_part,$(PART_DB))
	$(PYTHON) scripts/clocks/check_clocks.py $(CLOCK_DIR)/lkf_part_$(CORNER).rpt \
	  --figures $(CHECK_DIR)/clocks_part_$(CORNER).rpt

# The top's spine registers are held to the partition's arrivals.
check-clocks-top: check-clocks-part
	$(TOP_INPUTS)
	$(call clock_report,lkf_top,$(TOP_DB))
	$(PYTHON) scripts/clocks/check_clocks.py $(CLOCK_DIR)/lkf_top_$(CORNER).rpt \
	  --partition $(CLOCK_DIR)/lkf_part_$(CORNER).rpt --figures $(CHECK_DIR)/clocks_top_$(CORNER).rpt

# Spine registers of u_part3 clocked 190 ps ahead of its port registers, the
# case of review row R11, must be refused.
check-clocks-bad:
	@mkdir -p $(CHECK_DIR)
	@if $(PYTHON) scripts/clocks/check_clocks.py tests/cases/clocks_top_spine_early.rpt \
	    --partition tests/cases/clocks_part.rpt --figures $(CHECK_DIR)/clocks_bad.rpt > $(CHECK_DIR)/clocks_bad.log 2>&1; then \
	  cat $(CHECK_DIR)/clocks_bad.log; echo "check_clocks.py passed early spine registers"; exit 1; \
	elif grep -q '^FAIL clocks lkf_top SS: .*(u_part3)' $(CHECK_DIR)/clocks_bad.log; then \
	  cat $(CHECK_DIR)/clocks_bad.log; echo "check_clocks.py refused early spine registers, as it must"; \
	else \
	  cat $(CHECK_DIR)/clocks_bad.log; echo "check_clocks.py failed for another reason"; exit 1; \
	fi

# ============================================================================
# Flat timing
# ============================================================================

FLAT_DIR := $(CHECK_DIR)/flat
FLAT_STA  = sta -no_init -no_splash -exit -threads $(THREADS)

# The partition's exception files of each mode, sourced in each instance
PART_EXCEPTIONS_func  := constraints/lkf_part_func_config.sdc
PART_EXCEPTIONS_shift :=
PART_EXCEPTIONS        = $(PART_EXCEPTIONS_$(MODE))

# $(1) session: flat, with the partitions' netlists, or view, with their Liberty
define flat_session
	@mkdir -p $(FLAT_DIR)
	SESSION=$(1) CORNER=$(CORNER) MODE=$(MODE) SDC=constraints/lkf_top_$(MODE).sdc WORK_DIR=$(FLAT_DIR) \
	  TOP_NETLIST=$(LEVEL_DIR)/lkf_top.v PART_NETLIST=$(LEVEL_DIR)/lkf_part.v \
	  TOP_SPEF=$(LEVEL_DIR)/lkf_top_$(CORNER).spef PART_SPEF=$(LEVEL_DIR)/lkf_part_$(CORNER).spef \
	  PART_VIEW=$(CHECK_VIEW_DIR)/lkf_part_$(CORNER).lib PART_EXCEPTIONS="$(PART_EXCEPTIONS)" \
	  REPORT=$(FLAT_DIR)/$(1)_$(MODE)_$(CORNER).rpt \
	  timeout $(CHECK_LIMIT) $(FLAT_STA) scripts/flat/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(MODE)_$(CORNER).log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/$(1)_$(MODE)_$(CORNER).log; exit 1; }
endef

check-flat-timing:
	$(PART_INPUTS)
	$(TOP_INPUTS)
	$(call flat_session,flat)
	$(call flat_session,view)
	$(PYTHON) scripts/flat/check_flat.py $(if $(filter 1,$(ESTIMATE)),--estimated) \
	  $(foreach file,$(PART_EXCEPTIONS),--exceptions $(notdir $(file))) --flat $(FLAT_DIR)/flat_$(MODE)_$(CORNER).rpt --view $(FLAT_DIR)/view_$(MODE)_$(CORNER).rpt \
	  --flat-log $(FLAT_DIR)/flat_$(MODE)_$(CORNER).log --view-log $(FLAT_DIR)/view_$(MODE)_$(CORNER).log \
	  --figures $(CHECK_DIR)/flat_$(MODE)_$(CORNER).rpt

# A hold miss from the top into a partition, which the views do not show,
# must be refused. So must a flat session in which one partition did not get
# the range multicycle paths, and a database with no routing and no sign-off
# parasitics, instead of being timed without them.
FLAT_CASE := tests/cases/flat_timing_hold_miss
FLAT_BAD  := $(CHECK_DIR)/flat_bad

check-flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	@if $(PYTHON) scripts/flat/check_flat.py --flat $(FLAT_CASE)/flat.rpt --view $(FLAT_CASE)/view.rpt \
	    --flat-log $(FLAT_CASE)/flat_session.txt --view-log $(FLAT_CASE)/view_session.txt \
	    --figures $(FLAT_BAD)/flat.rpt > $(FLAT_BAD)/hold.log 2>&1; then \
	  cat $(FLAT_BAD)/hold.log; echo "check_flat.py passed a hold miss"; exit 1; \
	elif grep -q '^FAIL flat timing FF func: hold top_to_partition' $(FLAT_BAD)/hold.log; then \
	  tail -n 1 $(FLAT_BAD)/hold.log; echo "check_flat.py refused the hold miss, as it must"; \
	else \
	  cat $(FLAT_BAD)/hold.log; echo "check_flat.py failed for another reason"; exit 1; \
	fi
	@if $(PYTHON) scripts/flat/check_flat.py --exceptions lkf_part_func_config.sdc --flat $(FLAT_CASE)/flat.rpt \
	    --view $(FLAT_CASE)/view.rpt --flat-log tests/cases/flat_session_no_multicycle.txt \
	    --view-log $(FLAT_CASE)/view_session.txt --figures $(FLAT_BAD)/exceptions.rpt > $(FLAT_BAD)/exceptions.log 2>&1; then \
	  cat $(FLAT_BAD)/exceptions.log; echo "check_flat.py passed a partition without its multicycle paths"; exit 1; \
	elif grep -q '^FAIL flat timing: .*lkf_part_func_config.sdc was not applied in u_part5$$' $(FLAT_BAD)/exceptions.log; then \
	  cat $(FLAT_BAD)/exceptions.log; echo "check_flat.py refused the partition without its multicycle paths, as it must"; \
	else \
	  cat $(FLAT_BAD)/exceptions.log; echo "check_flat.py failed for another reason"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory check-flat-timing ESTIMATE=0 PART_DB=$(PART_DIR)/placed.odb \
	    TOP_DB=$(TOP_DIR)/place.odb PART_SIGNOFF=$(FLAT_BAD)/none TOP_SIGNOFF=$(FLAT_BAD)/none \
	    LEVEL_DIR=$(FLAT_BAD)/levels > $(FLAT_BAD)/unrouted.log 2>&1; then \
	  cat $(FLAT_BAD)/unrouted.log; echo "flat timing ran without parasitics"; exit 1; \
	elif grep -q 'holds no routed net' $(FLAT_BAD)/unrouted.log; then \
	  grep 'FAIL' $(FLAT_BAD)/unrouted.log; echo "flat timing refused the unrouted database, as it must"; \
	else \
	  cat $(FLAT_BAD)/unrouted.log; echo "flat timing failed for another reason"; exit 1; \
	fi
	@rm -rf $(FLAT_BAD)/unended && mkdir -p $(FLAT_BAD)/unended/parasitics
	@if $(MAKE) --no-print-directory check-flat-timing ESTIMATE=0 PART_DB=$(PART_DIR)/placed.odb \
	    TOP_DB=$(TOP_DIR)/place.odb PART_SIGNOFF=$(FLAT_BAD)/unended TOP_SIGNOFF=$(FLAT_BAD)/unended \
	    SIGNOFF_WAIT=0 LEVEL_DIR=$(FLAT_BAD)/levels > $(FLAT_BAD)/unended.log 2>&1; then \
	  cat $(FLAT_BAD)/unended.log; echo "flat timing ran on a sign-off run that had not ended"; exit 1; \
	elif grep -q 'FAIL: the sign-off run in .* has not ended' $(FLAT_BAD)/unended.log; then \
	  grep 'FAIL' $(FLAT_BAD)/unended.log; echo "flat timing refused the sign-off run that had not ended, as it must"; \
	else \
	  cat $(FLAT_BAD)/unended.log; echo "flat timing failed for another reason"; exit 1; \
	fi
