# -----------------------------------------------------------------------------
# Makefile  Build of the Leyburn-GCV levels
# -----------------------------------------------------------------------------

# A step that reads a committed file depends on that file's stamp, which
# is rewritten only when the file's content changes, so that a fresh
# checkout of unchanged files redoes nothing. Defined ahead of the included
# files, which use it in their prerequisites.
FILE_STAMPS = build/stamps
file_stamp  = $(addprefix $(FILE_STAMPS)/,$(addsuffix .stamp,$(1)))

include tools/tools.mk
-include flow/gcv_top/level.mk
-include model/model.mk

.DEFAULT_GOAL := all

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
BUILD         = build/flow
THREADS      ?= 8

RTL_SOURCES   = rtl/gcv_pkg.sv $(filter-out rtl/gcv_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Units of the partition, so that a change at the top level leaves it alone
BANK_UNITS    = gcv_bank gcv_queue gcv_lane gcv_tags gcv_pending gcv_fill \
                gcv_sram_arb gcv_rob gcv_ecc_enc gcv_ecc_dec \
                gcv_bank_regs gcv_ring_node gcv_sram_map gcv_clock_gate gcv_sync
BANK_SOURCES  = rtl/gcv_pkg.sv $(addprefix rtl/,$(addsuffix .sv,$(BANK_UNITS)))

# Standard cells of the three threshold flavours, slow corner, units first
VT_FLAVOURS   = LVT RVT SLVT
SLOW_CELLS    = $(foreach vt,$(VT_FLAVOURS), \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Cells kept out of synthesis and repair. Fractional drives are barred by the
# platform and by the kit update. Every flop without an asynchronous clear
# must have a scan twin with QN (DFFHQN to SDFH), which DFFHQx4 lacks. No
# SLVT sequential cell is used, since the kit update bans them. Scan flops
# and clock gates appear only where they are placed on purpose.
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* \
                DHL* DLL* DFFHQN*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_SL

export SYNTH_THREADS  = $(THREADS)
export SYNTH_DONT_USE = $(DONT_USE)
export SYNTH_SDC_DIR

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hash of its inputs' contents and of the given settings,
# and is rewritten only when that hash changes. A step that depends on it
# is rebuilt when its inputs change, whatever their dates.
define content_stamp
	@mkdir -p $(@D)
	@{ cat $(1) | sha256sum; echo '$(2)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(FILE_STAMPS)/%.stamp: FORCE
	$(call content_stamp,$*,)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

BANK_SYNTH    = $(BUILD)/gcv_bank/synth
TOP_SYNTH     = $(BUILD)/gcv_top/synth

$(BANK_SYNTH)/inputs.stamp: FORCE
	$(call content_stamp,$(BANK_SOURCES) tools/synth.tcl constraints/gcv_bank_func.sdc, \
	  $(SLOW_CELLS) $(DONT_USE))

$(BANK_SYNTH)/synth.v: $(BANK_SYNTH)/inputs.stamp
	SYNTH_SOURCES="$(BANK_SOURCES)" \
	SYNTH_LIBS="$(SLOW_CELLS) $(LIB_DIR)/fakeram_256x128.lib" \
	SYNTH_SDC=constraints/gcv_bank_func.sdc \
	SYNTH_BLACKBOXES="" \
	$(SYNTHESIZE) gcv_bank $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

$(TOP_SYNTH)/inputs.stamp: FORCE
	$(call content_stamp,$(RTL_SOURCES) tools/synth.tcl constraints/gcv_top_func.sdc, \
	  $(SLOW_CELLS) $(DONT_USE))

# The partition stays a black box here; the top is laid out against its
# abstract views.
$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.stamp
	SYNTH_SOURCES="$(RTL_SOURCES)" \
	SYNTH_LIBS="$(SLOW_CELLS) $(LIB_DIR)/fakeregfile_128x64.lib" \
	SYNTH_SDC=constraints/gcv_top_func.sdc \
	SYNTH_BLACKBOXES="gcv_bank" \
	$(SYNTHESIZE) gcv_top $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

.PHONY: synth-gcv_bank synth-gcv_top cells
synth-gcv_bank: $(BANK_SYNTH)/synth.v
synth-gcv_top: $(TOP_SYNTH)/synth.v

# Cell counts of both levels, by unit and threshold flavour
cells: $(BUILD)/cells.txt
$(BUILD)/cells.txt: $(BANK_SYNTH)/synth.v $(TOP_SYNTH)/synth.v
	cat $(BANK_SYNTH)/summary.txt $(TOP_SYNTH)/summary.txt > $@

# -----------------------------------------------------------------------------
# Partition layout
# -----------------------------------------------------------------------------

BANK_WORK     = $(BUILD)/gcv_bank
BANK_RESULTS  = $(BANK_WORK)/results/asap7/gcv_bank/base
BANK_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/gcv_bank/config.mk \
                  WORK_HOME=$(CURDIR)/$(BANK_WORK) FLOW_HOME=$(FLOW_HOME) \
                  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
                  $(LAYOUT_FLOW_ARGS)

# Inputs of each stage besides the stage before it
BANK_FLOORPLAN_INPUTS = flow/gcv_bank/config.mk flow/gcv_bank/floorplan.mk \
                        flow/gcv_bank/macros.tcl flow/gcv_bank/pdn.tcl \
                        flow/gcv_bank/floorplan_setup.tcl flow/common/scan_swap.tcl \
                        constraints/gcv_bank_func.sdc
BANK_PLACE_INPUTS     = flow/gcv_bank/place.mk flow/gcv_bank/pins.tcl flow/gcv_bank/port_registers.tcl \
                        flow/common/scan_stitch.tcl
BANK_CTS_INPUTS       = flow/gcv_bank/cts.mk flow/gcv_bank/cts_setup.tcl flow/gcv_bank/cts.tcl
BANK_ROUTE_INPUTS     = flow/gcv_bank/route.mk
BANK_FINAL_INPUTS     = flow/gcv_bank/final.mk

$(BANK_WORK)/%.stamp: FORCE
	$(call content_stamp,$(BANK_$(shell echo $* | tr a-z A-Z)_INPUTS),$(DONT_USE) $(THREADS))

$(BANK_WORK)/floorplan.done: $(BANK_SYNTH)/synth.v $(BANK_WORK)/floorplan.stamp
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_SYNTH)/synth.v $(BANK_RESULTS)/1_2_yosys.v
	cp constraints/gcv_bank_func.sdc $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_FLOW) do-1_synth do-floorplan
	touch $@

$(BANK_WORK)/place.done: $(BANK_WORK)/floorplan.done $(BANK_WORK)/place.stamp
	$(BANK_FLOW) do-place
	touch $@

$(BANK_WORK)/cts.done: $(BANK_WORK)/place.done $(BANK_WORK)/cts.stamp
	$(BANK_FLOW) do-cts
	touch $@

$(BANK_WORK)/route.done: $(BANK_WORK)/cts.done $(BANK_WORK)/route.stamp
	$(BANK_FLOW) do-route
	touch $@

$(BANK_WORK)/final.done: $(BANK_WORK)/route.done $(BANK_WORK)/final.stamp
	$(BANK_FLOW) do-finish do-gds
	touch $@

.PHONY: all floorplan-gcv_bank place-gcv_bank cts-gcv_bank route-gcv_bank final-gcv_bank
all: final-gcv_bank
floorplan-gcv_bank: $(BANK_WORK)/floorplan.done
place-gcv_bank: $(BANK_WORK)/place.done
cts-gcv_bank: $(BANK_WORK)/cts.done
route-gcv_bank: $(BANK_WORK)/route.done
final-gcv_bank: $(BANK_WORK)/final.done

# Timing repair between routing and the final stage, at both levels
include flow/common/eco.mk

# -----------------------------------------------------------------------------
# Partition views and early sign-off
# -----------------------------------------------------------------------------

# The early run reads the placed layout as DEF
$(BANK_WORK)/placed.def: $(BANK_WORK)/place.done
	DB=$(BANK_RESULTS)/3_place.odb OUT=$@ $(LAYOUT_SCRIPT) flow/common/write_def.tcl

.PHONY: early-gcv_bank
early-gcv_bank: $(BANK_WORK)/placed.def
	signoff run signoff/gcv_bank.toml --early $<

# Each corner's timing view is written in a session of its own, from the
# constraints without set_driving_cell
FAST_CELLS    = $(subst _SS_,_FF_,$(SLOW_CELLS))
TYPICAL_CELLS = $(subst _SS_,_TT_,$(SLOW_CELLS))
BANK_VIEW_SDC = $(BANK_WORK)/abstract.sdc
BANK_VIEW     = VIEW_DB=$(BANK_RESULTS)/6_final.odb VIEW_SPEF=$(BANK_RESULTS)/6_final.spef \
                VIEW_SDC=$(BANK_VIEW_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

$(BANK_VIEW_SDC): $(call file_stamp,constraints/gcv_bank_func.sdc)
	grep -v '^set_driving_cell' constraints/gcv_bank_func.sdc > $@

$(BANK_RESULTS)/gcv_bank_slow.lib: $(BANK_WORK)/final.done $(BANK_VIEW_SDC) $(call file_stamp,flow/common/abstract.tcl)
	$(BANK_VIEW) VIEW_LIBS="$(SLOW_CELLS) $(LIB_DIR)/fakeram_256x128.lib" VIEW_LIB=$@ \
	  VIEW_LEF=$(BANK_RESULTS)/gcv_bank.lef VIEW_INSERTION=$(BANK_RESULTS)/gcv_bank_insertion.txt \
	  VIEW_INSERTION_CLOCK=clk $(LAYOUT_SCRIPT) flow/common/abstract.tcl

$(BANK_RESULTS)/gcv_bank_fast.lib: $(BANK_WORK)/final.done $(BANK_VIEW_SDC) $(call file_stamp,flow/common/abstract.tcl)
	$(BANK_VIEW) VIEW_LIBS="$(FAST_CELLS) $(LIB_DIR)/fakeram_256x128.lib" VIEW_LIB=$@ \
	  $(LAYOUT_SCRIPT) flow/common/abstract.tcl

# The LEF and the registers' clock arrival are written in the slow view's
# session
$(BANK_RESULTS)/gcv_bank.lef $(BANK_RESULTS)/gcv_bank_insertion.txt: $(BANK_RESULTS)/gcv_bank_slow.lib
	test -s $@

$(BANK_RESULTS)/gcv_bank_typical.lib: $(BANK_WORK)/final.done $(BANK_VIEW_SDC) $(call file_stamp,flow/common/abstract.tcl)
	$(BANK_VIEW) VIEW_LIBS="$(TYPICAL_CELLS) $(LIB_DIR)/fakeram_256x128.lib" VIEW_LIB=$@ \
	  $(LAYOUT_SCRIPT) flow/common/abstract.tcl

# The routed partition as signed off, committed under runs/
BANK_IMAGE_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

runs/gcv_bank_routed.png: $(BANK_WORK)/final.done $(call file_stamp,flow/common/save_image.tcl)
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SC_LEF="$(BANK_IMAGE_LEFS)" \
	  ADDITIONAL_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x128.lef QT_QPA_PLATFORM=offscreen \
	  IMAGE_DEF=$(BANK_RESULTS)/6_final.def IMAGE_FILE=$@ IMAGE_WIDTH=560 IMAGE_WIRES=1 \
	  openroad -exit -no_splash -gui flow/common/save_image.tcl > $(BANK_WORK)/image_final.log 2>&1
	test -s $@

.PHONY: picture-final-gcv_bank
picture-final-gcv_bank: runs/gcv_bank_routed.png

.PHONY: abstract-gcv_bank
abstract-gcv_bank: $(BANK_RESULTS)/gcv_bank_slow.lib $(BANK_RESULTS)/gcv_bank_fast.lib \
                   $(BANK_RESULTS)/gcv_bank_typical.lib

# -----------------------------------------------------------------------------
# Timing reports
# -----------------------------------------------------------------------------

# Slack of a saved stage of the partition at each corner, one session a
# corner: make timing-gcv_bank STAGE=3_place
STAGE        ?= 3_place
BANK_REPORT   = REPORT_DB=$(BANK_RESULTS)/$(STAGE).odb REPORT_SPEF=$(BANK_RESULTS)/$(STAGE).spef \
                REPORT_SDC=constraints/gcv_bank_func.sdc \
                REPORT_TREE=$(if $(filter 1_% 2_% 3_%,$(STAGE)),0,1) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: timing-gcv_bank
timing-gcv_bank:
	$(BANK_REPORT) REPORT_CORNER=slow REPORT_LIBS="$(SLOW_CELLS) $(LIB_DIR)/fakeram_256x128.lib" \
	  $(LAYOUT_SCRIPT) flow/common/report_timing.tcl > $(BANK_WORK)/timing_$(STAGE)_slow.txt 2>&1
	$(BANK_REPORT) REPORT_CORNER=fast REPORT_LIBS="$(FAST_CELLS) $(LIB_DIR)/fakeram_256x128.lib" \
	  $(LAYOUT_SCRIPT) flow/common/report_timing.tcl > $(BANK_WORK)/timing_$(STAGE)_fast.txt 2>&1
	grep -h -A4 '^corner' $(BANK_WORK)/timing_$(STAGE)_slow.txt $(BANK_WORK)/timing_$(STAGE)_fast.txt

# -----------------------------------------------------------------------------
# Top views and hand-off
# -----------------------------------------------------------------------------

# The top's timing views, one corner a session as the partition's, each
# with the partition's view of the same corner
TOP_VIEW_SDC  = $(TOP_WORK)/abstract.sdc
TOP_VIEW      = VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
                VIEW_SDC=$(TOP_VIEW_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
TOP_VIEW_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(TOP_BANK_VIEWS)/gcv_bank_$(1).lib

$(TOP_VIEW_SDC): $(call file_stamp,constraints/gcv_top_func.sdc)
	grep -v '^set_driving_cell' constraints/gcv_top_func.sdc > $@

$(TOP_RESULTS)/gcv_top_slow.lib: $(TOP_WORK)/final.done $(TOP_VIEW_SDC) $(call file_stamp,flow/common/abstract.tcl)
	$(TOP_VIEW) VIEW_LIBS="$(SLOW_CELLS) $(call TOP_VIEW_LIBS,slow)" VIEW_LIB=$@ \
	  VIEW_LEF=$(TOP_RESULTS)/gcv_top.lef $(LAYOUT_SCRIPT) flow/common/abstract.tcl

$(TOP_RESULTS)/gcv_top_fast.lib: $(TOP_WORK)/final.done $(TOP_VIEW_SDC) $(call file_stamp,flow/common/abstract.tcl)
	$(TOP_VIEW) VIEW_LIBS="$(FAST_CELLS) $(call TOP_VIEW_LIBS,fast)" VIEW_LIB=$@ \
	  $(LAYOUT_SCRIPT) flow/common/abstract.tcl

$(TOP_RESULTS)/gcv_top_typical.lib: $(TOP_WORK)/final.done $(TOP_VIEW_SDC) $(call file_stamp,flow/common/abstract.tcl)
	$(TOP_VIEW) VIEW_LIBS="$(TYPICAL_CELLS) $(call TOP_VIEW_LIBS,typical)" VIEW_LIB=$@ \
	  $(LAYOUT_SCRIPT) flow/common/abstract.tcl

$(TOP_RESULTS)/gcv_top.lef: $(TOP_RESULTS)/gcv_top_slow.lib
	test -s $@

.PHONY: abstract-gcv_top
abstract-gcv_top: $(TOP_RESULTS)/gcv_top_slow.lib $(TOP_RESULTS)/gcv_top_fast.lib \
                  $(TOP_RESULTS)/gcv_top_typical.lib

# Each level's routed database, GDS, DEF, netlist, SPEF, LEF, Liberty at
# three corners, pin order, and its constraints of both modes as read on
# the routed layout at the slow corner: the signed-off layouts under
# build/handoff/base/LEVEL, and those after the kit update under
# build/handoff/kit/LEVEL
HANDOFF       = build/handoff

# $(call handoff_level,LEVEL,RESULTS,DESTINATION,SLOW_LIBS)
define handoff_level
	rm -rf $(3)
	mkdir -p $(3)
	for file in 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef; do \
	  cp $(2)/$$file $(3)/$(1).$${file#6_final.} || exit 1; \
	done
	cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typical.lib $(2)/$(1)_fast.lib $(3)/
	DB=$(2)/6_final.odb OUT=$(3)/$(1)_pins.csv $(LAYOUT_SCRIPT) flow/common/pin_order.tcl
	for mode in func shift; do \
	  env -u SCAN_FREE VIEW_DB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEW_LIBS="$(4)" VIEW_SDC=constraints/$(1)_$$mode.sdc \
	    VIEW_SDC_OUT=$(3)/$(1)_$$mode.sdc $(LAYOUT_SCRIPT) flow/common/write_sdc.tcl || exit 1; \
	done
	cd $(3) && sha256sum $(1)* > manifest.sha256
endef

.PHONY: handoff handoff-base
handoff-base: final-gcv_bank abstract-gcv_bank final-gcv_top abstract-gcv_top
	$(call handoff_level,gcv_bank,$(BANK_RESULTS),$(HANDOFF)/base/gcv_bank,$(SLOW_CELLS) $(LIB_DIR)/fakeram_256x128.lib)
	$(call handoff_level,gcv_top,$(TOP_RESULTS),$(HANDOFF)/base/gcv_top,$(SLOW_CELLS) $(call TOP_VIEW_LIBS,slow))

# The layouts before and after the kit update
handoff: handoff-base handoff-kit

# Listing of the views and their pin orders before and after the update,
# committed as runs/handoff.txt with the commit they were made at
.PHONY: handoff-record handoff-record-case
handoff-record:
	scripts/handoff_record.sh $(HANDOFF) $$(git rev-parse --short HEAD) > runs/handoff.txt

# The record must fail on a pin moved by the update
handoff-record-case:
	rm -rf build/handoff_case
	for set in base kit; do for level in gcv_bank gcv_top; do \
	  mkdir -p build/handoff_case/$$set/$$level; \
	  ln -s $(CURDIR)/$(HANDOFF)/$$set/$$level/* build/handoff_case/$$set/$$level/; \
	done; done
	rm build/handoff_case/kit/gcv_top/gcv_top_pins.csv
	sed '5s/,[0-9.]*$$/,9.999/' $(HANDOFF)/kit/gcv_top/gcv_top_pins.csv > build/handoff_case/kit/gcv_top/gcv_top_pins.csv
	if scripts/handoff_record.sh build/handoff_case case > build/handoff_case/record.txt; then \
	  echo "FAIL  handoff record passed a moved pin"; exit 1; \
	else \
	  grep DIFFERENT build/handoff_case/record.txt; echo "PASS  handoff record fails on a moved pin"; \
	fi

# -----------------------------------------------------------------------------
# Kit-update ECO
# -----------------------------------------------------------------------------

include eco/kit.mk

# -----------------------------------------------------------------------------
# Testbench and continuous integration
# -----------------------------------------------------------------------------

# Every testbench run in both simulators
.PHONY: bench ci
bench:
	tests/bench.sh

# The landing checks that .ci/run starts
ci:
	scripts/ci.sh

# -----------------------------------------------------------------------------
# Project sign-off scripts
# -----------------------------------------------------------------------------

include scripts/flat.mk scripts/figures.mk scripts/scan.mk tests/reset_x.mk \
        tests/two_lanes.mk tests/clock_checks.mk tests/gate_runs.mk

# Every level rebuilt to GDS, the sign-off command on each, partition first,
# and the project's own checks after it
.PHONY: signoff
signoff:
	scripts/signoff.sh
