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
TOP_FLOORPLAN_INPUTS = flow/gcv_top/config.mk flow/gcv_top/floorplan.tcl \
                       flow/gcv_top/pdn.tcl $(TOP_SDC) $(TOP_BANK_FILES)
TOP_PLACE_INPUTS     = flow/gcv_top/pins.tcl

$(TOP_WORK)/%.stamp: FORCE
	$(call content_stamp,$(TOP_$(shell echo $* | tr a-z A-Z)_INPUTS),$(DONT_USE) $(THREADS))

$(TOP_WORK)/floorplan.done: $(TOP_NETLIST) $(TOP_BANK_FILES) $(TOP_WORK)/floorplan.stamp
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	touch $@

$(TOP_WORK)/place.done: $(TOP_WORK)/floorplan.done $(TOP_WORK)/place.stamp
	$(TOP_FLOW) do-place
	touch $@

.PHONY: floorplan-gcv_top place-gcv_top
floorplan-gcv_top: $(TOP_WORK)/floorplan.done
place-gcv_top: $(TOP_WORK)/place.done

# Checks, pictures and the early sign-off run read the placed layout as DEF
$(TOP_WORK)/placed.def: $(TOP_WORK)/place.done
	DB=$(TOP_RESULTS)/3_place.odb OUT=$@ $(LAYOUT_SCRIPT) flow/common/write_def.tcl

# -----------------------------------------------------------------------------
# Picture and early sign-off
# -----------------------------------------------------------------------------

TOP_LEFS       = $(FLOW_HOME)/platforms/asap7/lef
TOP_IMAGE_LEFS = $(TOP_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(TOP_LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef

$(TOP_REPORTS)/placed.png: $(TOP_WORK)/placed.def flow/gcv_top/save_image.tcl
	mkdir -p $(@D)
	TECH_LEF=$(TOP_LEFS)/asap7_tech_1x_201209.lef SC_LEF="$(TOP_IMAGE_LEFS)" \
	ADDITIONAL_LEFS="$(TOP_LEFS)/fakeregfile_128x64.lef $(TOP_BANK_VIEWS)/gcv_bank.lef" \
	IMAGE_DEF=$(TOP_WORK)/placed.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui flow/gcv_top/save_image.tcl > $(TOP_WORK)/image.log 2>&1
	test -s $@

.PHONY: picture-gcv_top early-gcv_top
picture-gcv_top: $(TOP_REPORTS)/placed.png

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
