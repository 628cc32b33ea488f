# ----------------------------------------------------------------------------
# top.mk -- lkf_top stages from synthesis to GDS
# ----------------------------------------------------------------------------

THREADS    ?= 4
PYTHON     ?= python3
TOP_LIMIT  ?= 3600

TOP_DIR    := build/lkf_top
VIEW_DIR   := build/lkf_part/views
TOP_DESIGN := design.json
TOP_SDC    := constraints/lkf_top_func.sdc
TOP_RTL    := $(if $(wildcard $(TOP_DESIGN)),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'))
TOP_COMMON := flow/common/platform.tcl flow/common/openroad.tcl

# The partition's newest database: placed now, routed later
PART_DB       ?= build/lkf_part/placed.odb
PART_VIEW_SDC ?= constraints/lkf_part_func.sdc
VIEW_CORNERS  := SS FF TT
VIEW_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/lkf_part_$(corner).lib)
VIEW_ARRIVALS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/lkf_part_$(corner).arrival)
PART_GDS      ?= build/lkf_part/final.gds

KIT_DIR    := $(FLOW_HOME)/platforms/asap7
KIT_LEFS   := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeram_256x64.lef
KIT_GDS    := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Detailed-route passes; fewer give a quick, dirty layout for a first look
TOP_ROUTE_ITERS ?= 20

# The detailed router's threads, in the route's inputs like THREADS elsewhere
TOP_ROUTE_THREADS ?= $(THREADS)

# With TOP_ECO=1 the timing ECO and its route run between the detailed
# route and the final stage. The ECO route has not converged on a routed
# top yet (run T24 left 1,298 violations in the north band), so the final
# stage reads the detailed route's database unless it is asked for.
TOP_ECO        ?= 0
TOP_SWAP_FROM  := $(if $(filter 1,$(TOP_ECO)),eco_route,route)
TOP_FINAL_FROM := $(TOP_SWAP_FROM)_vt

TOP_ENV  = ROUTE_END_ITER=$(TOP_ROUTE_ITERS) BUILD_DIR=$(TOP_DIR) VIEW_DIR=$(VIEW_DIR) THREADS=$(THREADS) SDC_FILE=$(TOP_SDC) \
           PART_DB=$(PART_DB) PART_SDC=$(PART_VIEW_SDC) RTL_FILES="$(TOP_RTL)" FINAL_FROM=$(TOP_FINAL_FROM)
TOP_RUN  = $(TOP_ENV) timeout $(TOP_LIMIT) nice
TOP_OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: top-synth part-abstract top-floorplan top-pdn top-scan top-place top-cts top-global-route top-route top-gds \
        top-timing check-top-floorplan check-top-layers check-top-layers-bad FORCE

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content, never on a date alone.
define top_stamp
	@mkdir -p $(TOP_DIR)/logs $(VIEW_DIR)
	@{ sha256sum $(filter-out FORCE,$^); echo "THREADS=$(THREADS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) names the log, $(2) is the command. The log's tail is shown on failure.
define top_stage
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	if $(TOP_RUN) $(2) > $(TOP_DIR)/logs/$(1).log 2>&1; then \
	  echo "[$(1)] done in $$(( $$(date +%s) - start )) s"; \
	else \
	  status=$$?; tail -n 40 $(TOP_DIR)/logs/$(1).log; \
	  echo "[$(1)] failed ($$status), log $(TOP_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

$(TOP_DIR)/synth.stamp: $(TOP_DESIGN) $(TOP_RTL) flow/top/synth.tcl flow/common/platform.tcl FORCE
	$(top_stamp)

$(VIEW_DIR)/views.stamp: $(PART_DB) $(PART_VIEW_SDC) flow/top/part_views.tcl flow/top/part_lef.tcl $(TOP_COMMON) FORCE
	$(top_stamp)

# The physical stages take the partition's timing views as order-only
# inputs. An ECO of the routed partition keeps its pins and outline, so its
# new views re-time the top (top-timing and sign-off) and rebuild nothing.
# The LEF stays a content input.
$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(VIEW_DIR)/lkf_part.lef flow/top/floorplan.tcl $(TOP_COMMON) FORCE | $(VIEW_LIBS)
	$(top_stamp)

$(TOP_DIR)/scan_swap.stamp: $(TOP_DIR)/floorplan.odb flow/top/scan_swap.tcl $(TOP_COMMON) FORCE
	$(top_stamp)

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/scan_swap.odb flow/top/pdn.tcl $(TOP_COMMON) FORCE
	$(top_stamp)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/pdn.odb $(TOP_SDC) flow/top/place.tcl $(TOP_COMMON) FORCE | $(VIEW_LIBS)
	$(top_stamp)

$(TOP_DIR)/scan_stitch.stamp: $(TOP_DIR)/place.odb flow/top/scan_stitch.tcl $(TOP_COMMON) FORCE
	$(top_stamp)

$(TOP_DIR)/resize.stamp: $(TOP_DIR)/scan_stitch.odb $(TOP_SDC) flow/top/resize.tcl $(TOP_COMMON) FORCE | $(VIEW_LIBS)
	$(top_stamp)

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/placed.odb $(TOP_SDC) flow/top/cts.tcl $(TOP_COMMON) FORCE | $(VIEW_LIBS) $(VIEW_ARRIVALS)
	$(top_stamp)

$(TOP_DIR)/global_route.stamp: $(TOP_DIR)/cts.odb $(TOP_SDC) flow/top/global_route.tcl $(TOP_COMMON) FORCE | $(VIEW_LIBS)
	$(top_stamp)

# The pass count is part of the route's inputs when it is not the default,
# and the router's thread count always.
$(TOP_DIR)/route.stamp: $(TOP_DIR)/global_route.odb flow/top/route.tcl $(TOP_COMMON) FORCE
	@mkdir -p $(TOP_DIR)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "THREADS=$(TOP_ROUTE_THREADS)"; \
	  $(if $(filter-out 20,$(TOP_ROUTE_ITERS)),echo "ROUTE_END_ITER=$(TOP_ROUTE_ITERS)";) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_DIR)/$(TOP_FINAL_FROM).stamp: $(TOP_DIR)/$(TOP_SWAP_FROM).odb $(TOP_SDC) $(VIEW_LIBS) flow/top/swap_vt.tcl \
                                     flow/common/swap.tcl $(TOP_COMMON) FORCE
	$(top_stamp)

$(TOP_DIR)/final.stamp: $(TOP_DIR)/$(TOP_FINAL_FROM).odb flow/top/final.tcl $(TOP_COMMON) FORCE
	$(top_stamp)

$(TOP_DIR)/timing.stamp: $(TOP_DIR)/final.odb $(TOP_SDC) $(VIEW_LIBS) flow/top/timing.tcl $(TOP_COMMON) FORCE
	$(top_stamp)

$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.def $(wildcard $(PART_GDS)) FORCE
	$(top_stamp)

FORCE:

# ============================================================================
# Stages
# ============================================================================

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@test -n "$(TOP_RTL)" || { echo "no RTL files in $(TOP_DESIGN)"; exit 1; }
	$(call top_stage,synth,yosys -c flow/top/synth.tcl)

# One session for each corner: with several corners loaded, every view would
# take the slow corner's clock-to-output.
$(VIEW_DIR)/lkf_part.lef $(VIEW_LIBS) $(VIEW_ARRIVALS) &: $(VIEW_DIR)/views.stamp
	$(call top_stage,part_lef,$(TOP_OPENROAD) flow/top/part_lef.tcl)
	$(call top_stage,part_view_SS,env CORNER=SS $(TOP_OPENROAD) flow/top/part_views.tcl)
	$(call top_stage,part_view_FF,env CORNER=FF $(TOP_OPENROAD) flow/top/part_views.tcl)
	$(call top_stage,part_view_TT,env CORNER=TT $(TOP_OPENROAD) flow/top/part_views.tcl)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call top_stage,floorplan,$(TOP_OPENROAD) flow/top/floorplan.tcl)

$(TOP_DIR)/scan_swap.odb: $(TOP_DIR)/scan_swap.stamp
	$(call top_stage,scan_swap,$(TOP_OPENROAD) flow/top/scan_swap.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp
	$(call top_stage,pdn,$(TOP_OPENROAD) flow/top/pdn.tcl)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(call top_stage,place,$(TOP_OPENROAD) flow/top/place.tcl)

$(TOP_DIR)/scan_stitch.odb: $(TOP_DIR)/scan_stitch.stamp
	$(call top_stage,scan_stitch,$(TOP_OPENROAD) flow/top/scan_stitch.tcl)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/resize.stamp
	$(call top_stage,resize,$(TOP_OPENROAD) flow/top/resize.tcl)

$(TOP_DIR)/cts.odb: TOP_LIMIT = 7200
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call top_stage,cts,$(TOP_OPENROAD) flow/top/cts.tcl)

$(TOP_DIR)/global_route.odb: TOP_LIMIT = 7200
$(TOP_DIR)/global_route.odb: $(TOP_DIR)/global_route.stamp
	$(call top_stage,global_route,$(TOP_OPENROAD) flow/top/global_route.tcl)

$(TOP_DIR)/route.odb: TOP_LIMIT = 21600
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	$(call top_stage,route,env THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS) flow/top/route.tcl)

# Swaps to SLVT twins and delay cells keep every wire, so they follow the
# route, one corner a session, on the partition's final views.
$(TOP_DIR)/$(TOP_FINAL_FROM).odb: $(TOP_DIR)/$(TOP_FINAL_FROM).stamp
	$(call top_stage,swap_setup,env SWAP_PHASE=setup SWAP_START=$(TOP_SWAP_FROM) $(TOP_OPENROAD) flow/top/swap_vt.tcl)
	$(call top_stage,swap_hold,env SWAP_PHASE=hold SWAP_START=$(TOP_SWAP_FROM) $(TOP_OPENROAD) flow/top/swap_vt.tcl)

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def &: $(TOP_DIR)/final.stamp
	$(call top_stage,final,$(TOP_OPENROAD) flow/top/final.tcl)

# Extracted timing of the final database, one corner a session
TIMING_REPORTS := $(TOP_DIR)/final_timing_SS.rpt $(TOP_DIR)/final_timing_FF.rpt

$(TIMING_REPORTS) &: $(TOP_DIR)/timing.stamp
	$(call top_stage,timing_SS,env CORNER=SS $(TOP_OPENROAD) flow/top/timing.tcl)
	$(call top_stage,timing_FF,env CORNER=FF $(TOP_OPENROAD) flow/top/timing.tcl)

# The partitions' layout comes from the partition's own flow. Without it the
# top's GDS would hold eight empty partitions, so the stage stops instead.
# The SRAMs have no layout in the kit and stay empty cell references.
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	@test -f $(PART_GDS) || { echo "[gds] $(PART_GDS) is missing: the top GDS needs the partition's layout"; exit 1; }
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt --output $(TOP_DIR)/klayout.lyt \
	  --reference-dir $(TOP_DIR) --use-relative-paths \
	  --lef-files $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_LEFS) $(VIEW_DIR)/lkf_part.lef
	$(call top_stage,gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=lkf_top -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(KIT_GDS) $(PART_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(TOP_DIR)/final.gds -rd tech_file=$(TOP_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py)

top-synth: $(TOP_DIR)/synth.v

part-abstract: $(VIEW_DIR)/lkf_part.lef $(VIEW_LIBS)

top-floorplan: $(TOP_DIR)/floorplan.odb

top-pdn: $(TOP_DIR)/pdn.odb

top-scan: $(TOP_DIR)/scan_stitch.odb

top-place: $(TOP_DIR)/placed.odb

top-cts: $(TOP_DIR)/cts.odb

top-global-route: $(TOP_DIR)/global_route.odb

top-route: $(TOP_DIR)/final.odb

top-gds: $(TOP_DIR)/final.gds

top-timing: $(TIMING_REPORTS)

# ============================================================================
# Floorplan check
# ============================================================================

check-top-floorplan: top-place
	$(PYTHON) scripts/check_top_floorplan.py $(TOP_DIR)/floorplan_check.rpt

# Every stage that sets routing layers, held to the top's M7
TOP_LAYER_STAGES := $(wildcard flow/top/place.tcl flow/top/resize.tcl flow/top/cts.tcl flow/top/global_route.tcl \
                      flow/top/route.tcl flow/top/eco.tcl flow/top/eco_route*.tcl)

check-top-layers:
	$(PYTHON) scripts/check_top_floorplan.py --settings $(TOP_LAYER_STAGES)

# A route stage that takes M8 must be refused.
check-top-layers-bad:
	@if $(PYTHON) scripts/check_top_floorplan.py --settings tests/cases/top_route_m8.tcl; then \
	  echo "check_top_floorplan.py passed a route on M8"; exit 1; \
	else \
	  echo "check_top_floorplan.py refused the route on M8, as it must"; \
	fi

# ============================================================================
# ECO placement and route
# ============================================================================

# Timing repair on the routed top, with only the changed cells legalized and
# the changed nets left without wires, then a route of those nets and of the
# signal nets in the detailed route's violations, with every other net held.
# Both stages have their own thread count, so that they can run beside a
# route without changing the stamps of the stages before them.
TOP_ECO_THREADS ?= $(THREADS)

# Scratch sessions of the ECO route, the first one included
TOP_ECO_ROUTE_PASSES ?= 4

.PHONY: top-eco-place top-eco-route

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/route.odb $(TOP_SDC) $(VIEW_LIBS) flow/top/eco.tcl $(TOP_COMMON) FORCE
	@mkdir -p $(TOP_DIR)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "THREADS=$(TOP_ECO_THREADS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The route's violation report is read with its database, which eco.stamp
# already hashes through eco_placed.odb.
$(TOP_DIR)/eco_route.stamp: $(TOP_DIR)/eco_placed.odb $(VIEW_DIR)/lkf_part.lef flow/top/eco_route.tcl \
                            flow/top/eco_route_scratch.tcl $(TOP_COMMON) FORCE
	@mkdir -p $(TOP_DIR)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "THREADS=$(TOP_ECO_THREADS)"; \
	  $(if $(filter-out 4,$(TOP_ECO_ROUTE_PASSES)),echo "ECO_ROUTE_PASSES=$(TOP_ECO_ROUTE_PASSES)";) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_DIR)/eco_placed.odb: TOP_LIMIT = 7200
$(TOP_DIR)/eco_placed.odb: $(TOP_DIR)/eco.stamp
	$(call top_stage,eco,env THREADS=$(TOP_ECO_THREADS) openroad -no_init -no_splash -exit -threads $(TOP_ECO_THREADS) flow/top/eco.tcl)

$(TOP_DIR)/eco_route.odb: TOP_LIMIT = 14400
$(TOP_DIR)/eco_route.odb: $(TOP_DIR)/eco_route.stamp
	$(call top_stage,eco_route,env THREADS=$(TOP_ECO_THREADS) ECO_ROUTE_PASSES=$(TOP_ECO_ROUTE_PASSES) openroad -no_init -no_splash -exit -threads $(TOP_ECO_THREADS) flow/top/eco_route.tcl)

top-eco-place: $(TOP_DIR)/eco_placed.odb

top-eco-route: $(TOP_DIR)/eco_route.odb
