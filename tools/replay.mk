# ---------------------------------------------------------------------------
# replay.mk : poppy call of the replay testbench
# ---------------------------------------------------------------------------

POPPY          ?= poppy
REPLAY_THREADS ?= 2

# The kit's cell and SRAM models take their functional form. poppy exits 1
# on the bench's closing $error.
# $(call run_replay_bench,FILE_LIST,LOG)
run_replay_bench = $(POPPY) sim -f $(1) +define+FUNCTIONAL --top replay_tb --seed 1 \
  --threads $(REPLAY_THREADS) --build-threads $(REPLAY_THREADS) --timescale 1ns/1ps > $(2) 2>&1
