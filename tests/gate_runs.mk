# -----------------------------------------------------------------------------
# gate_runs.mk  Testbench runs on the routed netlists of both levels
# -----------------------------------------------------------------------------

GATE_RUNS_DIR  ?= build/gate_runs
GATE_RUNS      ?= workload errors notices misses

# Whole build and runs of one target, in s
GATE_TIMEOUT   ?= 10800

# Registers and memory words start random, as the sign-off runs do
GATE_PLUSARGS  ?= +verilator+rand+reset+2

GATE_BANK_BASE  = build/flow/gcv_bank/results/asap7/gcv_bank/base/6_final.v
GATE_BANK_KIT   = build/flow/gcv_bank/results/asap7/gcv_bank/kit/6_final.v
GATE_TOP_BASE   = build/flow/gcv_top/results/asap7/gcv_top/base/6_final.v
GATE_TOP_KIT    = build/flow/gcv_top/results/asap7/gcv_top/kit/6_final.v
GATE_MACROS     = rtl/macros/ICGx1_ASAP7_75t_R.v rtl/macros/fakeram_256x128.v \
                  rtl/macros/fakeregfile_128x64.v

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Functional models written from the slow Liberty of all three threshold
# flavours. They have no clock gate, so rtl/macros gives the one in use.
GATE_CELLS      = $(GATE_RUNS_DIR)/cells/cells.v

$(GATE_CELLS): $(call file_stamp,tools/cell_models.sh)
	@test -n "$(SLOW_CELLS)" || { echo "gate-runs: no Liberty files in SLOW_CELLS"; exit 1; }
	@mkdir -p $(@D)
	tools/cell_models.sh $@ $(SLOW_CELLS) > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; exit 1; }

# -----------------------------------------------------------------------------
# File list and runs
# -----------------------------------------------------------------------------

# $(call gate_file_list,FOLDER,BANK,TOP) lists the netlists and models. The
# testbench reads LANES_PER_BANK from the RTL package, so it comes first.
define gate_file_list
	@mkdir -p $(1)
	@for netlist in $(2) $(3); do \
	  test -s $$netlist || { echo "gate-runs: $$netlist is missing"; exit 1; }; \
	done
	@sha256sum $(2) $(3) | tee $(1)/netlists.sha256
	@printf '%s\n' rtl/gcv_pkg.sv $(GATE_CELLS) $(GATE_MACROS) $(2) $(3) > $(1)/files.f
endef

# $(call gate_bench,LABEL,FOLDER,RUNS) builds the testbench on FOLDER/files.f,
# takes RUNS and prints one line for each. A run passes only on the
# testbench's verdict. A failed build, a timeout or a missing run fails.
define gate_bench
rm -rf $(2)/bench; \
began=$$(date +%s); \
BENCH_BUILD=$(2)/bench timeout $(GATE_TIMEOUT) tests/bench.sh --sim verilator \
  --rtl-list $(2)/files.f $(GATE_PLUSARGS) $(3) > $(2)/bench.out 2>&1; \
status=$$?; \
ended=$$(date +%s); \
binary=$(2)/bench/verilator/obj/bench; \
if [ -x $$binary ]; then \
  echo "$(1) build $$(( $$(stat -c %Y $$binary) - began )) s, all $$(( ended - began )) s, $(GATE_PLUSARGS)"; \
else \
  echo "$(1) build FAIL, log $(2)/bench/verilator/build.log"; \
  grep -m 5 '%Error' $(2)/bench/verilator/build.log; \
fi; \
[ $$status -ne 124 ] || echo "$(1) timed out after $(GATE_TIMEOUT) s"; \
[ $$status -eq 0 ] || status=1; \
for run in $(3); do \
  log=$(2)/bench/verilator/$$run.log; \
  verdict=$$(awk -v run=$$run '$$1 == "verilator" && $$2 == run { print $$3 }' $(2)/bench.out); \
  seconds=$$(awk -v run=$$run '$$1 == "verilator" && $$2 == run { print $$4 }' $(2)/bench.out); \
  [ "$$verdict" = PASS ] || { verdict=FAIL; status=1; }; \
  figures=$$(sed -n -E 's/^FIGURE (cycles|entries_checked|beats_per_kcycle|hit_latency_cycles|max_latency_cycles) /\1 /p' \
    $$log 2>/dev/null | tr '\n' ' '); \
  printf '%-5s %-9s %-4s %8s s  %s\n' $(1) $$run $$verdict "$${seconds:-none}" "$$figures"; \
  [ $$verdict = PASS ] || grep -s -m 3 -e '^ERROR' -e '^BENCH FAIL' -e '%Error' $$log | sed 's/^/      /'; \
done; \
[ $$status -eq 0 ]
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: gate-runs gate-runs-kit gate-runs-case

# Netlists as signed off, the partition's in all eight places
gate-runs: $(GATE_CELLS)
	$(call gate_file_list,$(GATE_RUNS_DIR)/base,$(GATE_BANK_BASE),$(GATE_TOP_BASE))
	@$(call gate_bench,base,$(GATE_RUNS_DIR)/base,$(GATE_RUNS))

# Netlists after the kit-update ECO
gate-runs-kit: $(GATE_CELLS)
	$(call gate_file_list,$(GATE_RUNS_DIR)/kit,$(GATE_BANK_KIT),$(GATE_TOP_KIT))
	@$(call gate_bench,kit,$(GATE_RUNS_DIR)/kit,$(GATE_RUNS))

# Bad case: one cell of the signed-off partition swapped by the sed case.
# Passes only when the workload run ends in the testbench's BENCH FAIL.
GATE_CASE      = $(GATE_RUNS_DIR)/case
GATE_CASE_EDIT = tests/cases/gate_lane_swapped_cell.sed

gate-runs-case: $(GATE_CELLS)
	@mkdir -p $(GATE_CASE)
	@sed -f $(GATE_CASE_EDIT) $(GATE_BANK_BASE) > $(GATE_CASE)/gcv_bank.v
	@test "$$(diff $(GATE_BANK_BASE) $(GATE_CASE)/gcv_bank.v | grep -c '^<')" = 1 || \
	  { echo "gate-runs-case: the edit did not change exactly one line"; false; }
	@diff $(GATE_BANK_BASE) $(GATE_CASE)/gcv_bank.v | sed -n 's/^> */gate-runs-case: partition netlist now has: /p'
	$(call gate_file_list,$(GATE_CASE),$(GATE_CASE)/gcv_bank.v,$(GATE_TOP_BASE))
	@if $(call gate_bench,case,$(GATE_CASE),workload); then \
	  echo "gate-runs-case: FAIL, the runs passed a partition with a swapped cell"; \
	  false; \
	elif ! grep -q '^BENCH FAIL' $(GATE_CASE)/bench/verilator/workload.log; then \
	  echo "gate-runs-case: FAIL, the testbench gave no verdict on the swapped cell"; \
	  false; \
	else \
	  echo "gate-runs-case: PASS, the swapped cell failed the runs"; \
	fi
