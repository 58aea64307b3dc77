# -----------------------------------------------------------------------------
# level.mk  Layout targets of the top level gcv_top
# -----------------------------------------------------------------------------

# The Makefile includes this file ahead of its own settings, so every name
# used in a target or prerequisite here is set here.
TOP_WORK       = build/flow/gcv_top
TOP_RESULTS    = $(TOP_WORK)/results/asap7/gcv_top/base
TOP_REPORTS    = $(TOP_WORK)/reports/asap7/gcv_top/base
TOP_NETLIST    = $(TOP_WORK)/synth/synth.v
TOP_SDC        = constraints/gcv_top_func.sdc
TOP_BANK_VIEWS = build/flow/gcv_bank/results/asap7/gcv_bank/base

TOP_FLOW       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/flow/gcv_top/config.mk \
                   WORK_HOME=$(CURDIR)/$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) \
                   NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
                   BANK_VIEW_DIR=$(CURDIR)/$(TOP_BANK_VIEWS) \
                   $(LAYOUT_FLOW_ARGS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Inputs of each stage besides the stage before it
TOP_BANK_FILES       = $(addprefix $(TOP_BANK_VIEWS)/,gcv_bank.lef gcv_bank_slow.lib gcv_bank_fast.lib)
TOP_FLOORPLAN_INPUTS = flow/gcv_top/config.mk flow/gcv_top/floorplan_setup.tcl flow/gcv_top/floorplan.tcl \
                       flow/gcv_top/pdn.tcl \
                       flow/gcv_top/fastroute.tcl flow/common/scan_swap.tcl $(TOP_SDC) $(TOP_BANK_FILES)
TOP_PLACE_INPUTS     = flow/gcv_top/place_setup.tcl flow/gcv_top/place_release.tcl flow/gcv_top/pins.tcl \
                       flow/gcv_top/scan_stitch.tcl
TOP_BANK_INSERTION   = $(TOP_BANK_VIEWS)/gcv_bank_insertion.txt
TOP_CTS_INPUTS       = flow/gcv_top/cts.mk flow/gcv_top/cts_setup.tcl flow/gcv_top/cts.tcl \
                       flow/gcv_top/clock_trunk.tcl $(TOP_BANK_INSERTION)
TOP_ROUTE_INPUTS     = flow/gcv_top/route.mk
TOP_SLEW_INPUTS      = flow/gcv_top/eco_slew.tcl flow/gcv_top/level.mk
TOP_FINAL_INPUTS     = flow/gcv_top/final.mk flow/gcv_top/final_setup.tcl

$(TOP_WORK)/%.stamp: FORCE
	$(call content_stamp,$(TOP_$(shell echo $* | tr a-z A-Z)_INPUTS),$(DONT_USE) $(THREADS) $(TOP_BANK_VIEWS) $(TREE_SKEW_ARGS))

$(TOP_WORK)/floorplan.done: $(TOP_NETLIST) $(TOP_BANK_FILES) $(TOP_WORK)/floorplan.stamp
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	touch $@

$(TOP_WORK)/place.done: $(TOP_WORK)/floorplan.done $(TOP_WORK)/place.stamp
	$(TOP_FLOW) do-place
	touch $@

$(TOP_WORK)/cts.stamp: $(TOP_BANK_INSERTION)

$(TOP_WORK)/cts.done: $(TOP_WORK)/place.done $(TOP_BANK_INSERTION) $(TOP_WORK)/cts.stamp
	$(TOP_FLOW) do-cts
	touch $@

# Detailed routing starts only from a global route without overflow
$(TOP_WORK)/grt.done: $(TOP_WORK)/cts.done $(TOP_WORK)/route.stamp
	$(TOP_FLOW) do-5_1_grt
	touch $@

$(TOP_WORK)/route.done: $(TOP_WORK)/grt.done
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# After the timing repair, the drivers of data nets over the slew limit by
# sign-off's extraction are made stronger, and a net that the largest
# buffer leaves over it gets a repeater half way to its far loads. The
# cells' Liberty limit is 320 ps; the stage aims at 300 ps.
TOP_SLEW_TARGET = 300

# The stage reads the timing repair's layout, kept as 5_route_pre_slew.odb,
# and writes 5_route.odb, so that when it is redone for a change of its own
# inputs it starts again from the same layout
TOP_PRE_SLEW    = $(TOP_RESULTS)/5_route_pre_slew.odb

$(TOP_PRE_SLEW): $(TOP_WORK)/eco.done
	cp $(TOP_RESULTS)/5_route.odb $@

$(TOP_WORK)/slew.done: $(TOP_PRE_SLEW) $(TOP_WORK)/slew.stamp
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/gcv_top/eco_slew.tcl RUN_LOG_NAME_STEM=5_6_eco_slew \
	  ECO_DB=$(CURDIR)/$(TOP_PRE_SLEW) ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_route.spef \
	  ECO_SDC=$(CURDIR)/$(TOP_SDC) ECO_OUT=$(CURDIR)/$(TOP_RESULTS)/5_route.odb \
	  ECO_SLEW_TARGET=$(TOP_SLEW_TARGET)
	grep -h '^Drivers resized' $(TOP_WORK)/logs/asap7/gcv_top/base/5_6_eco_slew.log
	touch $@

$(TOP_WORK)/final.done: $(TOP_WORK)/slew.done

.PHONY: slew-gcv_top
slew-gcv_top: $(TOP_WORK)/slew.done

# The final stage merges the partition's own layout, from the folder of
# the views that the top was placed against, into the top's GDS
TOP_BANK_GDS   = $(TOP_BANK_VIEWS)/6_final.gds

$(TOP_WORK)/final.done: $(TOP_WORK)/route.done $(TOP_WORK)/final.stamp $(TOP_BANK_GDS)
	$(TOP_FLOW) BANK_GDS=$(CURDIR)/$(TOP_BANK_GDS) do-finish do-gds
	touch $@

.PHONY: floorplan-gcv_top place-gcv_top cts-gcv_top grt-gcv_top route-gcv_top final-gcv_top
floorplan-gcv_top: $(TOP_WORK)/floorplan.done
place-gcv_top: $(TOP_WORK)/place.done
cts-gcv_top: $(TOP_WORK)/cts.done
grt-gcv_top: $(TOP_WORK)/grt.done
route-gcv_top: $(TOP_WORK)/route.done
final-gcv_top: $(TOP_WORK)/final.done

# Checks, pictures and the early sign-off run read the placed layout as DEF
$(TOP_WORK)/placed.def: $(TOP_WORK)/place.done
	DB=$(TOP_RESULTS)/3_place.odb OUT=$@ $(LAYOUT_SCRIPT) flow/common/write_def.tcl

# -----------------------------------------------------------------------------
# Picture and early sign-off
# -----------------------------------------------------------------------------

TOP_LEFS       = $(FLOW_HOME)/platforms/asap7/lef
TOP_IMAGE_LEFS = $(TOP_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(TOP_LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef

TOP_IMAGE      = TECH_LEF=$(TOP_LEFS)/asap7_tech_1x_201209.lef SC_LEF="$(TOP_IMAGE_LEFS)" \
                 ADDITIONAL_LEFS="$(TOP_LEFS)/fakeregfile_128x64.lef $(TOP_BANK_VIEWS)/gcv_bank.lef" \
                 QT_QPA_PLATFORM=offscreen

$(TOP_REPORTS)/placed.png: $(TOP_WORK)/placed.def $(call file_stamp,flow/common/save_image.tcl)
	mkdir -p $(@D)
	$(TOP_IMAGE) IMAGE_DEF=$< IMAGE_FILE=$@ \
	  openroad -exit -no_splash -gui flow/common/save_image.tcl > $(TOP_WORK)/image.log 2>&1
	test -s $@

# The routed picture shows the signal wires as well
$(TOP_WORK)/routed.def: $(TOP_WORK)/route.done
	DB=$(TOP_RESULTS)/5_route.odb OUT=$@ $(LAYOUT_SCRIPT) flow/common/write_def.tcl

$(TOP_REPORTS)/routed.png: $(TOP_WORK)/routed.def $(call file_stamp,flow/common/save_image.tcl)
	mkdir -p $(@D)
	$(TOP_IMAGE) IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIRES=1 \
	  openroad -exit -no_splash -gui flow/common/save_image.tcl > $(TOP_WORK)/image_routed.log 2>&1
	test -s $@

# The small picture that the README shows, committed under runs/
runs/gcv_top_placed.png: $(TOP_WORK)/placed.def $(call file_stamp,flow/common/save_image.tcl)
	$(TOP_IMAGE) IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=640 \
	  openroad -exit -no_splash -gui flow/common/save_image.tcl > $(TOP_WORK)/image_readme.log 2>&1
	test -s $@

# The routed top as signed off, committed under runs/
runs/gcv_top_routed.png: $(TOP_WORK)/final.done $(call file_stamp,flow/common/save_image.tcl)
	$(TOP_IMAGE) IMAGE_DEF=$(TOP_RESULTS)/6_final.def IMAGE_FILE=$@ IMAGE_WIDTH=960 IMAGE_WIRES=1 \
	  openroad -exit -no_splash -gui flow/common/save_image.tcl > $(TOP_WORK)/image_final.log 2>&1
	test -s $@

.PHONY: picture-gcv_top picture-routed-gcv_top picture-readme picture-final-gcv_top early-gcv_top
picture-readme: runs/gcv_top_placed.png
picture-final-gcv_top: runs/gcv_top_routed.png
picture-gcv_top: $(TOP_REPORTS)/placed.png
picture-routed-gcv_top: $(TOP_REPORTS)/routed.png

early-gcv_top: $(TOP_WORK)/placed.def
	signoff run signoff/gcv_top.toml --early $<

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

CHECK_FLOORPLAN = openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# Both levels are checked, and either failure fails the target
.PHONY: check-floorplan check-floorplan-case
check-floorplan: $(TOP_WORK)/placed.def build/flow/gcv_bank/placed.def
	@status=0; \
	CHECK_LEVEL=gcv_bank CHECK_DEF=build/flow/gcv_bank/placed.def $(CHECK_FLOORPLAN) || status=1; \
	CHECK_LEVEL=gcv_top CHECK_DEF=$(TOP_WORK)/placed.def BANK_LEF=$(TOP_BANK_VIEWS)/gcv_bank.lef \
	  $(CHECK_FLOORPLAN) || status=1; \
	exit $$status

# The case must fail, and on the moved partition and the misplaced pin
check-floorplan-case:
	@mkdir -p $(TOP_WORK)
	@CHECK_LEVEL=gcv_top CHECK_DEF=tests/cases/floorplan_moved_bank.def \
	BANK_LEF=tests/cases/gcv_bank_outline.lef $(CHECK_FLOORPLAN) > $(TOP_WORK)/check_case.log 2>&1; \
	status=$$?; cat $(TOP_WORK)/check_case.log; \
	test $$status -eq 1 && grep -q "FAIL  u_bank1 at" $(TOP_WORK)/check_case.log \
	  && grep -q "FAIL  port m_map_rdata\[0\] is on the west edge" $(TOP_WORK)/check_case.log

# -----------------------------------------------------------------------------
# Timing reports
# -----------------------------------------------------------------------------

# Slack of a saved stage of the top at one corner a session, with the
# partition timed by its view: make timing-gcv_top TOP_STAGE=3_place
TOP_STAGE     ?= 3_place
TOP_REPORT     = REPORT_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb REPORT_SPEF=$(TOP_RESULTS)/$(TOP_STAGE).spef \
                 REPORT_SDC=$(TOP_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                 REPORT_TREE=$(if $(filter 1_% 2_% 3_%,$(TOP_STAGE)),0,1)
TOP_LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: timing-gcv_top
timing-gcv_top:
	$(TOP_REPORT) REPORT_CORNER=slow \
	REPORT_LIBS="$(SLOW_CELLS) $(TOP_LIB_DIR)/fakeregfile_128x64.lib $(TOP_BANK_VIEWS)/gcv_bank_slow.lib" \
	  $(LAYOUT_SCRIPT) flow/common/report_timing.tcl > $(TOP_WORK)/timing_$(TOP_STAGE)_slow.txt 2>&1
	$(TOP_REPORT) REPORT_CORNER=fast \
	REPORT_LIBS="$(FAST_CELLS) $(TOP_LIB_DIR)/fakeregfile_128x64.lib $(TOP_BANK_VIEWS)/gcv_bank_fast.lib" \
	  $(LAYOUT_SCRIPT) flow/common/report_timing.tcl > $(TOP_WORK)/timing_$(TOP_STAGE)_fast.txt 2>&1
	grep -h -A4 '^corner' $(TOP_WORK)/timing_$(TOP_STAGE)_slow.txt $(TOP_WORK)/timing_$(TOP_STAGE)_fast.txt
