# -----------------------------------------------------------------------------
# equiv.mk  Equivalence of each level's last netlist with the RTL
# -----------------------------------------------------------------------------

# The Makefile includes this file ahead of its own settings, so the names in
# targets and prerequisites are set here. Recipes use the Makefile's
# sources and Liberty lists.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

EQUIV_DIR           = build/equiv
EQUIV_THREADS      ?= 4
EQUIV_BUDGET       ?= 1800

# The chains stitched in the layout end on the scan outputs, which the RTL
# ties low, so both designs are compared without them. At the top the chains
# also pass through top registers before each partition, so the scan inputs
# of the black boxes are left open in both designs and in the stages that
# guide the proof.
EQUIV_SCAN_OUTPUTS  = scan_out ring_scan_out
EQUIV_BOX_SCAN_PINS = scan_in ring_scan_in

EQUIV_BANK_FLOW     = build/flow/gcv_bank
EQUIV_BANK_NETLIST ?= $(EQUIV_BANK_FLOW)/results/asap7/gcv_bank/base/6_final.v
EQUIV_BANK_STAGES  ?= $(EQUIV_BANK_FLOW)/synth/stages

EQUIV_TOP_FLOW      = build/flow/gcv_top
EQUIV_TOP_RESULTS  ?= $(EQUIV_TOP_FLOW)/results/asap7/gcv_top/base
EQUIV_TOP_STAGES   ?= $(EQUIV_TOP_FLOW)/synth/stages
EQUIV_TOP_SYNTH    ?= $(EQUIV_TOP_FLOW)/synth/synth.v

# Saved stages of the top in flow order. A stage counts only when it is
# newer than the one before it, so that a stage left from an earlier run
# is not taken.
EQUIV_TOP_ORDER     = 3_place 4_cts 5_1_grt 5_route 6_final

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# $(call equiv_run,LEVEL,FOLDER,NETLIST,SOURCES,LIBERTY,BLACKBOXES,STAGES[,EDIT,EXIT])
# The checker refuses a path through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
define equiv_run
	rm -rf $(2)/in $(2)/job.yaml $(2)/report.json $(2)/eqcheck.log $(2)/eqcheck.work.*
	mkdir -p $(2)/in

	$(SYNTHESIS_EXE) ref --top $(1) --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(5)) $(addprefix --blackbox ,$(6)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(2)/in/ref_findings.txt -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }

	tclsh tools/remove_ports.tcl $(3) $(2)/in/net.v $(EQUIV_SCAN_OUTPUTS)
	cp -r $(7) $(2)/in/stages
	$(if $(8),cp $(2)/in/net.v $(2)/unedited.v && sed -i -f $(8) $(2)/in/net.v \
	  && ! cmp -s $(2)/unedited.v $(2)/in/net.v)

	$(if $(6),for netlist in $(2)/in/ref.v $(2)/in/net.v $(2)/in/stages/*.v; do \
	  tclsh tools/open_pins.tcl $$netlist $(EQUIV_BOX_SCAN_PINS) || exit 1; done)

	sed -e 's|@TOP@|$(1)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(5),'$(lib)',)|" -e "s|',]|']|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	    tools/equiv_job.yaml > $(2)/job.yaml

	cd "$$(readlink -f $(2))" && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -15 eqcheck.out; echo "$(1): equivalence exit $$status"; \
	  test $$status -eq $(or $(9),0)
endef

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

.PHONY: equiv-gcv_bank equiv-gcv_top equiv-case

equiv-gcv_bank: $(EQUIV_BANK_FLOW)/final.done
	$(call equiv_run,gcv_bank,$(EQUIV_DIR)/gcv_bank,$(EQUIV_BANK_NETLIST),$(BANK_SOURCES), \
	  $(SLOW_CELLS) $(LIB_DIR)/fakeram_256x128.lib,,$(EQUIV_BANK_STAGES))

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

# The partition is a black box here and is proved at its own level. The
# netlist is written from the furthest stage that the top flow saved.
equiv-gcv_top: $(EQUIV_TOP_FLOW)/place.done
	mkdir -p $(EQUIV_DIR)/gcv_top
	@stage=""; previous=""; \
	for name in $(EQUIV_TOP_ORDER); do \
	  file=$(EQUIV_TOP_RESULTS)/$$name.odb; \
	  [ -f $$file ] || break; \
	  [ -z "$$previous" ] || [ $$file -nt $$previous ] || break; \
	  stage=$$name; previous=$$file; \
	done; \
	test -n "$$stage" || { echo "gcv_top: no saved stage in $(EQUIV_TOP_RESULTS)"; exit 1; }; \
	echo "gcv_top: netlist of $$stage"; \
	DB=$(EQUIV_TOP_RESULTS)/$$stage.odb OUT=$(EQUIV_DIR)/gcv_top/layout.v \
	  $(LAYOUT_SCRIPT) flow/common/write_netlist.tcl > $(EQUIV_DIR)/gcv_top/layout.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/gcv_top/layout.log; exit 1; }
	$(call equiv_run,gcv_top,$(EQUIV_DIR)/gcv_top,$(EQUIV_DIR)/gcv_top/layout.v,$(RTL_SOURCES), \
	  $(SLOW_CELLS) $(LIB_DIR)/fakeregfile_128x64.lib,gcv_bank,$(EQUIV_TOP_STAGES))

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------

# The synthesized top with one gate changed must be found unequal (exit 1)
equiv-case: $(EQUIV_TOP_SYNTH)
	$(call equiv_run,gcv_top,$(EQUIV_DIR)/case,$(EQUIV_TOP_SYNTH),$(RTL_SOURCES), \
	  $(SLOW_CELLS) $(LIB_DIR)/fakeregfile_128x64.lib,gcv_bank,$(EQUIV_TOP_STAGES), \
	  tests/cases/equiv_one_gate.sed,1)
