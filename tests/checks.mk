# ---------------------------------------------------------------------------
# checks.mk : scan shift and four-state simulation targets
# ---------------------------------------------------------------------------

CHECK_BUILD := $(BUILD)/checks
KIT_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(CHECK_BUILD)/cells/sg13g2_stdcell.v

SIM_LIBS := $(CELL_MODELS) \
            $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
            $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
            $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# Run-time copy of the kit's cell models with register outputs delayed
$(CELL_MODELS): tests/scan/cell_models.py
	python3 tests/scan/cell_models.py $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $@

.PHONY: scan-antenna_channel scan-bsr_top scan-bsr_top-placed test-scan-fails
.PHONY: xprop-bsr_top xprop-bsr_top-netlist xprop-antenna_channel test-xprop-fails test-xprop-netlist-fails

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

SCAN_CHANNEL_NETLIST ?= $(CHANNEL_RESULTS)/6_final.v
SCAN_TOP_NETLIST     ?= $(TOP_RESULTS)/6_final.v

SCAN_CHANNEL_ARGS := --top antenna_channel --clock clk_core,clk_div2,clk_div4 \
                     --reset rst_core_n,rst_div2_n,rst_div4_n --chains 2

# $(call scan_shift,NETLISTS,ARGS,OUT_DIR)
scan_shift = python3 tests/scan/scan_shift.py $(addprefix --netlist ,$(1)) $(2) \
  $(addprefix --lib ,$(SIM_LIBS)) --simulator '$(SIM_NETLIST)' --out $(3)

scan-antenna_channel: $(SCAN_CHANNEL_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECK_BUILD)/scan
	$(call scan_shift,$(SCAN_CHANNEL_NETLIST),$(SCAN_CHANNEL_ARGS),$(CHECK_BUILD)/scan/antenna_channel) \
	  | tee $(CHECK_BUILD)/scan/antenna_channel.log; exit $${PIPESTATUS[0]}

# Eight chains through the partitions, whose netlist is read beside the
# chip's, and the top's own two. The bond pads have no model.
SCAN_TOP_ARGS := --top bsr_top --clock ref_clk --reset core_rst_n,adc_rst_n,host_rst_n \
                 --chains 10 --stub bondpad_70x70

# $(call scan_top,NETLIST,NAME)
define scan_top
mkdir -p $(CHECK_BUILD)/scan
$(call scan_shift,$(1) $(SCAN_CHANNEL_NETLIST),$(SCAN_TOP_ARGS),$(CHECK_BUILD)/scan/$(2)) \
  | tee $(CHECK_BUILD)/scan/$(2).log; exit $${PIPESTATUS[0]}
endef

scan-bsr_top: $(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST) $(CELL_MODELS)
	$(call scan_top,$(SCAN_TOP_NETLIST),bsr_top)

# Until the chip is routed, its netlist is written from the database of an
# earlier stage (3_place or 4_cts), in which the chains are already stitched.
SCAN_TOP_STAGE ?= 3_place

$(CHECK_BUILD)/bsr_top/%.v: $(TOP_RESULTS)/%.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(call layout_script,tests/scan/write_netlist.tcl,$(@D)/write_$*.log)

scan-bsr_top-placed: $(CHECK_BUILD)/bsr_top/$(SCAN_TOP_STAGE).v $(SCAN_CHANNEL_NETLIST) $(CELL_MODELS)
	$(call scan_top,$<,bsr_top_$(SCAN_TOP_STAGE))

# A copy of the partition netlist with one scan connection broken must fail:
# a cut scan input, two chains crossed, and one flop whose scan enable is
# tied low, which only the simulation sees.
SCAN_FAULTS := cut swap enable

test-scan-fails: $(SCAN_CHANNEL_NETLIST) $(CELL_MODELS)
	set -e; for mode in $(SCAN_FAULTS); do \
	  dir=$(CHECK_BUILD)/scan_fault/$$mode; \
	  python3 tests/faults/scan_fault.py --netlist $(SCAN_CHANNEL_NETLIST) --top antenna_channel \
	    --mode $$mode --out $$dir/antenna_channel.v; \
	  if $(call scan_shift,$$dir/antenna_channel.v,$(SCAN_CHANNEL_ARGS),$$dir) > $$dir/check.log; then \
	    echo "$$mode: the broken chain passed"; exit 1; fi; \
	  grep -q '^Scan shift: FAIL' $$dir/check.log; \
	  grep -q '^scan_in\[0\] .*FAIL' $$dir/check.log; \
	  echo "$$mode: fails as expected"; grep '^scan_in' $$dir/check.log; \
	done

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------

XPROP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bsr_top.json"))["files"]))')

# $(call xprop_files,REPLACEMENTS,FILE_LIST)
xprop_files = python3 tests/xprop/files.py --design designs/bsr_top.json $(addprefix --lib ,$(SIM_LIBS)) \
  --bench tests/xprop/xprop_tb.sv $(addprefix --replace ,$(1)) --out $(2)

# Exit 0 and the bench's own verdict are both needed
xprop-bsr_top: $(CELL_MODELS) $(XPROP_RTL_FILES) tests/xprop/xprop_tb.sv
	$(call xprop_files,,$(CHECK_BUILD)/xprop/bsr_top/files.f)
	$(call run_sim,$(CHECK_BUILD)/xprop/bsr_top/files.f,xprop_tb,$(CHECK_BUILD)/xprop/bsr_top/sim.log) \
	  || (grep -E '^(FAIL|Unknown|Four-state)' $(CHECK_BUILD)/xprop/bsr_top/sim.log; tail -5 $(CHECK_BUILD)/xprop/bsr_top/sim.log; exit 1)
	grep -E '^(FAIL|Unknown|Four-state|after)' $(CHECK_BUILD)/xprop/bsr_top/sim.log
	grep -q '^Four-state: PASS' $(CHECK_BUILD)/xprop/bsr_top/sim.log

# The partition netlist alone, with clocks and resets as the generator gives
# them
xprop-antenna_channel: $(CELL_MODELS) $(SCAN_CHANNEL_NETLIST) tests/xprop/channel_xprop_tb.sv
	python3 tests/xprop/files.py --netlist $(SCAN_CHANNEL_NETLIST) $(addprefix --lib ,$(SIM_LIBS)) \
	  --bench tests/xprop/channel_xprop_tb.sv --out $(CHECK_BUILD)/xprop/antenna_channel/files.f
	$(call run_sim_netlist,$(CHECK_BUILD)/xprop/antenna_channel/files.f,channel_xprop_tb,$(CHECK_BUILD)/xprop/antenna_channel/sim.log) \
	  || (grep -E '^(FAIL|Unknown|Four-state)' $(CHECK_BUILD)/xprop/antenna_channel/sim.log; tail -5 $(CHECK_BUILD)/xprop/antenna_channel/sim.log; exit 1)
	grep -E '^(FAIL|Unknown|Four-state|after)' $(CHECK_BUILD)/xprop/antenna_channel/sim.log
	grep -q '^Four-state: PASS' $(CHECK_BUILD)/xprop/antenna_channel/sim.log

# The chip netlist with the partitions' own, on the same bench. Before the
# chip is routed, give SCAN_TOP_NETLIST=$(CHECK_BUILD)/bsr_top/4_cts.v.
xprop-bsr_top-netlist: $(CELL_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST) tests/xprop/xprop_tb.sv
	python3 tests/xprop/files.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_CHANNEL_NETLIST) \
	  $(addprefix --lib ,$(SIM_LIBS)) --stub bondpad_70x70:pad --define GATE_LEVEL \
	  --bench tests/xprop/xprop_tb.sv --out $(CHECK_BUILD)/xprop/bsr_top_netlist/files.f
	$(call run_sim_netlist,$(CHECK_BUILD)/xprop/bsr_top_netlist/files.f,xprop_tb,$(CHECK_BUILD)/xprop/bsr_top_netlist/sim.log) \
	  || (grep -E '^(FAIL|Unknown|Four-state)' $(CHECK_BUILD)/xprop/bsr_top_netlist/sim.log; tail -5 $(CHECK_BUILD)/xprop/bsr_top_netlist/sim.log; exit 1)
	grep -E '^(FAIL|Unknown|Four-state|after)' $(CHECK_BUILD)/xprop/bsr_top_netlist/sim.log
	grep -q '^Four-state: PASS' $(CHECK_BUILD)/xprop/bsr_top_netlist/sim.log

# The same bench on the chip netlist with unknown scan data from the tester,
# which must reach scan_out once the chains are flushed
test-xprop-netlist-fails: $(CELL_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST) tests/xprop/xprop_tb.sv
	python3 tests/xprop/files.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_CHANNEL_NETLIST) \
	  $(addprefix --lib ,$(SIM_LIBS)) --stub bondpad_70x70:pad --define GATE_LEVEL --define XPROP_SCAN_IN_UNKNOWN \
	  --bench tests/xprop/xprop_tb.sv --out $(CHECK_BUILD)/xprop/bsr_top_netlist_fault/files.f
	! $(call run_sim_netlist,$(CHECK_BUILD)/xprop/bsr_top_netlist_fault/files.f,xprop_tb,$(CHECK_BUILD)/xprop/bsr_top_netlist_fault/sim.log)
	grep -q '^Four-state: FAIL' $(CHECK_BUILD)/xprop/bsr_top_netlist_fault/sim.log
	grep -q '^FAIL: scan_out\[[0-9]\] unknown' $(CHECK_BUILD)/xprop/bsr_top_netlist_fault/sim.log
	grep -E '^(FAIL|Four-state)' $(CHECK_BUILD)/xprop/bsr_top_netlist_fault/sim.log | head -4

# With the reset synchronizer's flops unreset, the generator's halt never
# asserts, the domain resets stay unknown after the power-up reset, and the
# bench must name them.
test-xprop-fails: $(CELL_MODELS) $(XPROP_RTL_FILES) tests/xprop/xprop_tb.sv
	python3 tests/faults/reset_fault.py --source rtl/reset_sync.sv --out $(CHECK_BUILD)/xprop/fault/reset_sync.sv
	$(call xprop_files,rtl/reset_sync.sv=$(CHECK_BUILD)/xprop/fault/reset_sync.sv,$(CHECK_BUILD)/xprop/fault/files.f)
	! $(call run_sim,$(CHECK_BUILD)/xprop/fault/files.f,xprop_tb,$(CHECK_BUILD)/xprop/fault/sim.log)
	grep -q '^Four-state: FAIL' $(CHECK_BUILD)/xprop/fault/sim.log
	grep -q '^FAIL: rst_div2_n unknown' $(CHECK_BUILD)/xprop/fault/sim.log
	grep -E '^(FAIL|Four-state)' $(CHECK_BUILD)/xprop/fault/sim.log | head -8
