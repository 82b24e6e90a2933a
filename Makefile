# Bulkhead-BGS build

FLOW_HOME ?= /opt/orfs/flow
PROJECT   := $(CURDIR)
BUILD     := $(PROJECT)/build
# Threads, pinned for each level, since the placer's and the router's results repeat exactly
# only at one thread count. Both levels take twelve in every stage, from runs C16 and T16 on,
# except the partition's ECO, which routes a few hundred nets on three (from run C17H on).
CHANNEL_THREADS     := 12
TOP_THREADS         := 12
CHANNEL_ECO_THREADS := 3
threads = $(if $(filter bgs_top,$(1)),$(TOP_THREADS),$(CHANNEL_THREADS))

export TMPDIR := /tmp

# The platform resets DONT_USE_CELLS, so it is given on the command line. DFFHQx4 and
# DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# ORFS for one block: $(call orfs,BLOCK,TARGETS)
# The top's folder follows TOP, which may be moved on the command line
block_dir = $(if $(filter bgs_top,$(1)),$(TOP),$(BUILD)/$(1))
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
	WORK_HOME=$(call block_dir,$(1)) \
	RESULTS_DIR=$(call block_dir,$(1)) \
	LOG_DIR=$(call block_dir,$(1))/logs \
	REPORTS_DIR=$(call block_dir,$(1))/reports \
	OBJECTS_DIR=$(call block_dir,$(1))/objects \
	NUM_CORES=$(call threads,$(1)) \
	DONT_USE_CELLS='$(DONT_USE)' \
	$(2)

# Stage checks of a database in each mode: $(call check,BLOCK,STAGE)
check = $(foreach mode,func shift,\
	$(call orfs,$(1),$(if $(filter bgs_top,$(1)),$(top_views)) run RUN_SCRIPT=$(PROJECT)/flow/lib/check_stage.tcl RUN_LOG_NAME_STEM=$(2)_check_$(mode) \
		CHECK_ODB=$(call block_dir,$(1))/$(2).odb CHECK_MODE=$(mode) \
		CHECK_SDC=$(PROJECT)/constraints/$(1).$(mode).sdc) && \
	flow/lib/check_log.sh $(call block_dir,$(1))/logs/$(2)_check_$(mode).log &&) true

CHANNEL := $(BUILD)/bgs_channel
CHANNEL_ECO := $(BUILD)/bgs_channel_eco
TOP     := $(BUILD)/bgs_top
# The top after its ECO, which sign-off and the views take
TOP_ECO := $(BUILD)/bgs_top_eco
RTL     := $(wildcard rtl/*.sv)
SYNTH   := flow/lib/synth.tcl flow/lib/wrappers.v
FLOORPLAN := flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/regions.tcl
PLACE   := flow/lib/scan.tcl flow/lib/report.tcl flow/lib/detail_place_report.tcl

# A stage reruns when the content of its inputs changes, not their dates.
# $(call inputs,NAME,FILES) is a stamp whose date moves only when the content of FILES does,
# made after each of FILES that has a rule of its own.
STAMPS := $(BUILD)/stamps
inputs = $(STAMPS)/$(1).sum$(eval STAMP_FILES_$(1) := $(2))$(eval $(STAMPS)/$(1).sum: | $(2))

$(STAMPS)/%.sum: FORCE
	@flow/lib/stamp.sh $@ $(STAMP_FILES_$*)

.PHONY: FORCE
FORCE:

.PHONY: all ci ci-flow synth-channel floorplan-channel place-channel cts-channel grt-channel route-channel \
	final-channel views-channel \
	synth-top floorplan-top place-top pictures clean-channel clean-top

all: place-channel place-top

ci:
	tests/ci.sh

# Murphi models of the scheduling protocol, outside CI
include model/murphi/model.mk

# CI: both levels synthesized, the partition placed and checked
ci-flow: synth-channel synth-top $(CHANNEL)/3_3_place_gp.checked

# Channel partition
synth-channel: $(CHANNEL)/1_synth.v

$(CHANNEL)/1_synth.v: $(call inputs,channel_synth,$(RTL) $(SYNTH) constraints/bgs_channel.func.sdc)
	$(call orfs,bgs_channel,clean_synth synth)
	cp $(CHANNEL)/1_2_yosys.v $@
	flow/lib/cell_count.sh bgs_channel $(CHANNEL)

floorplan-channel: $(CHANNEL)/2_floorplan.odb

$(CHANNEL)/2_floorplan.odb: $(call inputs,channel_floorplan,$(CHANNEL)/1_synth.v $(FLOORPLAN) flow/bgs_channel/config.mk \
		$(addprefix flow/bgs_channel/,setup.tcl pins.tcl floorplan.tcl pdn.tcl))
	$(call orfs,bgs_channel,do-floorplan)

$(CHANNEL)/3_3_place_gp.odb: $(call inputs,channel_place_gp,$(CHANNEL)/2_floorplan.odb $(PLACE) flow/bgs_channel/place.tcl \
		flow/bgs_channel/config.mk)
	$(call orfs,bgs_channel,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place-channel: $(CHANNEL)/3_place.checked

$(CHANNEL)/3_place.odb: $(call inputs,channel_place,$(CHANNEL)/3_3_place_gp.odb flow/bgs_channel/config.mk)
	$(call orfs,bgs_channel,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Stage checks leave a stamp, so that a failed check runs again
$(BUILD)/%.checked: $(BUILD)/%.odb flow/lib/check_stage.tcl $(wildcard constraints/*.sdc)
	$(call check,$(patsubst %/,%,$(dir $*)),$(notdir $*))
	touch $@

# Partition clock tree
cts-channel: $(CHANNEL)/4_cts.odb

$(CHANNEL)/4_cts.odb: $(call inputs,channel_cts,$(CHANNEL)/3_place.odb flow/bgs_channel/clock.tcl flow/bgs_channel/clock_post.tcl \
		flow/lib/report.tcl flow/bgs_channel/config.mk)
	$(call orfs,bgs_channel,do-4_1_cts do-4_cts)

# Partition routing, judged at global route first
grt-channel: $(CHANNEL)/5_1_grt.odb

# Slew and setup are repaired again at SS on the global routes, in a session with that corner
# and the functional mode alone (flow/lib/route_repair.tcl): C14 routed 91 pins over the slew
# limit that the placement estimate had passed, and the same session on C14's global routes
# repaired 52 nets (trial C14R). Detailed routing takes 5_1_grt.odb, so the repaired database
# takes its name and the global router's own is kept as 5_1_grt_unrepaired.odb.
$(CHANNEL)/5_1_grt.odb: $(call inputs,channel_grt,$(CHANNEL)/4_cts.odb flow/bgs_channel/route.tcl \
		flow/lib/route_repair.tcl constraints/bgs_channel.func.sdc flow/bgs_channel/config.mk)
	$(call orfs,bgs_channel,do-5_1_grt)
	cp $(CHANNEL)/5_1_grt.odb $(CHANNEL)/5_1_grt_unrepaired.odb
	$(call orfs,bgs_channel,run RUN_SCRIPT=$(PROJECT)/flow/lib/route_repair.tcl RUN_LOG_NAME_STEM=5_1_1_setup \
		REPAIR_KIND=setup CORNERS=slow REPAIR_MODE=func REPAIR_INPUT=5_1_grt_unrepaired REPAIR_OUTPUT=5_1_1_setup)
	cp $(CHANNEL)/5_1_1_setup.odb $(CHANNEL)/5_1_grt.odb

route-channel: $(CHANNEL)/5_route.odb

$(CHANNEL)/5_route.odb: $(call inputs,channel_route,$(CHANNEL)/5_1_grt.odb flow/bgs_channel/config.mk)
	$(call orfs,bgs_channel,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Partition fill, final report and GDS
final-channel: $(CHANNEL)/6_final.gds

$(CHANNEL)/6_final.gds: $(call inputs,channel_final,$(CHANNEL)/5_route.odb)
	$(call orfs,bgs_channel,do-finish do-gds)

# Partition views for the top, one session a corner, from the routed partition
views-channel: $(CHANNEL)/abstract/bgs_channel.lef

$(CHANNEL)/abstract/bgs_channel.lef: $(call inputs,channel_views,$(CHANNEL)/6_final.gds flow/bgs_channel/views.tcl)
	$(foreach corner,slow typical fast,\
		$(call orfs,bgs_channel,run RUN_SCRIPT=$(PROJECT)/flow/bgs_channel/views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
			CORNERS=$(corner) VIEW_SOURCE=6_final VIEW_SESSION=1) &&) true

# Top level. The top is built on the views of the partition after its ECO. With
# TOP_VIEWS=cts it starts on the views of the partition's tree stage instead, so that it can
# be placed, clocked and routed while the partition is routed; its final report, GDS and
# sign-off still take the routed partition's views.
TOP_VIEWS ?= eco
ifeq ($(TOP_VIEWS),cts)
TOP_VIEW_DIR := $(CHANNEL)/abstract_cts
else ifeq ($(TOP_VIEWS),eco)
TOP_VIEW_DIR := $(CHANNEL_ECO)/abstract
else
$(error TOP_VIEWS is cts or eco, not $(TOP_VIEWS))
endif
top_views = CHANNEL_VIEWS=$(TOP_VIEW_DIR)

# The partition's tree-stage views, one session a corner
$(CHANNEL)/abstract_cts/bgs_channel.lef: $(call inputs,channel_views_cts,$(CHANNEL)/4_cts.odb flow/bgs_channel/views.tcl)
	$(foreach corner,slow typical fast,\
		$(call orfs,bgs_channel,run RUN_SCRIPT=$(PROJECT)/flow/bgs_channel/views.tcl RUN_LOG_NAME_STEM=views_cts_$(corner) \
			CORNERS=$(corner) VIEW_SOURCE=4_cts VIEW_DIR=abstract_cts VIEW_SESSION=1) &&) true

synth-top: $(TOP)/1_synth.v

$(TOP)/1_synth.v: $(call inputs,top_synth,$(RTL) $(SYNTH) constraints/bgs_top.func.sdc flow/bgs_top/config.mk)
	$(call orfs,bgs_top,clean_synth $(TOP)/1_2_yosys.v)
	cp $(TOP)/1_2_yosys.v $@
	flow/lib/cell_count.sh bgs_top $(TOP)

floorplan-top: $(TOP)/2_floorplan.odb

$(TOP)/2_floorplan.odb: $(call inputs,top_floorplan,$(TOP)/1_synth.v $(TOP_VIEW_DIR)/bgs_channel.lef \
		$(TOP_VIEW_DIR)/bgs_channel_slow.lib $(TOP_VIEW_DIR)/bgs_channel_fast.lib $(FLOORPLAN) \
		flow/bgs_top/config.mk $(addprefix flow/bgs_top/,setup.tcl floorplan.tcl pdn.tcl))
	$(call orfs,bgs_top,$(top_views) do-1_synth do-floorplan)

place-top: $(TOP)/3_place.checked

$(TOP)/3_place.odb: $(call inputs,top_place,$(TOP)/2_floorplan.odb $(PLACE) flow/bgs_top/place.tcl flow/bgs_top/config.mk)
	$(call orfs,bgs_top,$(top_views) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Both levels to GDS, the partition's views, then the sign-off command and the own checks
.PHONY: signoff
signoff: $(CHANNEL_ECO)/abstract/bgs_channel.lef $(TOP_ECO)/6_final.gds
	tests/signoff.sh

clean-channel:
	rm -rf $(CHANNEL)

clean-top:
	rm -rf $(TOP)

# Layout pictures of the placed and routed levels
pictures: doc/images/bgs_channel_placed.png doc/images/bgs_top_placed.png doc/images/bgs_channel_routed.png \
	doc/images/bgs_top_routed.png

# Render, then reduce to a 16-colour palette to keep the committed file small
picture = PICTURE_ODB=$(1) PICTURE_FILE=$(BUILD)/$(notdir $(2)) PICTURE_WIDTH=$(3) PICTURE_UNITS='$(4)' \
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/lib/picture.tcl && \
	convert $(BUILD)/$(notdir $(2)) -colors 16 -define png:compression-level=9 PNG8:$(2)

doc/images/bgs_channel_placed.png: $(CHANNEL)/3_place.odb flow/lib/picture.tcl
	$(call picture,$<,$@,480,g_group??0??.u_group/* g_group??1??.u_group/* g_group??2??.u_group/* g_group??3??.u_group/* g_group*.u_lane/* u_sched/*)

doc/images/bgs_channel_routed.png: $(CHANNEL)/6_final.odb flow/lib/picture.tcl
	$(call picture,$<,$@,480,g_group??0??.u_group/* g_group??1??.u_group/* g_group??2??.u_group/* g_group??3??.u_group/* g_group*.u_lane/* u_sched/*)

doc/images/bgs_top_routed.png: $(TOP_ECO)/6_final.odb flow/lib/picture.tcl
	$(call picture,$<,$@,900,u_act_store/* u_drain/* u_regs/* u_obuf*/* u_cmdq*/* u_clkrst/*)

doc/images/bgs_top_placed.png: $(TOP)/3_place.odb flow/lib/picture.tcl
	$(call picture,$<,$@,900,u_act_store/* u_drain/* u_regs/* u_obuf*/* u_cmdq*/* u_clkrst/*)

# Top level from the clock tree to GDS
include flow/bgs_top/stages.mk

# Hand-off views of both levels (make views)
include flow/views.mk

# Partition ECO on the routed partition, in a folder of its own, then its final report, GDS
# and views. ECO_SCOPE=flavors swaps threshold voltages only. ECO_SCOPE=hold adds delay cells
# on the boundary inputs that the swaps leave under the hold margin, ECO_SCOPE=slew the
# upsizing of slew drivers instead, and ECO_SCOPE=full steps delay cells too. Only the nets
# of new and resized cells are routed again (flow/lib/eco_route.tcl).
.PHONY: eco-channel
eco-channel: ECO := $(BUILD)/bgs_channel_eco
eco-channel: ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/bgs_channel/config.mk WORK_HOME=$(ECO) RESULTS_DIR=$(ECO) \
	LOG_DIR=$(ECO)/logs REPORTS_DIR=$(ECO)/reports OBJECTS_DIR=$(ECO)/objects \
	NUM_CORES=$(CHANNEL_ECO_THREADS) DONT_USE_CELLS='$(DONT_USE)'
# C17's flavour swaps left shift-mode hold 4.3 ps short at fetch_credit[3], so the default
# is hold.
eco-channel: ECO_SCOPE ?= hold
# C18's 255 delay cells at the full 25 ps margin stopped the router, so C18H takes 10 ps
eco-channel: ECO_HOLD_MARGIN ?= 10
eco-channel: flow/bgs_channel/eco.tcl flow/lib/eco_lib.tcl flow/lib/eco_route.tcl flow/bgs_channel/views.tcl
	test -f $(CHANNEL)/6_final.odb && test -f $(CHANNEL)/6_final.spef
	mkdir -p $(ECO)
	cp $(CHANNEL)/6_final.sdc $(ECO)/6_1_fill.sdc
	cp $(CHANNEL)/scan_chains.txt $(ECO)/scan_chains.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/bgs_channel/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_SOURCE=$(CHANNEL)/6_final.odb ECO_SPEF=$(CHANNEL)/6_final.spef ECO_SCOPE=$(ECO_SCOPE) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO)/6_1_fill.sdc $(ECO)/6_final.sdc
	$(foreach corner,slow typical fast,\
		$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/bgs_channel/views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
			CORNERS=$(corner) VIEW_SOURCE=6_final VIEW_SESSION=1 &&) true

# The partition after its ECO, which the top's views and GDS come from
$(CHANNEL_ECO)/abstract/bgs_channel.lef: $(call inputs,channel_eco,$(CHANNEL)/abstract/bgs_channel.lef \
		flow/bgs_channel/eco.tcl flow/lib/eco_lib.tcl flow/lib/eco_route.tcl flow/bgs_channel/views.tcl)
	$(MAKE) eco-channel

# Top ECO on the routed top, in a folder of its own, then its final report, timing reports
# and GDS
TOP_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/bgs_top/config.mk WORK_HOME=$(TOP_ECO) RESULTS_DIR=$(TOP_ECO) \
	LOG_DIR=$(TOP_ECO)/logs REPORTS_DIR=$(TOP_ECO)/reports OBJECTS_DIR=$(TOP_ECO)/objects \
	NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco-top
eco-top: $(TOP_ECO)/6_final.gds

# Setup and the edits at SS in one session, shift-mode hold at SS and at FF, then functional
# hold at SS and at FF, and routing. T28 missed functional hold at SS by 12.8 ps, which the
# FF session alone does not see. A second pass repairs slew at SS and hold at SS and FF on the
# first pass's routes and extraction, since the nets that the first pass moved, split or
# routed again are only estimated before routing (T21E: hold +10.5 ps estimated, -11.9 ps
# routed). Where the second pass cannot route its changes clean, the first pass's database
# stands, and the file eco_second_pass_failed.txt says so.
$(TOP_ECO)/6_final.gds: $(call inputs,top_eco,$(TOP)/6_final.gds $(TOP)/6_final.spef flow/bgs_top/eco.tcl \
		flow/bgs_top/eco_hold.tcl flow/bgs_top/eco_shift.tcl flow/bgs_top/eco_slew.tcl flow/lib/eco_lib.tcl \
		flow/lib/eco_route.tcl flow/bgs_top/layers.tcl)
	mkdir -p $(TOP_ECO)
	cp $(TOP)/6_final.sdc $(TOP_ECO)/6_1_fill.sdc
	cp $(TOP)/scan_chains.txt $(TOP_ECO)/scan_chains.txt
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/bgs_top/eco.tcl RUN_LOG_NAME_STEM=eco_setup CORNERS=slow \
		ECO_SOURCE=$(TOP)/6_final.odb ECO_SPEF=$(TOP)/6_final.spef
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/bgs_top/eco_shift.tcl RUN_LOG_NAME_STEM=eco_shift_slow CORNERS=slow \
		ECO_SPEF=$(TOP)/6_final.spef ECO_INPUT=6_1_eco_setup ECO_OUTPUT=6_1_eco_shift_slow
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/bgs_top/eco_shift.tcl RUN_LOG_NAME_STEM=eco_shift_fast CORNERS=fast \
		ECO_SPEF=$(TOP)/6_final.spef ECO_INPUT=6_1_eco_shift_slow ECO_OUTPUT=6_1_eco_shift
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/bgs_top/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_slow CORNERS=slow \
		ECO_SPEF=$(TOP)/6_final.spef ECO_INPUT=6_1_eco_shift ECO_OUTPUT=6_1_eco_hold_slow
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/bgs_top/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold CORNERS=fast \
		ECO_SPEF=$(TOP)/6_final.spef ECO_INPUT=6_1_eco_hold_slow
	$(TOP_ECO_ORFS) do-6_report
	mv $(TOP_ECO)/eco_changed.txt $(TOP_ECO)/eco_changed_first.txt
	touch $(TOP_ECO)/eco_changed.txt
	cp $(TOP_ECO)/6_1_fill.odb $(TOP_ECO)/6_1_fill_first.odb
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/bgs_top/eco_slew.tcl RUN_LOG_NAME_STEM=eco_slew_routed CORNERS=slow \
		ECO_SPEF=$(TOP_ECO)/6_final.spef ECO_INPUT=6_final ECO_OUTPUT=6_1_eco_slew_routed
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/bgs_top/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_slow_routed \
		CORNERS=slow ECO_SPEF=$(TOP_ECO)/6_final.spef ECO_INPUT=6_1_eco_slew_routed ECO_OUTPUT=6_1_eco_hold_slow_routed
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/bgs_top/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_routed CORNERS=fast \
		ECO_SPEF=$(TOP_ECO)/6_final.spef ECO_INPUT=6_1_eco_hold_slow_routed || \
		{ echo "ECO: the second pass did not route clean, the first pass's database stands" | \
		tee $(TOP_ECO)/eco_second_pass_failed.txt; cp $(TOP_ECO)/6_1_fill_first.odb $(TOP_ECO)/6_1_fill.odb; }
	$(TOP_ECO_ORFS) do-6_report do-gds
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(foreach corner,slow fast,\
		$(TOP_ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/bgs_top/report.tcl \
			RUN_LOG_NAME_STEM=6_final_report_$(corner) CORNERS=$(corner) REPORT_STAGE=6_final &&) true
