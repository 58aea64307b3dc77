# -----------------------------------------------------------------------------
# equiv_mutant.mk  Equivalence of the partition with a sign-off mutant
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

EQUIV_MUTANT_DIR      = build/equiv_mutant
EQUIV_MUTANT_THREADS ?= 2
EQUIV_MUTANT_BUDGET  ?= 1800
EQUIV_MUTANT_MEMORY  ?= 8

# Registers that no reset sets power up alike in both designs by default.
# The search for a relation takes its own share of the budget unless
# EQUIV_MUTANT_SEARCH gives it in seconds.
EQUIV_MUTANT_UNSET   ?= coupled
EQUIV_MUTANT_SEARCH  ?=

# The mutant changes one register of the tag unit, and only fill beats read
# it. The partition is therefore proved inside the fetch and fill rules of
# its map port, and EQUIV_MUTANT_TOP=gcv_bank drops them.
EQUIV_MUTANT_TOP     ?= gcv_bank_map_rules
EQUIV_MUTANT_RULES    = tests/cases/gcv_bank_map_rules.sv
EQUIV_MUTANT_UNIT     = rtl/gcv_tags.sv

# Clock gate cell and SRAM macro, the only cells of the RTL
EQUIV_MUTANT_LIBS     = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                        $(LIB_DIR)/fakeram_256x128.lib

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# $(call equiv_mutant_reference,FOLDER,NAME,SOURCES)
define equiv_mutant_reference
	$(SYNTHESIS_EXE) ref --top $(EQUIV_MUTANT_TOP) --threads $(EQUIV_MUTANT_THREADS) \
	  $(addprefix --lib ,$(EQUIV_MUTANT_LIBS)) --findings $(1)/ref/$(2)_findings.txt \
	  -o $(1)/ref/$(2).v $(3) > $(1)/ref/$(2).log 2>&1 \
	  || { tail -20 $(1)/ref/$(2).log; exit 1; }
endef

# $(call equiv_mutant_run,FOLDER,CASE,EXIT)
# The checker takes no word cells on the candidate side, so both sides are
# lowered alike. It refuses inputs in its own folder, so they lie in in/.
define equiv_mutant_run
	rm -rf $(1)
	mkdir -p $(1)/mutant $(1)/ref $(1)/in

	cp $(EQUIV_MUTANT_UNIT) $(1)/mutant/
	sed -i -f $(2) $(1)/mutant/$(notdir $(EQUIV_MUTANT_UNIT))
	! cmp -s $(EQUIV_MUTANT_UNIT) $(1)/mutant/$(notdir $(EQUIV_MUTANT_UNIT))

	$(call equiv_mutant_reference,$(1),golden,$(BANK_SOURCES) $(EQUIV_MUTANT_RULES))
	$(call equiv_mutant_reference,$(1),mutant, \
	  $(subst $(EQUIV_MUTANT_UNIT),$(1)/mutant/$(notdir $(EQUIV_MUTANT_UNIT)),$(BANK_SOURCES)) \
	  $(EQUIV_MUTANT_RULES))

	tools/lower_reference.sh $(1)/ref/golden.v $(EQUIV_MUTANT_TOP) $(1)/in/golden.v 0 $(EQUIV_MUTANT_LIBS)
	tools/lower_reference.sh $(1)/ref/mutant.v $(EQUIV_MUTANT_TOP) $(1)/in/mutant.v 1 $(EQUIV_MUTANT_LIBS)
	cp $(1)/ref/golden.v.boxes $(1)/in/golden.v.boxes

	sed -e 's|@TOP@|$(EQUIV_MUTANT_TOP)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_MUTANT_LIBS),'$(lib)',)|" -e "s|',]|']|" \
	    -e 's|@THREADS@|$(EQUIV_MUTANT_THREADS)|' -e 's|@BUDGET@|$(EQUIV_MUTANT_BUDGET)|' \
	    -e 's|@MEMORY@|$(EQUIV_MUTANT_MEMORY)|' -e 's|@UNSET@|$(EQUIV_MUTANT_UNSET)|' \
	    tools/equiv_mutant_job.yaml > $(1)/job.yaml

	cd "$$(readlink -f $(1))" && start=$$(date +%s); \
	  $(if $(EQUIV_MUTANT_SEARCH),EQCHECK_SEARCH_S=$(EQUIV_MUTANT_SEARCH)) \
	  timeout $$(( $(EQUIV_MUTANT_BUDGET) + 300 )) $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -12 eqcheck.out; \
	  echo "$(strip $(notdir $(2))): equivalence exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt; \
	  test $$status -eq $(3)
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: equiv-mutant-error equiv-mutant-error-case

# The error flag inverted as its slot is released must be proved equal
equiv-mutant-error:
	$(call equiv_mutant_run,$(EQUIV_MUTANT_DIR)/release, \
	  tests/cases/mutant_tags_error_release.sed,0)

# The same flag inverted as a fill beat lands must be found unequal (exit 1)
equiv-mutant-error-case:
	$(call equiv_mutant_run,$(EQUIV_MUTANT_DIR)/fill, \
	  tests/cases/mutant_tags_error_fill.sed,1)
