# -----------------------------------------------------------------------------
# scan.mk  Scan shift simulation through every chain of both levels
# -----------------------------------------------------------------------------

SCAN_WORK     ?= build/flow/scan
SCAN_BANK_NET  = build/flow/gcv_bank/results/asap7/gcv_bank/base/6_final.v
SCAN_TOP_NET   = build/flow/gcv_top/results/asap7/gcv_top/base/6_final.v
SCAN_MODELS    = $(SCAN_WORK)/cells.v
SCAN_MACROS    = rtl/macros/ICGx1_ASAP7_75t_R.v rtl/macros/fakeram_256x128.v rtl/macros/fakeregfile_128x64.v
SCAN_CHAINS    = tclsh tests/scan/scan_chains.tcl
SCAN_SIM       = tools/scan_sim.sh

# -----------------------------------------------------------------------------
# Cell models and chain tables
# -----------------------------------------------------------------------------

$(SCAN_MODELS): $(call file_stamp,tools/cell_models.sh)
	@mkdir -p $(SCAN_WORK)
	tools/cell_models.sh $@ $(SLOW_CELLS) > $(SCAN_WORK)/cells.log 2>&1 || { cat $(SCAN_WORK)/cells.log; exit 1; }

# files.f lists the models, the level's netlists, its harness and the testbench
define scan_file_list
	printf '%s\n' $(abspath $(SCAN_MODELS) $(SCAN_MACROS) $(1) $(@D)/scan_dut.sv tests/scan/scan_shift_tb.sv) > $(@D)/files.f
endef

$(SCAN_WORK)/gcv_bank/chains.txt: $(SCAN_BANK_NET) $(call file_stamp,tests/scan/scan_chains.tcl)
	@mkdir -p $(@D)
	$(SCAN_CHAINS) gcv_bank $< $(@D) > $(@D)/chains.log 2>&1 || { cat $(@D)/chains.log; rm -f $@; exit 1; }
	$(call scan_file_list,$(SCAN_BANK_NET))

$(SCAN_WORK)/gcv_top/chains.txt: $(SCAN_TOP_NET) $(SCAN_BANK_NET) $(SCAN_WORK)/gcv_bank/chains.txt $(call file_stamp,tests/scan/scan_chains.tcl)
	@mkdir -p $(@D)
	$(SCAN_CHAINS) gcv_top $< $(@D) $(SCAN_WORK)/gcv_bank/chains.txt > $(@D)/chains.log 2>&1 \
	  || { cat $(@D)/chains.log; rm -f $@; exit 1; }
	$(call scan_file_list,$(SCAN_BANK_NET) $(SCAN_TOP_NET))

# -----------------------------------------------------------------------------
# Shift runs
# -----------------------------------------------------------------------------

# A run passes only when the simulator ends without error and the testbench
# has printed its passing verdict
define scan_run
	$(SCAN_SIM) $(1)/files.f $(1) > $(1)/shift.log 2>&1; result=$$?; \
	grep -E '^(PASS|FAIL) |^SCAN SHIFT' $(1)/shift.log; \
	test $$result -eq 0 && grep -q '^SCAN SHIFT PASS$$' $(1)/shift.log
endef

.PHONY: scan-shift scan-shift-case
scan-shift: $(SCAN_MODELS) $(SCAN_WORK)/gcv_bank/chains.txt $(SCAN_WORK)/gcv_top/chains.txt
	@cat $(SCAN_WORK)/gcv_bank/chains.log $(SCAN_WORK)/gcv_top/chains.log
	@status=0; \
	{ $(call scan_run,$(SCAN_WORK)/gcv_bank); } || status=1; \
	{ $(call scan_run,$(SCAN_WORK)/gcv_top); } || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Broken cases
# -----------------------------------------------------------------------------

# Both must fail on the partition: one with the first chain's expected length
# one too long, one with two scan inputs exchanged in the netlist.
SCAN_CASE      = $(SCAN_WORK)/case

scan-shift-case: $(SCAN_MODELS) $(SCAN_WORK)/gcv_bank/chains.txt
	@mkdir -p $(SCAN_CASE)/length $(SCAN_CASE)/swap
	@cp $(SCAN_WORK)/gcv_bank/scan_dut.sv $(SCAN_WORK)/gcv_bank/files.f $(SCAN_CASE)/length
	@sed 's#$(abspath $(SCAN_WORK)/gcv_bank)/#$(abspath $(SCAN_CASE)/length)/#' $(SCAN_WORK)/gcv_bank/files.f \
	  > $(SCAN_CASE)/length/files.f
	@awk '/CHAIN_LENGTH/ && match($$0, /\{[0-9]+/) { \
	  $$0 = substr($$0, 1, RSTART) (substr($$0, RSTART + 1, RLENGTH - 1) + 1) substr($$0, RSTART + RLENGTH) } \
	  { print }' $(SCAN_WORK)/gcv_bank/chains.svh > $(SCAN_CASE)/length/chains.svh
	@! cmp -s $(SCAN_WORK)/gcv_bank/chains.svh $(SCAN_CASE)/length/chains.svh
	@cp $(SCAN_WORK)/gcv_bank/scan_dut.sv $(SCAN_WORK)/gcv_bank/chains.svh $(SCAN_CASE)/swap
	@awk -f tests/scan/swap_scan_inputs.awk $(SCAN_BANK_NET) $(SCAN_BANK_NET) > $(SCAN_CASE)/swap/6_final.v
	@sed -e 's#$(abspath $(SCAN_BANK_NET))#$(abspath $(SCAN_CASE)/swap/6_final.v)#' \
	  -e 's#$(abspath $(SCAN_WORK)/gcv_bank)/#$(abspath $(SCAN_CASE)/swap)/#' \
	  $(SCAN_WORK)/gcv_bank/files.f > $(SCAN_CASE)/swap/files.f
	@status=0; \
	if { $(call scan_run,$(SCAN_CASE)/length); }; then status=1; fi; \
	grep -q '^FAIL  chain 0 (clk' $(SCAN_CASE)/length/shift.log || status=1; \
	if { $(call scan_run,$(SCAN_CASE)/swap); }; then status=1; fi; \
	grep -q '^FAIL  chain [0-9]* (' $(SCAN_CASE)/swap/shift.log || status=1; \
	test $$status -eq 0 && echo "scan-shift-case: both broken cases failed as they must"
