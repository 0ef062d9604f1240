# ---------------------------------------------------------------------------
# clock_gen.mk : clock generator testbench around core resets
# ---------------------------------------------------------------------------

CLOCK_GEN_BUILD := $(BUILD)/clock_gen
CLOCK_GEN_BENCH := tests/clock_gen/clock_gen_tb.sv
CLOCK_GEN_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bsr_top.json"))["files"]))')

# The failures and the results table of a run
# $(call clock_gen_summary,LOG)
clock_gen_summary = grep -E '^(FAIL|NOTE)' $(1) | head -60; sed -n '/^clock_gen results/,$$p' $(1); \
  grep -q '^clock_gen results' $(1) || tail -20 $(1)

.PHONY: check-clock-gen

# The whole RTL of the chip is compiled, so the generator may use any of its
# modules. Exit 0 and a last line of BENCH PASS are both needed.
check-clock-gen: $(CELL_MODELS) $(CLOCK_GEN_RTL) $(CLOCK_GEN_BENCH)
	python3 tests/xprop/files.py --design designs/bsr_top.json $(addprefix --lib ,$(SIM_LIBS)) \
	  --bench $(CLOCK_GEN_BENCH) --out $(CLOCK_GEN_BUILD)/files.f
	@$(call run_sim,$(CLOCK_GEN_BUILD)/files.f,clock_gen_tb,$(CLOCK_GEN_BUILD)/sim.log); \
	  status=$$?; $(call clock_gen_summary,$(CLOCK_GEN_BUILD)/sim.log); \
	  test $$status -eq 0 && test "$$(tail -n 1 $(CLOCK_GEN_BUILD)/sim.log)" = 'BENCH PASS'

# Each planted fault must fail the bench with its own kind of failure: a
# counter cleared at once gives a short phase, a clk_div2 reset that asserts
# with run_core falls while the divided clocks run, and a hold_n reset mux
# that ignores test_mode leaves core_phase counting after the pad falls in
# test mode.
CLOCK_GEN_FAULT_period := phase .* shorter than
CLOCK_GEN_FAULT_order  := rst_div2_n .*falls .* after a clk_div.* rising edge
CLOCK_GEN_FAULT_bypass := core_phase .* while the pad is asserted in test mode

.PHONY: test-check-clock-gen

test-check-clock-gen: $(CELL_MODELS) $(CLOCK_GEN_RTL) $(CLOCK_GEN_BENCH)
	@for fault in period order bypass; do \
	  dir=$(CLOCK_GEN_BUILD)/fault_$$fault; \
	  python3 tests/faults/clock_gen_fault.py $$fault --source rtl/clock_gen.sv --out $$dir/clock_gen.sv || exit 1; \
	  python3 tests/xprop/files.py --design designs/bsr_top.json $(addprefix --lib ,$(SIM_LIBS)) \
	    --bench $(CLOCK_GEN_BENCH) --replace rtl/clock_gen.sv=$$dir/clock_gen.sv --out $$dir/files.f || exit 1; \
	  if $(call run_sim,$$dir/files.f,clock_gen_tb,$$dir/sim.log); then \
	    echo "test-check-clock-gen: the bench passed with fault $$fault"; exit 1; fi; \
	  test "$$(tail -n 1 $$dir/sim.log)" = 'BENCH FAIL' || { echo "test-check-clock-gen: no BENCH FAIL with fault $$fault"; exit 1; }; \
	  case $$fault in \
	    period) sign='$(CLOCK_GEN_FAULT_period)' ;; \
	    order)  sign='$(CLOCK_GEN_FAULT_order)' ;; \
	    bypass) sign='$(CLOCK_GEN_FAULT_bypass)' ;; \
	  esac; \
	  grep -q "^FAIL.*$$sign" $$dir/sim.log || { echo "test-check-clock-gen: fault $$fault not reported as such"; exit 1; }; \
	  echo "test-check-clock-gen: fault $$fault fails the bench with $$(grep -c '^FAIL' $$dir/sim.log) failure lines"; \
	done
