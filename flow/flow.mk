# ----------------------------------------------------------------------------
# flow.mk -- lkf_part stages from synthesis to GDS and views
# ----------------------------------------------------------------------------

THREADS     ?= 4
PYTHON      ?= python3
PYTHON_EXE  ?= python3
STAGE_LIMIT ?= 3600

PART_DIR    := build/lkf_part
PART_SDC    := constraints/lkf_part_func.sdc
PART_RTL    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lkf_part.json"))["files"]))')
FLOW_COMMON := flow/common/platform.tcl flow/common/openroad.tcl
FINAL_FROM  ?= eco_vt
FLOW_ENV     = BUILD_DIR=$(PART_DIR) THREADS=$(THREADS) SDC_FILE=$(PART_SDC) RTL_FILES="$(PART_RTL)" \
               FINAL_FROM=$(FINAL_FROM)
RUN          = $(FLOW_ENV) timeout $(STAGE_LIMIT) nice
OPENROAD     = openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: part-synth part-floorplan part-place part-cts part-route part-eco part-vt part-gds part-final part-views
.PHONY: check-floorplan check-floorplan-bad FORCE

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

$(PART_DIR)/cts.stamp: $(PART_DIR)/placed.odb flow/part/cts.tcl flow/part/stall_reserve.tcl $(PART_SDC) $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/global_route.stamp: $(PART_DIR)/cts.odb flow/part/global_route.tcl $(PART_SDC) $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/detail_route.stamp: $(PART_DIR)/global_route.odb flow/part/detail_route.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/eco.stamp: $(PART_DIR)/detail_route.odb flow/part/eco.tcl flow/part/stall_reserve.tcl $(PART_SDC) constraints/lkf_part_func_config.sdc $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/eco_route.stamp: $(PART_DIR)/eco_placed.odb flow/part/eco_route.tcl flow/part/eco_route_scratch.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/eco_vt.stamp: $(PART_DIR)/eco.odb flow/part/swap_vt.tcl flow/common/swap.tcl $(PART_SDC) \
                          constraints/lkf_part_func_config.sdc $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/final.stamp: $(PART_DIR)/$(FINAL_FROM).odb flow/part/final.tcl $(PART_SDC) constraints/lkf_part_func_config.sdc $(FLOW_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/gds.stamp: $(PART_DIR)/final.def flow/common/stream_gds.py FORCE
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

$(PART_DIR)/scan_stitch.odb $(PART_DIR)/scan_chains.txt &: $(PART_DIR)/scan_stitch.stamp
	$(call run_stage,scan_stitch,$(OPENROAD) flow/part/scan_stitch.tcl)

$(PART_DIR)/placed.odb: $(PART_DIR)/resize.stamp
	$(call run_stage,resize,$(OPENROAD) flow/part/resize.tcl)

$(PART_DIR)/check_place.rpt: $(PART_DIR)/check_place.stamp
	$(call run_stage,check_place,$(OPENROAD) flow/part/check_place.tcl)

$(PART_DIR)/cts.odb: $(PART_DIR)/cts.stamp
	$(call run_stage,cts,$(OPENROAD) flow/part/cts.tcl)

$(PART_DIR)/global_route.odb: $(PART_DIR)/global_route.stamp
	$(call run_stage,global_route,$(OPENROAD) flow/part/global_route.tcl)

# Detailed routing of the whole partition runs past the usual hour.
$(PART_DIR)/detail_route.odb: STAGE_LIMIT = 18000
$(PART_DIR)/detail_route.odb: $(PART_DIR)/detail_route.stamp
	$(call run_stage,detail_route,$(OPENROAD) flow/part/detail_route.tcl)

$(PART_DIR)/eco_placed.odb: $(PART_DIR)/eco.stamp
	$(call run_stage,eco,$(OPENROAD) flow/part/eco.tcl)

$(PART_DIR)/eco.odb: STAGE_LIMIT = 10800
$(PART_DIR)/eco.odb: $(PART_DIR)/eco_route.stamp
	$(call run_stage,eco_route,$(OPENROAD) flow/part/eco_route.tcl)

# Swaps to SLVT twins and delay cells keep every wire, so they follow the
# route, one corner a session.
$(PART_DIR)/eco_vt.odb: $(PART_DIR)/eco_vt.stamp
	$(call run_stage,eco_vt_setup,env SWAP_PHASE=setup SWAP_START=eco $(OPENROAD) flow/part/swap_vt.tcl)
	$(call run_stage,eco_vt_hold,env SWAP_PHASE=hold SWAP_START=eco $(OPENROAD) flow/part/swap_vt.tcl)

$(PART_DIR)/final.odb $(PART_DIR)/final.def &: $(PART_DIR)/final.stamp
	$(call run_stage,final,$(OPENROAD) flow/part/final.tcl)

# The SRAM has no layout in the kit, so it stays an empty cell in the GDS
# and sign-off treats it as a black box.
$(PART_DIR)/final.gds: $(PART_DIR)/gds.stamp
	$(call run_stage,gds,env DEF_FILE=$(PART_DIR)/final.def GDS_FILE=$@ TOP_CELL=lkf_part \
	  BLACK_BOXES=fakeram_256x64 $(PYTHON_EXE) flow/common/stream_gds.py)

part-synth: $(PART_DIR)/synth.v

part-floorplan: $(PART_DIR)/pdn.odb

part-place: $(PART_DIR)/check_place.rpt

part-cts: $(PART_DIR)/cts.odb

part-route: $(PART_DIR)/detail_route.odb

part-eco: $(PART_DIR)/eco.odb

part-vt: $(PART_DIR)/eco_vt.odb

part-gds: $(PART_DIR)/final.gds

part-final: part-gds

# The top's rule writes the views. Here it is given the routed database.
part-views: $(PART_DIR)/final.odb
	$(MAKE) part-abstract PART_DB=$(PART_DIR)/final.odb THREADS=$(THREADS)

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

# ============================================================================
# Revision B0 ECO
# ============================================================================

# B0 starts from A0's routed database and scan chains, and its netlist for
# the equivalence check is the patched RTL synthesized by A0's script.
B0_PART_DIR := build/lkf_part_b0
B0_RTL       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lkf_part_b0.json"))["files"]))')
B0_DELTA    := lkf_b0_share_compare
B0_ENV       = A0_BUILD_DIR=$(PART_DIR) BUILD_DIR=$(B0_PART_DIR) THREADS=$(THREADS) SDC_FILE=$(PART_SDC) \
               RTL_FILES="$(B0_RTL)" FINAL_FROM=eco_vt
B0_RUN       = $(B0_ENV) timeout $(STAGE_LIMIT) nice

.PHONY: part-b0-synth part-b0-eco part-b0-global-route part-b0-route part-b0-vt part-b0-final

define b0_stamp
	@mkdir -p $(B0_PART_DIR)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "THREADS=$(THREADS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define b0_stage
	@echo "[b0 $(1)] $(2)"
	@start=$$(date +%s); \
	if $(B0_RUN) $(2) > $(B0_PART_DIR)/logs/$(1).log 2>&1; then \
	  echo "[b0 $(1)] done in $$(( $$(date +%s) - start )) s"; \
	else \
	  status=$$?; tail -n 40 $(B0_PART_DIR)/logs/$(1).log; \
	  echo "[b0 $(1)] failed ($$status), log $(B0_PART_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

$(B0_PART_DIR)/synth.stamp: $(PART_RTL) eco/lkf_part_b0.patch designs/lkf_part_b0.json flow/part/synth.tcl \
                            flow/common/platform.tcl FORCE
	$(b0_stamp)

$(B0_PART_DIR)/delta.stamp: $(addprefix eco/,$(addsuffix .sv,$(B0_DELTA))) flow/part/b0_delta_synth.tcl \
                            flow/common/platform.tcl FORCE
	$(b0_stamp)

$(B0_PART_DIR)/eco.stamp: $(PART_DIR)/eco.odb $(PART_DIR)/scan_chains.txt $(B0_PART_DIR)/delta.done $(PART_SDC) \
                          constraints/lkf_part_func_config.sdc flow/part/b0_eco.tcl $(FLOW_COMMON) FORCE
	$(b0_stamp)

$(B0_PART_DIR)/eco_global_route.stamp: $(B0_PART_DIR)/eco_placed.odb flow/part/b0_global_route.tcl $(PART_SDC) \
                                       constraints/lkf_part_func_config.sdc $(FLOW_COMMON) FORCE
	$(b0_stamp)

$(B0_PART_DIR)/eco_route.stamp: $(B0_PART_DIR)/eco_global_route.odb flow/part/b0_route.tcl $(FLOW_COMMON) FORCE
	$(b0_stamp)

$(B0_PART_DIR)/eco_vt.stamp: $(B0_PART_DIR)/eco.odb $(PART_DIR)/eco_vt.odb flow/part/swap_vt.tcl flow/common/swap.tcl $(PART_SDC) \
                             constraints/lkf_part_func_config.sdc $(FLOW_COMMON) FORCE
	$(b0_stamp)

$(B0_PART_DIR)/final.stamp: $(B0_PART_DIR)/eco_vt.odb flow/part/final.tcl $(PART_SDC) constraints/lkf_part_func_config.sdc \
                            $(FLOW_COMMON) FORCE
	$(b0_stamp)

$(B0_PART_DIR)/gds.stamp: $(B0_PART_DIR)/final.def flow/common/stream_gds.py FORCE
	$(b0_stamp)

$(B0_PART_DIR)/synth.v: $(B0_PART_DIR)/synth.stamp
	$(MAKE) b0-rtl
	$(call b0_stage,synth,yosys -c flow/part/synth.tcl)

$(B0_PART_DIR)/delta.done: $(B0_PART_DIR)/delta.stamp
	$(call b0_stage,delta_synth,yosys -c flow/part/b0_delta_synth.tcl)
	@touch $@

$(B0_PART_DIR)/eco_placed.odb: $(B0_PART_DIR)/eco.stamp
	$(call b0_stage,eco,$(OPENROAD) flow/part/b0_eco.tcl)

# B0 is routed whole: every wire is taken off, the partition routed
# globally with the A0 stage's settings and then in detail.
$(B0_PART_DIR)/eco_global_route.odb: STAGE_LIMIT = 7200
$(B0_PART_DIR)/eco_global_route.odb: $(B0_PART_DIR)/eco_global_route.stamp
	$(call b0_stage,eco_global_route,$(OPENROAD) flow/part/b0_global_route.tcl)

$(B0_PART_DIR)/eco.odb: STAGE_LIMIT = 21600
$(B0_PART_DIR)/eco.odb: $(B0_PART_DIR)/eco_route.stamp
	$(call b0_stage,eco_route,$(OPENROAD) flow/part/b0_route.tcl)

# The swaps follow the route and take over A0's own swaps first, so that B0
# is A0's final partition with the ECO.
B0_SWAP_ENV = SWAP_START=eco SWAP_BASE_DB=$(PART_DIR)/eco_vt.odb
$(B0_PART_DIR)/eco_vt.odb: $(B0_PART_DIR)/eco_vt.stamp
	$(call b0_stage,eco_vt_setup,env SWAP_PHASE=setup $(B0_SWAP_ENV) $(OPENROAD) flow/part/swap_vt.tcl)
	$(call b0_stage,eco_vt_hold,env SWAP_PHASE=hold $(B0_SWAP_ENV) $(OPENROAD) flow/part/swap_vt.tcl)

$(B0_PART_DIR)/final.odb $(B0_PART_DIR)/final.def &: $(B0_PART_DIR)/final.stamp
	$(call b0_stage,final,$(OPENROAD) flow/part/final.tcl)

$(B0_PART_DIR)/final.gds: $(B0_PART_DIR)/gds.stamp
	$(call b0_stage,gds,env DEF_FILE=$(B0_PART_DIR)/final.def GDS_FILE=$@ TOP_CELL=lkf_part \
	  BLACK_BOXES=fakeram_256x64 $(PYTHON_EXE) flow/common/stream_gds.py)

part-b0-synth: $(B0_PART_DIR)/synth.v

part-b0-eco: $(B0_PART_DIR)/eco_placed.odb

part-b0-global-route: $(B0_PART_DIR)/eco_global_route.odb

part-b0-route: $(B0_PART_DIR)/eco.odb

part-b0-vt: $(B0_PART_DIR)/eco_vt.odb

part-b0-final: $(B0_PART_DIR)/final.gds $(B0_PART_DIR)/synth.v
