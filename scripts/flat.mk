# -----------------------------------------------------------------------------
# flat.mk  Flat timing of the top level with every partition
# -----------------------------------------------------------------------------

# Every name here is used only inside recipes, so this file may be included
# anywhere in the Makefile.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

FLAT_OUT           ?= build/flow/flat
FLAT_THREADS       ?= 4

FLAT_TOP_DIR        = build/flow/gcv_top/results/asap7/gcv_top/base
FLAT_BANK_DIR       = build/flow/gcv_bank/results/asap7/gcv_bank/base
FLAT_LEF_DIR        = $(FLOW_HOME)/platforms/asap7/lef
FLAT_LIB_DIR        = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Insertion to any flop and spread across the hierarchy, from the
# specification's clock targets
FLAT_INSERTION_MAX ?= 650
FLAT_SPREAD_MAX    ?= 120

# Shares of clk's insertion: the top's tree to each partition pin, and the
# partition's own tree, spreads included (DR-11)
FLAT_BUDGET_CLOCK  ?= clk
FLAT_PIN_MAX       ?= 330
FLAT_INSIDE_MAX    ?= 230

FLAT_LEFS           = $(FLAT_LEF_DIR)/asap7_tech_1x_201209.lef \
                      $(FLAT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                      $(FLAT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(FLAT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $(FLAT_LEF_DIR)/fakeram_256x128.lef \
                      $(FLAT_LEF_DIR)/fakeregfile_128x64.lef

# Both SRAMs have only a typical view, which serves every corner
FLAT_MACRO_LIBS     = $(FLAT_LIB_DIR)/fakeram_256x128.lib $(FLAT_LIB_DIR)/fakeregfile_128x64.lib
FLAT_LIBS_slow      = $(SLOW_CELLS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast      = $(FAST_CELLS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_typical   = $(TYPICAL_CELLS) $(FLAT_MACRO_LIBS)

FLAT_SDC_func       = constraints/gcv_top_func.sdc
FLAT_SDC_shift      = constraints/gcv_top_shift.sdc

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# One router session a corner and mode, since several corners loaded at once
# mix their clock latencies. The layout flow's SCAN_FREE is removed, so that
# the functional constraints hold the scan pins. The session exits non-zero
# when a check fails, and it has run whole when its summary holds a RESULT
# line.
#   $(call flat_session,CORNER,MODE,SDC,OUT,EXTRA_SETTINGS)
define flat_session
mkdir -p $(4); rm -f $(4)/summary.txt; \
env -u SCAN_FREE FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(4) FLAT_SDC=$(3) \
  FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/6_final.spef \
  FLAT_BANK_NETLIST=$(FLAT_BANK_DIR)/6_final.v FLAT_BANK_SPEF=$(FLAT_BANK_DIR)/6_final.spef \
  FLAT_INSERTION_MAX=$(FLAT_INSERTION_MAX) FLAT_SPREAD_MAX=$(FLAT_SPREAD_MAX) \
  FLAT_BUDGET_CLOCK=$(FLAT_BUDGET_CLOCK) FLAT_PIN_MAX=$(FLAT_PIN_MAX) FLAT_INSIDE_MAX=$(FLAT_INSIDE_MAX) $(5) \
  $(LAYOUT_SCRIPT) scripts/flat_timing.tcl > $(4).log 2>&1; \
if test -f $(4)/summary.txt; then cat $(4)/summary.txt; \
  else echo "FAIL   $(1) $(2): no summary, last lines of $(4).log:"; tail -n 5 $(4).log; status=1; fi; \
grep -q '^RESULT ' $(4)/summary.txt 2>/dev/null || status=1; \
scripts/open_items.sh $(FLAT_OPEN) $(notdir $(4)) $(4)/summary.txt || status=1;
endef

# Failed checks that this list names are reported as open and do not fail
# the target, as the sign-off command treats its pending list
FLAT_OPEN    = scripts/flat_timing.open

FLAT_CORNERS = slow fast
FLAT_MODES   = func shift

# The clock slew is read at every corner: the typical corner's sessions
# read only the clock slew, since timing binds at the other two
FLAT_SLEW_CORNERS = slow typical fast

# Every session runs, and any failed check, missing summary or session
# error fails the target
.PHONY: flat-timing flat-timing-case
flat-timing:
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  $(call flat_session,$(corner),$(mode),$(FLAT_SDC_$(mode)),$(FLAT_OUT)/$(corner)_$(mode)))) \
	$(foreach corner,$(filter-out $(FLAT_CORNERS),$(FLAT_SLEW_CORNERS)),$(foreach mode,$(FLAT_MODES), \
	  $(call flat_session,$(corner),$(mode),$(FLAT_SDC_$(mode)),$(FLAT_OUT)/$(corner)_$(mode),FLAT_SLEW_ONLY=1))) \
	exit $$status

# -----------------------------------------------------------------------------
# Clock slew on the sign-off command's extraction
# -----------------------------------------------------------------------------

# The sign-off command extracts each level afresh and reads the top's wide
# clock trunk at the minimum width, which puts more slew on the trunk than
# the router's extraction does. The clock slew is therefore read a second
# time, at every corner and mode, on the netlists and parasitics that the
# whole sign-off runs of both levels leave in their folders. The target
# fails where those files are missing. Set CLOCK_SLEW_TOP_RUN and
# CLOCK_SLEW_BANK_RUN to the folders of the kit update's runs, or of a
# partial run that extracts.
CLOCK_SLEW_TOP_RUN  ?= build/signoff/gcv_top
CLOCK_SLEW_BANK_RUN ?= build/signoff/gcv_bank
CLOCK_SLEW_OUT      ?= build/flow/clock_slew

# The sign-off command's names of the corners
SIGNOFF_CORNER_slow    = SS
SIGNOFF_CORNER_typical = TT
SIGNOFF_CORNER_fast    = FF

.PHONY: clock-slew-signoff
clock-slew-signoff:
	@status=0; \
	$(foreach corner,$(FLAT_SLEW_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  $(call flat_session,$(corner),$(mode),$(FLAT_SDC_$(mode)),$(CLOCK_SLEW_OUT)/$(corner)_$(mode), \
	    FLAT_SLEW_ONLY=1 FLAT_PARASITICS=sign-off \
	    FLAT_TOP_NETLIST=$(CLOCK_SLEW_TOP_RUN)/layout/final.v \
	    FLAT_TOP_SPEF=$(CLOCK_SLEW_TOP_RUN)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef \
	    FLAT_BANK_NETLIST=$(CLOCK_SLEW_BANK_RUN)/layout/final.v \
	    FLAT_BANK_SPEF=$(CLOCK_SLEW_BANK_RUN)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef))) \
	exit $$status

# -----------------------------------------------------------------------------
# Failing case
# -----------------------------------------------------------------------------

# One slow functional session in which every check must fail, and one of
# the clock slew alone, which must fail its one check. The case's
# constraints raise the clock uncertainty, set a clock slew limit that no
# tree meets and stop the ring clock at its port. The partition's
# parasitics are left empty, and the insertion, spread and partition
# budget limits are tightened.
FLAT_CASE_OUT    = $(FLAT_OUT)/case
FLAT_CASE_CHECKS = parasitics setup hold "setup u_bank0" "hold u_bank7" "insertion clk" \
                   "spread clk" "partition pin clk" "partition tree clk" "clocked flops" "clock slew clk"

flat-timing-case:
	@status=0; \
	$(call flat_session,slow,func,tests/cases/flat_tight.sdc,$(FLAT_CASE_OUT), \
	  FLAT_BANK_SPEF=tests/cases/flat_empty.spef FLAT_INSERTION_MAX=300 FLAT_SPREAD_MAX=20 \
	  FLAT_PIN_MAX=200 FLAT_INSIDE_MAX=100) \
	test $$status -eq 1 || { echo "FAIL   the case passed"; exit 1; }; \
	for check in $(FLAT_CASE_CHECKS); do \
	  grep -q "^FAIL   $$check " $(FLAT_CASE_OUT)/summary.txt \
	    || { echo "FAIL   check $$check did not fail"; exit 1; }; \
	done; \
	echo "PASS   every check failed on the case"
	@printf 'case|setup|a failure listed for the case\ncase|spread u_bank9|a listed check that never fails\n' \
	  > $(FLAT_CASE_OUT)/case.open
	@! scripts/open_items.sh $(FLAT_CASE_OUT)/case.open case $(FLAT_CASE_OUT)/summary.txt \
	  > $(FLAT_CASE_OUT)/open.log
	@grep -q "^OPEN   case setup$$" $(FLAT_CASE_OUT)/open.log
	@grep -q "^FAIL   case spread u_bank9 is on the open list but passes$$" $(FLAT_CASE_OUT)/open.log
	@grep -q "^FAIL   case hold is not on the open list$$" $(FLAT_CASE_OUT)/open.log
	@echo "PASS   the open list passes a listed failure and fails the rest"
	@status=0; \
	$(call flat_session,slow,func,tests/cases/flat_tight.sdc,$(FLAT_CASE_OUT)_slew,FLAT_SLEW_ONLY=1) \
	test $$status -eq 1 || { echo "FAIL   the clock slew session passed the case"; exit 1; }; \
	grep -q "^FAIL   clock slew clk " $(FLAT_CASE_OUT)_slew/summary.txt \
	  || { echo "FAIL   the clock slew session did not fail its check"; exit 1; }; \
	! grep -q "^[A-Z]*  *setup " $(FLAT_CASE_OUT)_slew/summary.txt \
	  || { echo "FAIL   the clock slew session timed setup"; exit 1; }; \
	echo "PASS   a session of the clock slew alone fails on the case"
