# ----------------------------------------------------------------------------
# flow.mk -- lkf_part stages from synthesis to global placement
# ----------------------------------------------------------------------------

THREADS     ?= 4
PYTHON      ?= python3
STAGE_LIMIT ?= 3600

PART_DIR    := build/lkf_part
PART_SDC    := constraints/lkf_part_func.sdc
PART_RTL    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lkf_part.json"))["files"]))')
FLOW_COMMON := flow/common/platform.tcl flow/common/openroad.tcl
FLOW_ENV     = BUILD_DIR=$(PART_DIR) THREADS=$(THREADS) SDC_FILE=$(PART_SDC) RTL_FILES="$(PART_RTL)"
RUN          = $(FLOW_ENV) timeout $(STAGE_LIMIT) nice
OPENROAD     = openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: part-synth part-floorplan part-place check-floorplan check-floorplan-bad FORCE

# ============================================================================
# Content stamps
# ============================================================================

# A stage's stamp is rewritten only when the hash of its inputs changes, so a
# stage reruns on a change of content and never on a touched date alone.
define content_stamp
	@mkdir -p $(PART_DIR)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "THREADS=$(THREADS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage and keeps its log; on failure the log's tail is shown.
define run_stage
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	if $(RUN) $(2) > $(PART_DIR)/logs/$(1).log 2>&1; then \
	  echo "[$(1)] done in $$(( $$(date +%s) - start )) s"; \
	else \
	  status=$$?; tail -n 40 $(PART_DIR)/logs/$(1).log; \
	  echo "[$(1)] failed ($$status), log $(PART_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

$(PART_DIR)/synth.stamp: $(PART_RTL) designs/lkf_part.json flow/part/synth.tcl flow/common/platform.tcl FORCE
	$(content_stamp)

$(PART_DIR)/floorplan.stamp: $(PART_DIR)/synth.v flow/part/floorplan.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/scan_swap.stamp: $(PART_DIR)/floorplan.odb flow/part/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/pdn.stamp: $(PART_DIR)/scan_swap.odb flow/part/pdn.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/place.stamp: $(PART_DIR)/pdn.odb flow/part/place.tcl $(PART_SDC) $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/scan_stitch.stamp: $(PART_DIR)/place.odb flow/part/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/resize.stamp: $(PART_DIR)/scan_stitch.odb flow/part/resize.tcl $(PART_SDC) $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/check_place.stamp: $(PART_DIR)/placed.odb flow/part/check_place.tcl $(PART_SDC) $(FLOW_COMMON) FORCE
	$(content_stamp)

FORCE:

# ============================================================================
# Stages
# ============================================================================

$(PART_DIR)/synth.v: $(PART_DIR)/synth.stamp
	$(call run_stage,synth,yosys -c flow/part/synth.tcl)

$(PART_DIR)/floorplan.odb: $(PART_DIR)/floorplan.stamp
	$(call run_stage,floorplan,$(OPENROAD) flow/part/floorplan.tcl)

$(PART_DIR)/scan_swap.odb: $(PART_DIR)/scan_swap.stamp
	$(call run_stage,scan_swap,$(OPENROAD) flow/part/scan_swap.tcl)

$(PART_DIR)/pdn.odb: $(PART_DIR)/pdn.stamp
	$(call run_stage,pdn,$(OPENROAD) flow/part/pdn.tcl)

$(PART_DIR)/place.odb: $(PART_DIR)/place.stamp
	$(call run_stage,place,$(OPENROAD) flow/part/place.tcl)

$(PART_DIR)/scan_stitch.odb: $(PART_DIR)/scan_stitch.stamp
	$(call run_stage,scan_stitch,$(OPENROAD) flow/part/scan_stitch.tcl)

$(PART_DIR)/placed.odb: $(PART_DIR)/resize.stamp
	$(call run_stage,resize,$(OPENROAD) flow/part/resize.tcl)

$(PART_DIR)/check_place.rpt: $(PART_DIR)/check_place.stamp
	$(call run_stage,check_place,$(OPENROAD) flow/part/check_place.tcl)

part-synth: $(PART_DIR)/synth.v

part-floorplan: $(PART_DIR)/pdn.odb

part-place: $(PART_DIR)/check_place.rpt

# ============================================================================
# Floorplan and scan check
# ============================================================================

check-floorplan: part-place
	$(PYTHON) scripts/check_floorplan.py $(PART_DIR)/floorplan_check.rpt

# A report with one SRAM moved off the core edge must be refused.
check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_check_moved_macro.rpt; then \
	  echo "check_floorplan.py passed a moved macro"; exit 1; \
	else \
	  echo "check_floorplan.py refused the moved macro, as it must"; \
	fi
