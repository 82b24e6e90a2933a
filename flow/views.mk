# Hand-off views of both levels

.PHONY: views

# Each level's views go to $(VIEWS)/LEVEL, and the sessions' logs to $(VIEWS)/work/LEVEL. Sign-off's
# parasitics are taken from $(VIEWS_SIGNOFF)/LEVEL when its run read the same database. The
# sessions take the level's own thread count unless VIEWS_THREADS is given.
VIEWS         ?= $(BUILD)/views
VIEWS_SIGNOFF ?= $(BUILD)/signoff
VIEWS_RUN     ?= unnamed
export VIEWS_RUN

views: views-bgs_channel views-bgs_top

# The parts run one at a time, the partition first
.NOTPARALLEL: views views-bgs_channel views-bgs_top

# One ORFS session on a level's final database: $(call views_orfs,LEVEL,SOURCE,VARIABLES). The
# top reads the partition's views after its ECO, and has no typical corner of its own in its
# settings.
views_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
	WORK_HOME=$(VIEWS)/work/$(1) RESULTS_DIR=$(VIEWS)/work/$(1) LOG_DIR=$(VIEWS)/work/$(1)/logs \
	REPORTS_DIR=$(VIEWS)/work/$(1)/reports OBJECTS_DIR=$(VIEWS)/work/$(1)/objects \
	NUM_CORES=$(or $(VIEWS_THREADS),$(call threads,$(1))) \
	$(if $(filter bgs_top,$(1)),CHANNEL_VIEWS=$(CHANNEL_ECO)/abstract \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(CHANNEL_VIEWS)/bgs_channel_typical.lib') \
	VIEWS_SOURCE=$(2) VIEWS_DIR=$(VIEWS)/$(1) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF)/$(1) \
	run $(3)

# Stop on a missing input by name: $(call views_need,FILES)
views_need = $(foreach file,$(1),test -f $(file) || { echo "Views: missing $(file)"; exit 1; };) true

# The views of one level, each part a target of its own so that `make -k` goes on past a missing
# input: $(call level_views,LEVEL,SOURCE). The sessions are expanded when they run, so that the
# flow's own variables reach ORFS unexpanded.
define level_views
.PHONY: views-$(1) views-$(1)-gds views-$(1)-models views-$(1)-layout views-$(1)-constraints

views-$(1): views-$(1)-gds views-$(1)-models views-$(1)-layout views-$(1)-constraints
	flow/lib/views_manifest.sh $(VIEWS)/$(1) $(2)/6_final.odb

# Layout
views-$(1)-gds:
	rm -f $(VIEWS)/$(1)/MANIFEST.txt $(VIEWS)/$(1)/$(1).gds
	$(call views_need,$(2)/6_final.gds)
	mkdir -p $(VIEWS)/$(1)
	cp $(2)/6_final.gds $(VIEWS)/$(1)/$(1).gds

# Liberty at each corner, one session a corner
views-$(1)-models:
	rm -f $(VIEWS)/$(1)/MANIFEST.txt $(VIEWS)/$(1)/$(1)_*.lib
	$(call views_need,$(2)/6_final.odb $(2)/6_final.spef $(if $(filter bgs_top,$(1)),\
		$(foreach corner,slow typical fast,$(CHANNEL_ECO)/abstract/bgs_channel_$(corner).lib)))
	mkdir -p $(VIEWS)/$(1)
	$(foreach corner,slow typical fast,\
		$$(call views_orfs,$(1),$(2),RUN_SCRIPT=$(PROJECT)/flow/lib/views_model.tcl \
			RUN_LOG_NAME_STEM=model_$(corner) CORNERS=$(corner)) &&) true

# Abstract, netlists and parasitics
views-$(1)-layout:
	rm -f $(VIEWS)/$(1)/MANIFEST.txt $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).pg.v \
		$(VIEWS)/$(1)/$(1)_*.spef
	$(call views_need,$(2)/6_final.odb)
	mkdir -p $(VIEWS)/$(1)
	$$(call views_orfs,$(1),$(2),RUN_SCRIPT=$(PROJECT)/flow/lib/views_layout.tcl RUN_LOG_NAME_STEM=layout \
		CORNERS=slow)

# Constraints of each mode at each corner, one session each
views-$(1)-constraints:
	rm -f $(VIEWS)/$(1)/MANIFEST.txt $(VIEWS)/$(1)/$(1).*.sdc
	$(call views_need,$(2)/6_final.odb $(2)/6_final.spef)
	mkdir -p $(VIEWS)/$(1)
	$(foreach mode,func shift,$(foreach corner,slow typical fast,\
		$$(call views_orfs,$(1),$(2),RUN_SCRIPT=$(PROJECT)/flow/lib/views_constraints.tcl \
			RUN_LOG_NAME_STEM=constraints_$(mode)_$(corner) CORNERS=$(corner) VIEWS_MODE=$(mode)) &&)) true
endef

$(eval $(call level_views,bgs_channel,$(CHANNEL_ECO)))
$(eval $(call level_views,bgs_top,$(TOP_ECO)))
