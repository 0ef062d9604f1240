# ---------------------------------------------------------------------------
# sim.mk : poppy invocations of the scan and four-state benches
# ---------------------------------------------------------------------------

POPPY       := poppy
SIM_THREADS ?= 2

# Netlists run from unknown on the kit's cell models, with specify paths
# and timing checks off. The bench script fills {files} and {top}.
SIM_NETLIST = $(POPPY) sim --threads $(SIM_THREADS) -nospecify -f {files} --top {top}

# poppy starts every register and memory word unknown unless --x-initial or
# -initreg say otherwise, and exits 1 on $error.
# $(call run_sim,FILE_LIST,TOP,LOG)
run_sim = $(POPPY) sim --threads $(SIM_THREADS) -f $(1) --top $(2) > $(3) 2>&1

# $(call run_sim_netlist,FILE_LIST,TOP,LOG)
run_sim_netlist = $(POPPY) sim --threads $(SIM_THREADS) -nospecify -f $(1) --top $(2) > $(3) 2>&1
