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
# corners, in two sessions side by side. The sessions' logs say whether the
# layout passed, which eco_missed reads.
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
	rm -f $(basename $(2)).def
	grep -h -A21 -e '^Slack of' -e '^ECO CHECK' $(4)/5_5_eco_check_slow.log $(4)/5_5_eco_check_fast.log
	grep -q '^Slack of' $(4)/5_5_eco_check_slow.log
	grep -q '^Slack of' $(4)/5_5_eco_check_fast.log
endef

# $(call eco_missed,LOGS): true when the last check found a negative slack
eco_missed = grep -q '^ECO CHECK FAILED' $(1)/5_5_eco_check_slow.log $(1)/5_5_eco_check_fast.log

# $(call eco_round,FLOW,IN,SPEF,SDC,OUT,LOG): one round of repair, with
# the routed layout IN and its parasitics SPEF, written as OUT
define eco_round
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=$(6) \
	  ECO_DB=$(CURDIR)/$(2) ECO_SPEF=$(CURDIR)/$(3) ECO_SDC=$(CURDIR)/$(4) ECO_OUT=$(CURDIR)/$(5) \
	  $(ECO_SETTINGS)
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
	$(call eco_round,$(BANK_FLOW),$(BANK_PRE_ECO),$(basename $(BANK_PRE_ECO)).spef,constraints/gcv_bank_func.sdc,$(BANK_RESULTS)/5_route.odb,5_4_eco)
	$(call eco_parasitics,$(BANK_FLOW),$(BANK_RESULTS)/5_route.odb,5_5_eco_parasitics)
	$(call eco_check,$(BANK_FLOW),$(BANK_RESULTS)/5_route.odb,constraints/gcv_bank_func.sdc,$(BANK_WORK)/logs/asap7/gcv_bank/base)
	if $(call eco_missed,$(BANK_WORK)/logs/asap7/gcv_bank/base); then \
	  $(MAKE) --no-print-directory eco-second-gcv_bank; fi
	! $(call eco_missed,$(BANK_WORK)/logs/asap7/gcv_bank/base)
	touch $@

$(BANK_WORK)/final.done: $(BANK_WORK)/eco.done

.PHONY: eco-gcv_bank
eco-gcv_bank: $(BANK_WORK)/eco.done

# A second round of repair, on the parasitics of the first round's routing.
# The eco stage runs it when the first round leaves a negative slack.
.PHONY: eco-second-gcv_bank
eco-second-gcv_bank:
	for log in 5_5_eco_check_slow 5_5_eco_check_fast; do \
	  mv $(BANK_WORK)/logs/asap7/gcv_bank/base/$$log.log $(BANK_WORK)/logs/asap7/gcv_bank/base/$${log}_first.log; done
	$(call eco_round,$(BANK_FLOW),$(BANK_RESULTS)/5_route.odb,$(BANK_RESULTS)/5_route.spef,constraints/gcv_bank_func.sdc,$(BANK_RESULTS)/5_route.odb,5_4_eco_second)
	$(call eco_parasitics,$(BANK_FLOW),$(BANK_RESULTS)/5_route.odb,5_5_eco_parasitics_second)
	$(call eco_check,$(BANK_FLOW),$(BANK_RESULTS)/5_route.odb,constraints/gcv_bank_func.sdc,$(BANK_WORK)/logs/asap7/gcv_bank/base)

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

TOP_ECO_INPUTS    = $(ECO_SCRIPTS) $(TOP_SDC)
TOP_PRE_ECO       = $(TOP_RESULTS)/5_route_pre_eco.odb

$(TOP_PRE_ECO): $(TOP_WORK)/route.done
	cp $(TOP_RESULTS)/5_route.odb $@

# The top's repair also times each corner on the router's own extraction,
# which gives the 0.16 um trunk and H-tree wires their width, where
# sign-off's extraction prices them at the default width. Repaired by the
# latter alone, the top missed setup into the partitions by 36 ps in flat
# timing.
$(TOP_WORK)/eco.done: $(TOP_PRE_ECO) $(TOP_WORK)/eco.stamp
	$(call eco_parasitics,$(TOP_FLOW),$(TOP_PRE_ECO),5_4_eco_parasitics)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_4_eco_parasitics_wide \
	  ECO_DEF=$(CURDIR)/$(basename $(TOP_PRE_ECO)).def ECO_SPEF=$(CURDIR)/$(basename $(TOP_PRE_ECO))_wide.spef
	rm -f $(basename $(TOP_PRE_ECO)).def
	$(call eco_round,$(TOP_FLOW),$(TOP_PRE_ECO),$(basename $(TOP_PRE_ECO)).spef,$(TOP_SDC),$(TOP_RESULTS)/5_route.odb,5_4_eco) \
	  ECO_WIDE_SPEF=$(CURDIR)/$(basename $(TOP_PRE_ECO))_wide.spef
	$(call eco_parasitics,$(TOP_FLOW),$(TOP_RESULTS)/5_route.odb,5_5_eco_parasitics)
	$(call eco_check,$(TOP_FLOW),$(TOP_RESULTS)/5_route.odb,$(TOP_SDC),$(TOP_WORK)/logs/asap7/gcv_top/base)
	if $(call eco_missed,$(TOP_WORK)/logs/asap7/gcv_top/base); then \
	  $(MAKE) --no-print-directory eco-second-gcv_top; fi
	! $(call eco_missed,$(TOP_WORK)/logs/asap7/gcv_top/base)
	touch $@

$(TOP_WORK)/final.done: $(TOP_WORK)/eco.done

.PHONY: eco-gcv_top
eco-gcv_top: $(TOP_WORK)/eco.done

# A second round of repair, on the parasitics of the first round's routing.
# The eco stage runs it when the first round leaves a negative slack.
.PHONY: eco-second-gcv_top
eco-second-gcv_top:
	for log in 5_5_eco_check_slow 5_5_eco_check_fast; do \
	  mv $(TOP_WORK)/logs/asap7/gcv_top/base/$$log.log $(TOP_WORK)/logs/asap7/gcv_top/base/$${log}_first.log; done
	$(call eco_round,$(TOP_FLOW),$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/5_route.spef,$(TOP_SDC),$(TOP_RESULTS)/5_route.odb,5_4_eco_second)
	$(call eco_parasitics,$(TOP_FLOW),$(TOP_RESULTS)/5_route.odb,5_5_eco_parasitics_second)
	$(call eco_check,$(TOP_FLOW),$(TOP_RESULTS)/5_route.odb,$(TOP_SDC),$(TOP_WORK)/logs/asap7/gcv_top/base)
