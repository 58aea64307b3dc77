# -----------------------------------------------------------------------------
# kit.mk  Kit-update ECO of both levels
# -----------------------------------------------------------------------------

# The Makefile includes this file after the layout targets of both levels
# and after flow/common/eco.mk, whose parasitics and check steps it uses.
# The ECO starts from each level's signed-off 6_final.odb and works in the
# flow variant "kit", so results/asap7/LEVEL/base stays as it was signed off.

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------

KIT_DIR          = build/kit
KIT_RC           = RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules SET_RC_TCL=$(CURDIR)/$(KIT_DIR)/setRC.tcl

$(KIT_DIR)/inputs.stamp: FORCE
	$(call content_stamp,eco/kit_update.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl,$(PLATFORM_DIR))

$(KIT_DIR)/kit.done: $(KIT_DIR)/inputs.stamp
	tclsh eco/kit_update.tcl $(PLATFORM_DIR) $(KIT_DIR)
	touch $@

.PHONY: kit
kit: $(KIT_DIR)/kit.done

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Margins in ps, as in the repair stage after routing
KIT_SETUP_MARGIN = 10
KIT_HOLD_MARGIN  = 10
KIT_SETTINGS     = ECO_HOLD_MARGIN=$(KIT_HOLD_MARGIN) ECO_SETUP_MARGIN=$(KIT_SETUP_MARGIN) \
                   ECO_DELAY_CELL=$(ECO_DELAY_CELL)

# A round is run again when these scripts or the settings change. This file
# is left out, so that a new target here does not redo a finished round.
KIT_SCRIPTS      = eco/kit_eco.tcl flow/common/eco_parasitics.tcl flow/common/eco_check.tcl

# The kit's banned cells join the frozen design's cell bar. The list is read
# when the recipe runs, after the kit step has written it.
KIT_DONT_USE     = DONT_USE_CELLS="$(DONT_USE) $$(cat $(KIT_DIR)/dont_use.txt)" \
                   KIT_BANNED="$$(cat $(KIT_DIR)/dont_use.txt)"

# $(call kit_round,FLOW,IN,SPEF,SDC,OUT,LOG[,WIDE_SPEF]): one ECO round
define kit_round
	$(1) run RUN_SCRIPT=$(CURDIR)/eco/kit_eco.tcl RUN_LOG_NAME_STEM=$(6) ECO_STEM=$(6) \
	  ECO_DB=$(CURDIR)/$(2) ECO_SPEF=$(CURDIR)/$(3) ECO_SDC=$(CURDIR)/$(4) ECO_OUT=$(CURDIR)/$(5) \
	  $(if $(7),ECO_WIDE_SPEF=$(CURDIR)/$(7)) $(KIT_SETTINGS)
endef

# $(call kit_keep_check,LOGS,SUFFIX[,KIND]): keeps the last check's logs
# under a name of their own; KIND wide_ names those on the router's
# extraction
define kit_keep_check
	for corner in slow fast; do \
	  mv $(1)/5_5_eco_check_$(3)$$corner.log $(1)/5_5_eco_check_$(3)$${corner}_$(2).log; done
endef

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

BANK_KIT         = $(BANK_WORK)/results/asap7/gcv_bank/kit
BANK_KIT_LOGS    = $(BANK_WORK)/logs/asap7/gcv_bank/kit
BANK_KIT_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(CURDIR)/flow/gcv_bank/config.mk \
                     WORK_HOME=$(CURDIR)/$(BANK_WORK) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=kit \
                     NUM_CORES=$(THREADS) $(KIT_DONT_USE) $(KIT_RC) ECO_REPAIR_TCL=$(LAYOUT_REPAIR_TCL) \
                     $(LAYOUT_FLOW_ARGS)
BANK_KIT_INPUTS  = $(KIT_SCRIPTS) constraints/gcv_bank_func.sdc $(LAYOUT_REPAIR_TCL)

$(BANK_WORK)/kit_eco.stamp: FORCE
	$(call content_stamp,$(BANK_KIT_INPUTS),$(DONT_USE) $(THREADS) $(KIT_SETTINGS))

# The signed-off layout timed on the updated kit, then one round, and a
# second where the first leaves a negative slack. The round also times each
# corner on the router's own extraction, by which flat timing reads the
# partition: on it a tag path of the partition was 23 ps worse than on
# sign-off's extraction after the update.
$(BANK_WORK)/kit_eco.done: $(BANK_WORK)/final.done $(KIT_DIR)/kit.done $(BANK_WORK)/kit_eco.stamp
	rm -rf $(BANK_KIT) $(BANK_KIT_LOGS) $(BANK_WORK)/reports/asap7/gcv_bank/kit
	mkdir -p $(BANK_KIT) $(BANK_KIT_LOGS)
	cp $(BANK_RESULTS)/6_final.odb $(BANK_KIT)/5_route_start.odb
	cp $(BANK_RESULTS)/5_route.sdc $(BANK_KIT)/5_route.sdc
	$(call eco_parasitics,$(BANK_KIT_FLOW),$(BANK_KIT)/5_route_start.odb,5_4_kit_parasitics)
	$(BANK_KIT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_4_kit_parasitics_wide \
	  ECO_DEF=$(CURDIR)/$(BANK_KIT)/5_route_start.def ECO_SPEF=$(CURDIR)/$(BANK_KIT)/5_route_start_wide.spef
	$(call eco_check,$(BANK_KIT_FLOW),$(BANK_KIT)/5_route_start.odb,constraints/gcv_bank_func.sdc,$(BANK_KIT_LOGS))
	$(call kit_keep_check,$(BANK_KIT_LOGS),start)
	$(call kit_round,$(BANK_KIT_FLOW),$(BANK_KIT)/5_route_start.odb,$(BANK_KIT)/5_route_start.spef,constraints/gcv_bank_func.sdc,$(BANK_KIT)/5_route.odb,5_4_kit_eco,$(BANK_KIT)/5_route_start_wide.spef)
	$(call eco_parasitics,$(BANK_KIT_FLOW),$(BANK_KIT)/5_route.odb,5_5_kit_parasitics)
	$(call eco_check,$(BANK_KIT_FLOW),$(BANK_KIT)/5_route.odb,constraints/gcv_bank_func.sdc,$(BANK_KIT_LOGS))
	if $(call eco_missed,$(BANK_KIT_LOGS)); then \
	  $(MAKE) --no-print-directory kit-eco-second-gcv_bank; fi
	! $(call eco_missed,$(BANK_KIT_LOGS))
	$(BANK_KIT_FLOW) do-finish do-gds
	touch $@

.PHONY: kit-eco-gcv_bank
kit-eco-gcv_bank: $(BANK_WORK)/kit_eco.done

# A second round, on the parasitics of the first round's routing
.PHONY: kit-eco-second-gcv_bank
kit-eco-second-gcv_bank:
	$(call kit_keep_check,$(BANK_KIT_LOGS),first)
	$(call kit_round,$(BANK_KIT_FLOW),$(BANK_KIT)/5_route.odb,$(BANK_KIT)/5_route.spef,constraints/gcv_bank_func.sdc,$(BANK_KIT)/5_route.odb,5_4_kit_eco_second)
	$(call eco_parasitics,$(BANK_KIT_FLOW),$(BANK_KIT)/5_route.odb,5_5_kit_parasitics_second)
	$(call eco_check,$(BANK_KIT_FLOW),$(BANK_KIT)/5_route.odb,constraints/gcv_bank_func.sdc,$(BANK_KIT_LOGS))

# Timing views of the updated partition, one corner a session
BANK_KIT_VIEW    = VIEW_DB=$(BANK_KIT)/6_final.odb VIEW_SPEF=$(BANK_KIT)/6_final.spef \
                   VIEW_SDC=$(BANK_VIEW_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

$(BANK_KIT)/gcv_bank_slow.lib: $(BANK_WORK)/kit_eco.done $(BANK_VIEW_SDC) $(call file_stamp,flow/common/abstract.tcl)
	$(BANK_KIT_VIEW) VIEW_LIBS="$(SLOW_CELLS) $(LIB_DIR)/fakeram_256x128.lib" VIEW_LIB=$@ \
	  VIEW_LEF=$(BANK_KIT)/gcv_bank.lef $(LAYOUT_SCRIPT) flow/common/abstract.tcl

$(BANK_KIT)/gcv_bank_fast.lib: $(BANK_WORK)/kit_eco.done $(BANK_VIEW_SDC) $(call file_stamp,flow/common/abstract.tcl)
	$(BANK_KIT_VIEW) VIEW_LIBS="$(FAST_CELLS) $(LIB_DIR)/fakeram_256x128.lib" VIEW_LIB=$@ \
	  $(LAYOUT_SCRIPT) flow/common/abstract.tcl

$(BANK_KIT)/gcv_bank_typical.lib: $(BANK_WORK)/kit_eco.done $(BANK_VIEW_SDC) $(call file_stamp,flow/common/abstract.tcl)
	$(BANK_KIT_VIEW) VIEW_LIBS="$(TYPICAL_CELLS) $(LIB_DIR)/fakeram_256x128.lib" VIEW_LIB=$@ \
	  $(LAYOUT_SCRIPT) flow/common/abstract.tcl

$(BANK_KIT)/gcv_bank.lef: $(BANK_KIT)/gcv_bank_slow.lib
	test -s $@

.PHONY: kit-abstract-gcv_bank
kit-abstract-gcv_bank: $(BANK_KIT)/gcv_bank_slow.lib $(BANK_KIT)/gcv_bank_fast.lib $(BANK_KIT)/gcv_bank_typical.lib

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

# The top is timed against the updated partition's views and merges its GDS
TOP_KIT          = $(TOP_WORK)/results/asap7/gcv_top/kit
TOP_KIT_LOGS     = $(TOP_WORK)/logs/asap7/gcv_top/kit
TOP_KIT_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(CURDIR)/flow/gcv_top/config.mk \
                     WORK_HOME=$(CURDIR)/$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=kit \
                     NUM_CORES=$(THREADS) $(KIT_DONT_USE) $(KIT_RC) \
                     BANK_VIEW_DIR=$(CURDIR)/$(BANK_KIT) ECO_REPAIR_TCL=$(LAYOUT_REPAIR_TCL) \
                     $(LAYOUT_FLOW_ARGS)
TOP_KIT_INPUTS   = $(KIT_SCRIPTS) $(TOP_SDC) $(LAYOUT_REPAIR_TCL)
TOP_KIT_BANK     = $(addprefix $(BANK_KIT)/,gcv_bank.lef gcv_bank_slow.lib gcv_bank_fast.lib)

$(TOP_WORK)/kit_eco.stamp: FORCE
	$(call content_stamp,$(TOP_KIT_INPUTS),$(DONT_USE) $(THREADS) $(KIT_SETTINGS))

# As in the repair stage, each corner is also timed on the router's own
# extraction, which gives the trunk and H-tree wires their width.
$(TOP_WORK)/kit_eco.done: $(TOP_WORK)/final.done $(TOP_KIT_BANK) $(KIT_DIR)/kit.done $(TOP_WORK)/kit_eco.stamp
	rm -rf $(TOP_KIT) $(TOP_KIT_LOGS) $(TOP_WORK)/reports/asap7/gcv_top/kit
	mkdir -p $(TOP_KIT) $(TOP_KIT_LOGS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_KIT)/5_route_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_KIT)/5_route.sdc
	$(call eco_parasitics,$(TOP_KIT_FLOW),$(TOP_KIT)/5_route_start.odb,5_4_kit_parasitics)
	$(TOP_KIT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_4_kit_parasitics_wide \
	  ECO_DEF=$(CURDIR)/$(TOP_KIT)/5_route_start.def ECO_SPEF=$(CURDIR)/$(TOP_KIT)/5_route_start_wide.spef
	$(call eco_check,$(TOP_KIT_FLOW),$(TOP_KIT)/5_route_start.odb,$(TOP_SDC),$(TOP_KIT_LOGS))
	$(call kit_keep_check,$(TOP_KIT_LOGS),start)
	$(call kit_round,$(TOP_KIT_FLOW),$(TOP_KIT)/5_route_start.odb,$(TOP_KIT)/5_route_start.spef,$(TOP_SDC),$(TOP_KIT)/5_route.odb,5_4_kit_eco,$(TOP_KIT)/5_route_start_wide.spef)
	$(call eco_parasitics,$(TOP_KIT_FLOW),$(TOP_KIT)/5_route.odb,5_5_kit_parasitics)
	$(TOP_KIT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_5_kit_parasitics_wide \
	  ECO_DEF=$(CURDIR)/$(TOP_KIT)/5_route.def ECO_SPEF=$(CURDIR)/$(TOP_KIT)/5_route_wide.spef
	$(call eco_check,$(TOP_KIT_FLOW),$(TOP_KIT)/5_route.odb,$(TOP_SDC),$(TOP_KIT_LOGS))
	$(MAKE) --no-print-directory kit-eco-second-gcv_top
	! $(call kit_top_missed,$(TOP_KIT_LOGS))
	$(TOP_KIT_FLOW) BANK_GDS=$(CURDIR)/$(BANK_KIT)/6_final.gds do-finish do-gds
	touch $@

.PHONY: kit-eco-gcv_top
kit-eco-gcv_top: $(TOP_WORK)/kit_eco.done

# A second round, on both extractions of the first round's routing. The
# check after a round reads sign-off's extraction only, and the routed
# first round of the revised top passed it with +3.3 ps while flat timing,
# on the router's extraction, missed setup by 9.2 ps on two broadcast paths
# to u_tap0. The top therefore always takes the second round, and its
# routing is then checked on both extractions. On the top of the mended
# RTL, the second round passed sign-off's extraction with +5.6 ps while
# flat timing on the router's extraction missed by 6.0 ps on a broadcast
# path from u_front to u_repeater, so a third round follows where either
# check misses, on both extractions of the second round's routing.
.PHONY: kit-eco-second-gcv_top kit-eco-third-gcv_top
kit-eco-second-gcv_top:
	$(call kit_keep_check,$(TOP_KIT_LOGS),first)
	$(call kit_round,$(TOP_KIT_FLOW),$(TOP_KIT)/5_route.odb,$(TOP_KIT)/5_route.spef,$(TOP_SDC),$(TOP_KIT)/5_route.odb,5_4_kit_eco_second,$(TOP_KIT)/5_route_wide.spef)
	$(call kit_top_checks,$(TOP_KIT)/5_route.odb,second)
	if $(call kit_top_missed,$(TOP_KIT_LOGS)); then \
	  $(MAKE) --no-print-directory kit-eco-third-gcv_top; fi

kit-eco-third-gcv_top:
	$(call kit_keep_check,$(TOP_KIT_LOGS),second)
	$(call kit_keep_check,$(TOP_KIT_LOGS),second,wide_)
	$(call kit_round,$(TOP_KIT_FLOW),$(TOP_KIT)/5_route.odb,$(TOP_KIT)/5_route.spef,$(TOP_SDC),$(TOP_KIT)/5_route.odb,5_4_kit_eco_third,$(TOP_KIT)/5_route_wide.spef)
	$(call kit_top_checks,$(TOP_KIT)/5_route.odb,third)

# $(call kit_top_checks,DB,ROUND): both extractions of a round's routing,
# and the slack at both corners on each. The router's extraction is timed
# in the router, since sign-off's timer gives no width to the wide wires.
define kit_top_checks
	$(call eco_parasitics,$(TOP_KIT_FLOW),$(1),5_5_kit_parasitics_$(2))
	$(TOP_KIT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_5_kit_parasitics_wide_$(2) \
	  ECO_DEF=$(CURDIR)/$(basename $(1)).def ECO_SPEF=$(CURDIR)/$(basename $(1))_wide.spef
	for corner in slow fast; do \
	  $(TOP_KIT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_check.tcl RUN_LOG_NAME_STEM=5_5_eco_check_wide_$$corner \
	    ECO_CORNER=$$corner ECO_DEF=$(CURDIR)/$(basename $(1)).def ECO_SPEF=$(CURDIR)/$(basename $(1))_wide.spef \
	    ECO_SDC=$(CURDIR)/$(TOP_SDC) $(KIT_SETTINGS) > /dev/null || exit 1; \
	  grep -q '^Slack of' $(TOP_KIT_LOGS)/5_5_eco_check_wide_$$corner.log || exit 1; \
	done
	grep -h -A21 -e '^Slack of' -e '^ECO CHECK' $(TOP_KIT_LOGS)/5_5_eco_check_wide_slow.log \
	  $(TOP_KIT_LOGS)/5_5_eco_check_wide_fast.log
	$(call eco_check,$(TOP_KIT_FLOW),$(1),$(TOP_SDC),$(TOP_KIT_LOGS))
endef

# $(call kit_top_missed,LOGS): true when the last checks of the top found a
# negative slack on either extraction
kit_top_missed = grep -q '^ECO CHECK FAILED' $(1)/5_5_eco_check_slow.log $(1)/5_5_eco_check_fast.log \
                   $(1)/5_5_eco_check_wide_slow.log $(1)/5_5_eco_check_wide_fast.log

# Timing views of the updated top, one corner a session, each with the
# updated partition's view of the same corner
TOP_KIT_VIEW     = VIEW_DB=$(TOP_KIT)/6_final.odb VIEW_SPEF=$(TOP_KIT)/6_final.spef \
                   VIEW_SDC=$(TOP_VIEW_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
TOP_KIT_LIBS     = $(LIB_DIR)/fakeregfile_128x64.lib $(BANK_KIT)/gcv_bank_$(1).lib

$(TOP_KIT)/gcv_top_slow.lib: $(TOP_WORK)/kit_eco.done $(BANK_KIT)/gcv_bank_slow.lib $(TOP_VIEW_SDC) $(call file_stamp,flow/common/abstract.tcl)
	$(TOP_KIT_VIEW) VIEW_LIBS="$(SLOW_CELLS) $(call TOP_KIT_LIBS,slow)" VIEW_LIB=$@ \
	  VIEW_LEF=$(TOP_KIT)/gcv_top.lef $(LAYOUT_SCRIPT) flow/common/abstract.tcl

$(TOP_KIT)/gcv_top_fast.lib: $(TOP_WORK)/kit_eco.done $(BANK_KIT)/gcv_bank_fast.lib $(TOP_VIEW_SDC) $(call file_stamp,flow/common/abstract.tcl)
	$(TOP_KIT_VIEW) VIEW_LIBS="$(FAST_CELLS) $(call TOP_KIT_LIBS,fast)" VIEW_LIB=$@ \
	  $(LAYOUT_SCRIPT) flow/common/abstract.tcl

$(TOP_KIT)/gcv_top_typical.lib: $(TOP_WORK)/kit_eco.done $(BANK_KIT)/gcv_bank_typical.lib $(TOP_VIEW_SDC) $(call file_stamp,flow/common/abstract.tcl)
	$(TOP_KIT_VIEW) VIEW_LIBS="$(TYPICAL_CELLS) $(call TOP_KIT_LIBS,typical)" VIEW_LIB=$@ \
	  $(LAYOUT_SCRIPT) flow/common/abstract.tcl

$(TOP_KIT)/gcv_top.lef: $(TOP_KIT)/gcv_top_slow.lib
	test -s $@

.PHONY: kit-abstract-gcv_top
kit-abstract-gcv_top: $(TOP_KIT)/gcv_top_slow.lib $(TOP_KIT)/gcv_top_fast.lib $(TOP_KIT)/gcv_top_typical.lib

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

.PHONY: handoff-kit
handoff-kit: kit-abstract-gcv_bank kit-abstract-gcv_top
	$(call handoff_level,gcv_bank,$(BANK_KIT),$(HANDOFF)/kit/gcv_bank,$(SLOW_CELLS) $(LIB_DIR)/fakeram_256x128.lib)
	$(call handoff_level,gcv_top,$(TOP_KIT),$(HANDOFF)/kit/gcv_top,$(SLOW_CELLS) $(call TOP_KIT_LIBS,slow))

# -----------------------------------------------------------------------------
# Checks of the update
# -----------------------------------------------------------------------------

# No banned instance at either level, and outline, macro placement and pin
# shapes as in the signed-off layout
KIT_CHECK        = build/kit/check

# $(call kit_check_run,LEVEL,DB,OUT[,REFERENCE[,BANNED]])
define kit_check_run
	CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_OUT=$(3) CHECK_BANNED=$(if $(5),$(5),$(KIT_DIR)/banned_cells.txt) \
	  $(if $(4),CHECK_REFERENCE=$(4)) $(LAYOUT_SCRIPT) eco/kit_check.tcl
endef

.PHONY: kit-check kit-check-case
kit-check: $(KIT_DIR)/kit.done
	@mkdir -p $(KIT_CHECK)
	@status=0; \
	$(call kit_check_run,gcv_bank,$(BANK_RESULTS)/6_final.odb,$(KIT_CHECK)/gcv_bank_start.txt) > $(KIT_CHECK)/gcv_bank_start.log 2>&1 || status=1; \
	$(call kit_check_run,gcv_bank,$(BANK_KIT)/6_final.odb,$(KIT_CHECK)/gcv_bank_kit.txt,$(KIT_CHECK)/gcv_bank_start.txt) > $(KIT_CHECK)/gcv_bank_kit.log 2>&1 || status=1; \
	$(call kit_check_run,gcv_top,$(TOP_RESULTS)/6_final.odb,$(KIT_CHECK)/gcv_top_start.txt) > $(KIT_CHECK)/gcv_top_start.log 2>&1 || status=1; \
	$(call kit_check_run,gcv_top,$(TOP_KIT)/6_final.odb,$(KIT_CHECK)/gcv_top_kit.txt,$(KIT_CHECK)/gcv_top_start.txt) > $(KIT_CHECK)/gcv_top_kit.log 2>&1 || status=1; \
	grep -h -E '^(PASS|FAIL|gcv_)' $(KIT_CHECK)/gcv_bank_start.log $(KIT_CHECK)/gcv_bank_kit.log \
	  $(KIT_CHECK)/gcv_top_start.log $(KIT_CHECK)/gcv_top_kit.log | grep -v 'written to'; \
	exit $$status

# The check must fail on a list that bans a cell in use and on a moved
# macro, and name both
kit-check-case: $(KIT_DIR)/kit.done
	@mkdir -p $(KIT_CHECK)/case
	@$(call kit_check_run,gcv_bank,$(BANK_RESULTS)/6_final.odb,$(KIT_CHECK)/case/start.txt) > $(KIT_CHECK)/case/start.log 2>&1
	@sed -e 's/^\(macro u_sram_1.u_macro fakeram_256x128\) 39800 /\1 39900 /' $(KIT_CHECK)/case/start.txt \
	  > $(KIT_CHECK)/case/moved_macro.txt
	@{ cat $(KIT_DIR)/banned_cells.txt; cat tests/cases/kit_banned_in_use.txt; } > $(KIT_CHECK)/case/banned.txt
	@$(call kit_check_run,gcv_bank,$(BANK_RESULTS)/6_final.odb,$(KIT_CHECK)/case/inventory.txt,$(KIT_CHECK)/case/moved_macro.txt,$(KIT_CHECK)/case/banned.txt) \
	  > $(KIT_CHECK)/case/check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|gcv_)' $(KIT_CHECK)/case/check.log | grep -v 'written to'; \
	test $$status -eq 1 && grep -q 'FAIL  gcv_bank: [0-9]* instances of banned cell BUFx2_ASAP7_75t_R' $(KIT_CHECK)/case/check.log \
	  && grep -q 'FAIL  gcv_bank: changed or missing: macro u_sram_1.u_macro' $(KIT_CHECK)/case/check.log

# -----------------------------------------------------------------------------
# Project checks on the updated layouts
# -----------------------------------------------------------------------------

# Flat timing, the scan shift run and the final layout figures, as on the
# signed-off layouts, each with its own output folder. Flat timing has an
# open list of its own.
.PHONY: flat-timing-kit scan-shift-kit layout-figures-kit
flat-timing-kit:
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=build/flow/flat_kit \
	  FLAT_TOP_DIR=$(TOP_KIT) FLAT_BANK_DIR=$(BANK_KIT) FLAT_OPEN=scripts/flat_timing_kit.open

scan-shift-kit:
	$(MAKE) --no-print-directory scan-shift SCAN_WORK=build/flow/scan_kit \
	  SCAN_BANK_NET=$(BANK_KIT)/6_final.v SCAN_TOP_NET=$(TOP_KIT)/6_final.v

layout-figures-kit:
	@mkdir -p build/flow/figures_kit
	@rm -f build/flow/figures_kit/*.txt
	@status=0; \
	{ $(call figures_run,build/flow/figures_kit,gcv_bank,final,$(BANK_KIT)/6_final.odb); } || status=1; \
	{ $(call figures_run,build/flow/figures_kit,gcv_top,final,$(TOP_KIT)/6_final.odb); } || status=1; \
	exit $$status
