# -----------------------------------------------------------------------------
# clock_checks.mk  Cases that the testbench's clock pin checks must fail
# -----------------------------------------------------------------------------

# Each case is a sign-off mutant that no port of the design shows, applied
# to a copy of the RTL. The workload run on the copy must end in BENCH FAIL
# with a message from the clock pin check named beside the case.

CLOCK_CASES_DIR ?= build/clock_cases
CLOCK_CASES      = mutant_gate_scan_enable:u_gate_check \
                   mutant_order_write_clock:u_write_clock_check

.PHONY: bench-clock-cases
bench-clock-cases:
	@status=0; \
	for entry in $(CLOCK_CASES); do \
	  name=$${entry%%:*}; check=$${entry##*:}; \
	  folder=$(CLOCK_CASES_DIR)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  sed -i -f tests/cases/$$name.sed $$folder/rtl/*.sv; \
	  if diff -rq rtl $$folder/rtl > /dev/null; then \
	    echo "$$name: the case changed nothing in the copy"; status=1; continue; \
	  fi; \
	  { echo $$folder/rtl/gcv_pkg.sv; \
	    ls $$folder/rtl/*.sv | grep -v '/gcv_pkg\.sv$$'; \
	    ls $$folder/rtl/macros/*.v; } > $$folder/rtl_files.f; \
	  BENCH_BUILD=$$folder/bench tests/bench.sh --sim simulator \
	    --rtl-list $$folder/rtl_files.f workload > $$folder/bench.out 2>&1; \
	  log=$$folder/bench/simulator/workload.log; \
	  if grep -q 'BENCH FAIL' $$log && grep -q "$$check" $$log; then \
	    echo "$$name: failed as it must"; grep -m 1 "$$check" $$log; \
	  else \
	    echo "$$name: not seen by $$check"; status=1; \
	  fi; \
	done; \
	exit $$status
