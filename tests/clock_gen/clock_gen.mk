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
