# -----------------------------------------------------------------------------
# eco.mk  Timing repair stage between routing and the final stage
# -----------------------------------------------------------------------------

# The Makefile includes this file after the settings of both levels. The
# stage keeps the routed layout as 5_route_pre_eco.odb and writes the repaired
# one as 5_route.odb, which the final stage reads.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Margins in ps. Hold repair stops short of its margin where the setup margin
# would be spent, which happens on input paths that are near both limits.
ECO_HOLD_MARGIN   = 10
ECO_SETUP_MARGIN  = 5
ECO_DELAY_CELL    = BUFx2_ASAP7_75t_R

ECO_SCRIPTS       = flow/common/eco.mk flow/common/eco_timing.tcl flow/common/eco_parasitics.tcl \
                    flow/common/eco_check.tcl
ECO_SETTINGS      = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
                    ECO_DELAY_CELL=$(ECO_DELAY_CELL)

# Parasitics and the check after the repair run in OpenROAD on a DEF of the
# layout, as in sign-off. The router's own extraction read up to 15 ps of
# setup and 4 ps of hold away from sign-off on the same layout.
ECO_TIMER         = OPENROAD_EXE=openroad

# $(call eco_parasitics,FLOW,DB,LOG): DEF and SPEF beside a layout
define eco_parasitics
	DB=$(2) OUT=$(basename $(2)).def $(LAYOUT_SCRIPT) flow/common/write_def.tcl
	$(1) $(ECO_TIMER) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=$(3) \
	  ECO_DEF=$(CURDIR)/$(basename $(2)).def ECO_SPEF=$(CURDIR)/$(basename $(2)).spef
endef

# $(call eco_check,FLOW,DB,SDC,LOGS): slack of a repaired layout at both
# corners, in two sessions side by side
define eco_check
	$(1) $(ECO_TIMER) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_check.tcl RUN_LOG_NAME_STEM=5_5_eco_check_slow \
	  ECO_CORNER=slow ECO_DEF=$(CURDIR)/$(basename $(2)).def ECO_SPEF=$(CURDIR)/$(basename $(2)).spef \
	  ECO_SDC=$(CURDIR)/$(3) $(ECO_SETTINGS) > /dev/null & \
	slow=$$!; \
	$(1) $(ECO_TIMER) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_check.tcl RUN_LOG_NAME_STEM=5_5_eco_check_fast \
	  ECO_CORNER=fast ECO_DEF=$(CURDIR)/$(basename $(2)).def ECO_SPEF=$(CURDIR)/$(basename $(2)).spef \
	  ECO_SDC=$(CURDIR)/$(3) $(ECO_SETTINGS) > /dev/null; \
	fast=$$?; \
	wait $$slow && test $$fast -eq 0
	grep -h -A21 -e '^Slack of' -e '^ECO CHECK' $(4)/5_5_eco_check_slow.log $(4)/5_5_eco_check_fast.log
	rm -f $(basename $(2)).def
endef

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

BANK_ECO_INPUTS   = $(ECO_SCRIPTS) constraints/gcv_bank_func.sdc
BANK_PRE_ECO      = $(BANK_RESULTS)/5_route_pre_eco.odb

# The routed layout is kept each time that routing runs again
$(BANK_PRE_ECO): $(BANK_WORK)/route.done
	cp $(BANK_RESULTS)/5_route.odb $@

$(BANK_WORK)/eco.done: $(BANK_PRE_ECO) $(BANK_WORK)/eco.stamp
	$(call eco_parasitics,$(BANK_FLOW),$(BANK_PRE_ECO),5_4_eco_parasitics)
	rm -f $(basename $(BANK_PRE_ECO)).def
	$(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_DB=$(CURDIR)/$(BANK_PRE_ECO) ECO_SPEF=$(CURDIR)/$(basename $(BANK_PRE_ECO)).spef \
	  ECO_SDC=$(CURDIR)/constraints/gcv_bank_func.sdc ECO_OUT=$(CURDIR)/$(BANK_RESULTS)/5_route.odb \
	  $(ECO_SETTINGS)
	$(call eco_parasitics,$(BANK_FLOW),$(BANK_RESULTS)/5_route.odb,5_5_eco_parasitics)
	$(call eco_check,$(BANK_FLOW),$(BANK_RESULTS)/5_route.odb,constraints/gcv_bank_func.sdc,$(BANK_WORK)/logs/asap7/gcv_bank/base)
	touch $@

$(BANK_WORK)/final.done: $(BANK_WORK)/eco.done

.PHONY: eco-gcv_bank
eco-gcv_bank: $(BANK_WORK)/eco.done

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

TOP_ECO_INPUTS    = $(ECO_SCRIPTS) $(TOP_SDC)
TOP_PRE_ECO       = $(TOP_RESULTS)/5_route_pre_eco.odb

$(TOP_PRE_ECO): $(TOP_WORK)/route.done
	cp $(TOP_RESULTS)/5_route.odb $@

$(TOP_WORK)/eco.done: $(TOP_PRE_ECO) $(TOP_WORK)/eco.stamp
	$(call eco_parasitics,$(TOP_FLOW),$(TOP_PRE_ECO),5_4_eco_parasitics)
	rm -f $(basename $(TOP_PRE_ECO)).def
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_DB=$(CURDIR)/$(TOP_PRE_ECO) ECO_SPEF=$(CURDIR)/$(basename $(TOP_PRE_ECO)).spef \
	  ECO_SDC=$(CURDIR)/$(TOP_SDC) ECO_OUT=$(CURDIR)/$(TOP_RESULTS)/5_route.odb \
	  $(ECO_SETTINGS)
	$(call eco_parasitics,$(TOP_FLOW),$(TOP_RESULTS)/5_route.odb,5_5_eco_parasitics)
	$(call eco_check,$(TOP_FLOW),$(TOP_RESULTS)/5_route.odb,$(TOP_SDC),$(TOP_WORK)/logs/asap7/gcv_top/base)
	touch $@

$(TOP_WORK)/final.done: $(TOP_WORK)/eco.done

.PHONY: eco-gcv_top
eco-gcv_top: $(TOP_WORK)/eco.done
