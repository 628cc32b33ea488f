# ----------------------------------------------------------------------------
# views.mk -- hand-off views of both levels and revisions
# ----------------------------------------------------------------------------

HANDOFF_DIR      := build/views
TOP_VIEW_DIR     := $(TOP_DIR)/views
TOP_B0_DIR       := build/lkf_top_b0
TOP_B0_VIEW_DIR  := $(TOP_B0_DIR)/views
B0_VIEW_DIR      := $(B0_PART_DIR)/views
B0_VIEW_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(B0_VIEW_DIR)/lkf_part_$(corner).lib)
TOP_VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/lkf_top_$(corner).lib)
TOP_B0_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_B0_VIEW_DIR)/lkf_top_$(corner).lib)
VIEW_RUN          = THREADS=$(THREADS) timeout $(TOP_LIMIT) nice

.PHONY: views handoff-views part-b0-views top-views top-b0-gds top-b0-views

# ============================================================================
# Stamps and sessions
# ============================================================================

# As the stages' stamps: rewritten only when the inputs' content changes
define view_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "THREADS=$(THREADS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) build folder, which holds the log, $(2) the log's name, $(3) the command
define view_stage
	@mkdir -p $(1)/logs
	@echo "[$(notdir $(1)) $(2)] $(3)"
	@start=$$(date +%s); \
	if $(VIEW_RUN) $(3) > $(1)/logs/$(2).log 2>&1; then \
	  echo "[$(notdir $(1)) $(2)] done in $$(( $$(date +%s) - start )) s"; \
	else \
	  status=$$?; tail -n 40 $(1)/logs/$(2).log; \
	  echo "[$(notdir $(1)) $(2)] failed ($$status), log $(1)/logs/$(2).log"; exit 1; \
	fi
endef

# A session that ends without error but leaves a view empty stops the build.
define check_views
	@for file in $(1); do \
	  test -s $$file || { echo "$$file is missing or empty"; exit 1; }; \
	done
endef

# ============================================================================
# B0 partition
# ============================================================================

# The A0 partition's scripts, on the B0 database
B0_VIEW_ENV = BUILD_DIR=$(B0_PART_DIR) PART_DB=$(B0_PART_DIR)/final.odb PART_SDC=$(PART_VIEW_SDC) VIEW_DIR=$(B0_VIEW_DIR)

$(B0_VIEW_DIR)/views.stamp: $(B0_PART_DIR)/final.odb $(PART_VIEW_SDC) flow/top/part_views.tcl flow/top/part_lef.tcl \
                            $(TOP_COMMON) FORCE
	$(view_stamp)

$(B0_VIEW_DIR)/lkf_part.lef $(B0_VIEW_LIBS) &: $(B0_VIEW_DIR)/views.stamp
	@rm -f $(B0_VIEW_DIR)/lkf_part.lef $(B0_VIEW_LIBS)
	$(call view_stage,$(B0_PART_DIR),part_lef,env $(B0_VIEW_ENV) $(TOP_OPENROAD) flow/top/part_lef.tcl)
	$(call view_stage,$(B0_PART_DIR),part_view_SS,env CORNER=SS $(B0_VIEW_ENV) $(TOP_OPENROAD) flow/top/part_views.tcl)
	$(call view_stage,$(B0_PART_DIR),part_view_FF,env CORNER=FF $(B0_VIEW_ENV) $(TOP_OPENROAD) flow/top/part_views.tcl)
	$(call view_stage,$(B0_PART_DIR),part_view_TT,env CORNER=TT $(B0_VIEW_ENV) $(TOP_OPENROAD) flow/top/part_views.tcl)
	$(call check_views,$(B0_VIEW_DIR)/lkf_part.lef $(B0_VIEW_LIBS))

part-b0-views: $(B0_VIEW_DIR)/lkf_part.lef $(B0_VIEW_LIBS)

# ============================================================================
# Top abstract and parasitics
# ============================================================================

# The abstract and the extraction cover the top's own cells and wires, so
# both revisions share them.
TOP_VIEW_ENV = BUILD_DIR=$(TOP_DIR) TOP_DB=$(TOP_DIR)/final.odb TOP_VIEW_DIR=$(TOP_VIEW_DIR) VIEW_DIR=$(VIEW_DIR)

$(TOP_VIEW_DIR)/abstract.stamp: $(TOP_DIR)/final.odb flow/top/top_abstract.tcl $(TOP_COMMON) FORCE \
                                | $(VIEW_DIR)/lkf_part_TT.lib
	$(view_stamp)

$(TOP_VIEW_DIR)/lkf_top.lef $(TOP_VIEW_DIR)/lkf_top.spef &: $(TOP_VIEW_DIR)/abstract.stamp
	@rm -f $(TOP_VIEW_DIR)/lkf_top.lef $(TOP_VIEW_DIR)/lkf_top.spef
	$(call view_stage,$(TOP_DIR),top_abstract,env $(TOP_VIEW_ENV) $(TOP_OPENROAD) flow/top/top_abstract.tcl)
	$(call check_views,$(TOP_VIEW_DIR)/lkf_top.lef $(TOP_VIEW_DIR)/lkf_top.spef)

# ============================================================================
# Top timing views
# ============================================================================

# $(1) build folder, $(2) the partition's views, $(3) the top's views. One
# corner a session, from the top's extraction.
define top_views
	@rm -f $(foreach corner,$(VIEW_CORNERS),$(3)/lkf_top_$(corner).lib)
	$(call view_stage,$(1),top_view_SS,env CORNER=SS BUILD_DIR=$(1) TOP_DB=$(TOP_DIR)/final.odb \
	  TOP_SPEF=$(TOP_VIEW_DIR)/lkf_top.spef SDC_FILE=$(TOP_SDC) VIEW_DIR=$(2) TOP_VIEW_DIR=$(3) \
	  $(TOP_OPENROAD) flow/top/top_views.tcl)
	$(call view_stage,$(1),top_view_FF,env CORNER=FF BUILD_DIR=$(1) TOP_DB=$(TOP_DIR)/final.odb \
	  TOP_SPEF=$(TOP_VIEW_DIR)/lkf_top.spef SDC_FILE=$(TOP_SDC) VIEW_DIR=$(2) TOP_VIEW_DIR=$(3) \
	  $(TOP_OPENROAD) flow/top/top_views.tcl)
	$(call view_stage,$(1),top_view_TT,env CORNER=TT BUILD_DIR=$(1) TOP_DB=$(TOP_DIR)/final.odb \
	  TOP_SPEF=$(TOP_VIEW_DIR)/lkf_top.spef SDC_FILE=$(TOP_SDC) VIEW_DIR=$(2) TOP_VIEW_DIR=$(3) \
	  $(TOP_OPENROAD) flow/top/top_views.tcl)
	$(call check_views,$(foreach corner,$(VIEW_CORNERS),$(3)/lkf_top_$(corner).lib))
endef

$(TOP_VIEW_DIR)/views.stamp: $(TOP_DIR)/final.odb $(TOP_VIEW_DIR)/lkf_top.spef $(TOP_SDC) $(VIEW_LIBS) \
                             flow/top/top_views.tcl $(TOP_COMMON) FORCE
	$(view_stamp)

$(TOP_VIEW_LIBS) &: $(TOP_VIEW_DIR)/views.stamp
	$(call top_views,$(TOP_DIR),$(VIEW_DIR),$(TOP_VIEW_DIR))

$(TOP_B0_VIEW_DIR)/views.stamp: $(TOP_DIR)/final.odb $(TOP_VIEW_DIR)/lkf_top.spef $(TOP_SDC) $(B0_VIEW_LIBS) \
                                flow/top/top_views.tcl $(TOP_COMMON) FORCE
	$(view_stamp)

$(TOP_B0_VIEW_LIBS) &: $(TOP_B0_VIEW_DIR)/views.stamp
	$(call top_views,$(TOP_B0_DIR),$(B0_VIEW_DIR),$(TOP_B0_VIEW_DIR))

top-views: $(TOP_VIEW_DIR)/lkf_top.lef $(TOP_VIEW_DIR)/lkf_top.spef $(TOP_VIEW_LIBS)

top-b0-views: $(TOP_B0_VIEW_LIBS)

# ============================================================================
# B0 top layout
# ============================================================================

# A0's top layout with B0's partition layout merged in. The two partitions
# share outline, pins and grid, so the top's DEF serves both. The LEF paths
# of the technology file count from the DEF's folder.
$(TOP_B0_DIR)/gds.stamp: $(TOP_DIR)/final.def $(B0_PART_DIR)/final.gds $(B0_VIEW_DIR)/lkf_part.lef FORCE
	$(view_stamp)

$(TOP_B0_DIR)/final.gds: $(TOP_B0_DIR)/gds.stamp
	@rm -f $@
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt --output $(TOP_B0_DIR)/klayout.lyt \
	  --reference-dir $(TOP_DIR) --use-relative-paths \
	  --lef-files $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_LEFS) $(B0_VIEW_DIR)/lkf_part.lef
	$(call view_stage,$(TOP_B0_DIR),gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=lkf_top -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(KIT_GDS) $(B0_PART_DIR)/final.gds" -rd seal_file= -rd layer_map= \
	  -rd out_file=$@ -rd tech_file=$(TOP_B0_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py)
	$(call check_views,$@)

top-b0-gds: $(TOP_B0_DIR)/final.gds

# ============================================================================
# Hand-off folders
# ============================================================================

# $(1) the file to copy, refused if missing or empty
define copy_view
	@mkdir -p $(@D)
	$(call check_views,$(1))
	cp $(1) $@
endef

HANDOFF_A0   := $(HANDOFF_DIR)/a0
HANDOFF_B0   := $(HANDOFF_DIR)/b0
level_views   = $(1).gds $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
                $(1)_func.sdc $(1)_shift.sdc
HANDOFF_VIEWS = $(foreach folder,$(HANDOFF_A0) $(HANDOFF_B0), \
                  $(addprefix $(folder)/,$(call level_views,lkf_part) $(call level_views,lkf_top)))

# Revision A0
$(HANDOFF_A0)/lkf_part.gds: $(PART_DIR)/final.gds
	$(call copy_view,$<)

$(HANDOFF_A0)/lkf_part.lef: $(VIEW_DIR)/lkf_part.lef
	$(call copy_view,$<)

$(HANDOFF_A0)/lkf_part_%.lib: $(VIEW_DIR)/lkf_part_%.lib
	$(call copy_view,$<)

$(HANDOFF_A0)/lkf_part.v: $(PART_DIR)/final.odb
	$(call copy_view,$(PART_DIR)/final.v)

$(HANDOFF_A0)/lkf_part.spef: $(PART_DIR)/final.odb
	$(call copy_view,$(PART_DIR)/final.spef)

$(HANDOFF_A0)/lkf_top.gds: $(TOP_DIR)/final.gds
	$(call copy_view,$<)

$(HANDOFF_A0)/lkf_top_%.lib: $(TOP_VIEW_DIR)/lkf_top_%.lib
	$(call copy_view,$<)

# Revision B0
$(HANDOFF_B0)/lkf_part.gds: $(B0_PART_DIR)/final.gds
	$(call copy_view,$<)

$(HANDOFF_B0)/lkf_part.lef: $(B0_VIEW_DIR)/lkf_part.lef
	$(call copy_view,$<)

$(HANDOFF_B0)/lkf_part_%.lib: $(B0_VIEW_DIR)/lkf_part_%.lib
	$(call copy_view,$<)

$(HANDOFF_B0)/lkf_part.v: $(B0_PART_DIR)/final.odb
	$(call copy_view,$(B0_PART_DIR)/final.v)

$(HANDOFF_B0)/lkf_part.spef: $(B0_PART_DIR)/final.odb
	$(call copy_view,$(B0_PART_DIR)/final.spef)

$(HANDOFF_B0)/lkf_top.gds: $(TOP_B0_DIR)/final.gds
	$(call copy_view,$<)

$(HANDOFF_B0)/lkf_top_%.lib: $(TOP_B0_VIEW_DIR)/lkf_top_%.lib
	$(call copy_view,$<)

# The top's abstract, netlist and extraction serve both revisions
$(HANDOFF_DIR)/%/lkf_top.lef: $(TOP_VIEW_DIR)/lkf_top.lef
	$(call copy_view,$<)

$(HANDOFF_DIR)/%/lkf_top.v: $(TOP_DIR)/final.odb
	$(call copy_view,$(TOP_DIR)/final.v)

$(HANDOFF_DIR)/%/lkf_top.spef: $(TOP_VIEW_DIR)/lkf_top.spef
	$(call copy_view,$<)

# Constraints by mode, the partition's range multicycle paths in func
$(HANDOFF_DIR)/%/lkf_part_func.sdc: constraints/lkf_part_func.sdc constraints/lkf_part_func_config.sdc
	@mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_DIR)/%/lkf_part_shift.sdc: constraints/lkf_part_shift.sdc
	$(call copy_view,$<)

$(HANDOFF_DIR)/%/lkf_top_func.sdc: constraints/lkf_top_func.sdc
	$(call copy_view,$<)

$(HANDOFF_DIR)/%/lkf_top_shift.sdc: constraints/lkf_top_shift.sdc
	$(call copy_view,$<)

handoff-views: $(HANDOFF_VIEWS)

# The top is built on the routed partition's views, as in sign-off. The
# partition comes first, in a make of its own, because B0's ECO reads A0's
# scan chain list, which no rule names.
views:
	$(MAKE) part-gds part-views THREADS=$(THREADS)
	$(MAKE) handoff-views PART_DB=$(PART_DIR)/final.odb THREADS=$(THREADS)
