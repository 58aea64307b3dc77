# -----------------------------------------------------------------------------
# two_lanes.mk  Random testbench run on a two-lane copy of the RTL
# -----------------------------------------------------------------------------

# The design is built with one lane a bank, and LANES_PER_BANK may be 1 or
# 2, so the random run is also taken on a copy of the RTL with two lanes.

TWO_LANES_DIR ?= build/two_lanes
TWO_LANES_LOG  = $(TWO_LANES_DIR)/bench/simulator/random.log

.PHONY: bench-two-lanes
bench-two-lanes:
	rm -rf $(TWO_LANES_DIR)
	mkdir -p $(TWO_LANES_DIR)
	cp -r rtl $(TWO_LANES_DIR)/rtl
	sed -i 's/^\( *localparam int LANES_PER_BANK *= *\)1;/\12;/' $(TWO_LANES_DIR)/rtl/gcv_pkg.sv
	grep -q 'LANES_PER_BANK *= *2;' $(TWO_LANES_DIR)/rtl/gcv_pkg.sv \
	  || { echo "bench-two-lanes: LANES_PER_BANK is not set to 2 in the copy"; exit 1; }

	{ echo $(TWO_LANES_DIR)/rtl/gcv_pkg.sv; \
	  ls $(TWO_LANES_DIR)/rtl/*.sv | grep -v '/gcv_pkg\.sv$$'; \
	  ls $(TWO_LANES_DIR)/rtl/macros/*.v; } > $(TWO_LANES_DIR)/rtl_files.f

	BENCH_BUILD=$(TWO_LANES_DIR)/bench tests/bench.sh --sim simulator \
	  --rtl-list $(TWO_LANES_DIR)/rtl_files.f random; \
	status=$$?; \
	grep '^FIGURE random_beats_per_kcycle' $(TWO_LANES_LOG) \
	  || { echo "bench-two-lanes: the run printed no rate"; status=1; }; \
	exit $$status
