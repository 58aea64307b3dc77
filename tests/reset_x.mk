# -----------------------------------------------------------------------------
# reset_x.mk  Four-state check of control outputs after reset
# -----------------------------------------------------------------------------

RESET_X_DIR     ?= build/flow/reset_x
RESET_X_RTL      = rtl/gcv_pkg.sv $(filter-out rtl/gcv_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                   $(sort $(wildcard rtl/macros/*.v))
RESET_X_BENCHES  = reset_x_top_tb reset_x_bank_tb

# Bad case: the reset of the fetch stage valid, which drives m_map_arvalid,
# is removed from a copy of the RTL
RESET_X_CASE      = $(RESET_X_DIR)/case
RESET_X_CASE_FILE = rtl/gcv_fetch.sv
RESET_X_CASE_EDIT = /if (!rst_n)/,/end else/{/stage_valid/d}
RESET_X_CASE_SEEN = X on control output m_map_arvalid

# -----------------------------------------------------------------------------
# One bench
# -----------------------------------------------------------------------------

# $(call reset_x_bench,FOLDER,BENCH) runs BENCH on FOLDER/rtl.f. It fails on
# a nonzero exit, a missing pass line or any unknown control output.
define reset_x_bench
{ cat $(1)/rtl.f; echo tests/$(2).sv; } > $(1)/$(2).f; \
start=$$(date +%s.%N); \
$(call simulate_four_state,$(1)/$(2).f,$(2)) > $(1)/$(2).log 2>&1; \
status=$$?; \
printf '%s: %.2f s\n' $(2) $$(echo "$$(date +%s.%N) - $$start" | bc); \
grep -e '^X on control' -e '^RESET_X' $(1)/$(2).log; \
if [ $$status -ne 0 ] || ! grep -q '^RESET_X PASS' $(1)/$(2).log || \
   grep -q -e '^RESET_X FAIL' -e '^X on control' $(1)/$(2).log; then \
  echo "$(2): FAIL, exit status $$status, log $(1)/$(2).log"; \
  false; \
fi
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: reset-x reset-x-case

reset-x:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(RESET_X_RTL) > $(RESET_X_DIR)/rtl.f
	@failed=0; \
	for bench in $(RESET_X_BENCHES); do \
	  $(call reset_x_bench,$(RESET_X_DIR),$$bench) || failed=1; \
	done; \
	exit $$failed

# Passes only when the bench fails on the edited copy, and on the output
# that the edit leaves unknown
reset-x-case:
	@rm -rf $(RESET_X_CASE)
	@mkdir -p $(RESET_X_CASE)
	@cp --parents $(RESET_X_RTL) $(RESET_X_CASE)/
	@sed -i -e '$(RESET_X_CASE_EDIT)' $(RESET_X_CASE)/$(RESET_X_CASE_FILE)
	@test "$$(diff $(RESET_X_CASE_FILE) $(RESET_X_CASE)/$(RESET_X_CASE_FILE) | grep -c '^<')" = 1 || \
	  { echo "reset-x-case: the edit of $(RESET_X_CASE_FILE) did not remove exactly one line"; false; }
	@diff $(RESET_X_CASE_FILE) $(RESET_X_CASE)/$(RESET_X_CASE_FILE) | sed -n 's/^< */reset-x-case: removed from $(subst /,\/,$(RESET_X_CASE_FILE)): /p'
	@printf '%s\n' $(addprefix $(RESET_X_CASE)/,$(RESET_X_RTL)) > $(RESET_X_CASE)/rtl.f
	@if $(call reset_x_bench,$(RESET_X_CASE),reset_x_top_tb); then \
	  echo "reset-x-case: FAIL, the bench passed a design with a reset removed"; \
	  false; \
	elif ! grep -q '^$(RESET_X_CASE_SEEN)' $(RESET_X_CASE)/reset_x_top_tb.log; then \
	  echo "reset-x-case: FAIL, the log lacks the line $(RESET_X_CASE_SEEN)"; \
	  false; \
	else \
	  echo "reset-x-case: PASS, the removed reset was caught"; \
	fi
