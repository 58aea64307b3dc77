# -----------------------------------------------------------------------------
# figures.mk  Utilization, channel and SLVT figures of both levels
# -----------------------------------------------------------------------------

FIGURES_WORK      ?= build/flow/figures
FIGURES_BANK       = build/flow/gcv_bank/results/asap7/gcv_bank/base
FIGURES_TOP        = build/flow/gcv_top/results/asap7/gcv_top/base
FIGURES_SCRIPT     = scripts/layout_figures.tcl

# $(call figures_run,FOLDER,LEVEL,STAGE,DATABASE[,SETTINGS]) writes
# LEVEL_STAGE.log and LEVEL_STAGE.txt, the counts that a later run reads
define figures_run
	FIGURES_LEVEL=$(2) FIGURES_STAGE=$(3) FIGURES_DB=$(4) FIGURES_OUT=$(1)/$(2)_$(3).txt \
	FIGURES_PARTITION=$(1)/gcv_bank_final.txt $(5) \
	  $(LAYOUT_SCRIPT) $(FIGURES_SCRIPT) > $(1)/$(2)_$(3).log 2>&1; result=$$?; \
	grep -E '^(PASS|FAIL|      )' $(1)/$(2)_$(3).log; \
	test $$result -eq 0 && grep -q '^$(2) $(3) figures: passed$$' $(1)/$(2)_$(3).log
endef

# The partition's final counts come first, since the top's run reads them
# for the share of the whole chip
.PHONY: layout-figures layout-figures-case
layout-figures:
	@mkdir -p $(FIGURES_WORK)
	@rm -f $(FIGURES_WORK)/*.txt
	@status=0; \
	{ $(call figures_run,$(FIGURES_WORK),gcv_bank,floorplan,$(FIGURES_BANK)/2_floorplan.odb); } || status=1; \
	{ $(call figures_run,$(FIGURES_WORK),gcv_bank,final,$(FIGURES_BANK)/6_final.odb); } || status=1; \
	{ $(call figures_run,$(FIGURES_WORK),gcv_top,floorplan,$(FIGURES_TOP)/2_floorplan.odb); } || status=1; \
	{ $(call figures_run,$(FIGURES_WORK),gcv_top,final,$(FIGURES_TOP)/6_final.odb); } || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------

# Each check runs once with its limit tightened, and the top once on a
# database that is not there. Every run must fail, on the check it targets.
FIGURES_CASE       = $(FIGURES_WORK)/case

# $(call figures_case,LEVEL,STAGE,DATABASE,SETTINGS,EXPECTED_LINE)
define figures_case
	if { $(call figures_run,$(FIGURES_CASE),$(1),$(2),$(3),$(4)); }; then status=1; fi; \
	grep -q '$(5)' $(FIGURES_CASE)/$(1)_$(2).log || { echo "case $(1) $(2): no line '$(5)'"; status=1; }
endef

# The partition's counts are taken first with the stock limits
layout-figures-case:
	@mkdir -p $(FIGURES_CASE)
	@rm -f $(FIGURES_CASE)/*.txt
	@$(call figures_run,$(FIGURES_CASE),gcv_bank,final,$(FIGURES_BANK)/6_final.odb) > /dev/null
	@status=0; \
	$(call figures_case,gcv_bank,floorplan,$(FIGURES_BANK)/2_floorplan.odb, \
	  FIGURES_UTILIZATION_TARGET=30 FIGURES_UTILIZATION_TOLERANCE=0,^FAIL  gcv_bank utilization at floorplan); \
	$(call figures_case,gcv_top,final,$(FIGURES_TOP)/6_final.odb, \
	  FIGURES_CHANNEL_LIMIT=1,^FAIL  channel u_bank0/u_bank1 ); \
	$(call figures_case,gcv_top,final,$(FIGURES_TOP)/6_final.odb, \
	  FIGURES_SLVT_LIMIT=5,^FAIL  chip SLVT share); \
	$(call figures_case,gcv_bank,final,$(FIGURES_BANK)/6_final.odb, \
	  FIGURES_SLVT_LIMIT=5,^FAIL  gcv_bank SLVT share); \
	$(call figures_case,gcv_top,final,$(FIGURES_CASE)/missing.odb,,^FAIL  gcv_top: database); \
	test $$status -eq 0 && echo "layout-figures-case: every tightened limit and the missing database failed"
