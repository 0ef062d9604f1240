# ---------------------------------------------------------------------------
# equiv.mk : equivalence of the partition's last netlist to its RTL
# ---------------------------------------------------------------------------

.PHONY: equiv-antenna_channel test-equiv-fails

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# The last netlist of the flow, written from the routed layout
CHANNEL_LAST_NETLIST ?= $(CHANNEL_BUILD)/final/netlist.v
CHANNEL_NO_LOGIC     := sg13g2_fill* sg13g2_decap* sg13g2_antennanp

$(CHANNEL_BUILD)/place/netlist.v: $(CHANNEL_RESULTS)/3_place.def scripts/write_netlist.tcl
	ODB=$(CHANNEL_RESULTS)/3_place.odb NETLIST=$@ REMOVE_CELLS="$(CHANNEL_NO_LOGIC)" \
	  $(call layout_script,scripts/write_netlist.tcl,$(CHANNEL_BUILD)/place/netlist.log)

$(CHANNEL_BUILD)/final/netlist.v: $(CHANNEL_RESULTS)/6_final.odb scripts/write_netlist.tcl
	ODB=$(CHANNEL_RESULTS)/6_final.odb NETLIST=$@ REMOVE_CELLS="$(CHANNEL_NO_LOGIC)" \
	  $(call layout_script,scripts/write_netlist.tcl,$(CHANNEL_BUILD)/final/netlist.log)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# Scan flops are compared in functional mode with scan_en held low. The scan
# outputs are driven by the chains only in the layout, so they are left out
# of both designs. The SRAMs are compared at their pins.
CHANNEL_EQUIV_CLOCKS := clk_core clk_div2 clk_div4
CHANNEL_EQUIV_HELD   := scan_en=0
CHANNEL_EQUIV_ADDED  := scan_out

equiv-antenna_channel: $(CHANNEL_LAST_NETLIST)
	$(call run_equiv,antenna_channel,$(CHANNEL_FILES),$<,$(CHANNEL_BUILD)/equiv,$(CHANNEL_EQUIV_CLOCKS),$(CHANNEL_EQUIV_HELD),$(CHANNEL_EQUIV_ADDED),,$(SYNTH_LIB_FILES))

# The check must find one gate swapped in a copy of the netlist
test-equiv-fails: EQUIV_EXPECT := difference
test-equiv-fails: $(CHANNEL_LAST_NETLIST)
	mkdir -p $(CHANNEL_BUILD)/fault
	python3 tests/faults/swap_gate.py $< $(CHANNEL_BUILD)/fault/netlist.v
	$(call run_equiv,antenna_channel,$(CHANNEL_FILES),$(CHANNEL_BUILD)/fault/netlist.v,$(CHANNEL_BUILD)/fault/equiv,$(CHANNEL_EQUIV_CLOCKS),$(CHANNEL_EQUIV_HELD),$(CHANNEL_EQUIV_ADDED),,$(SYNTH_LIB_FILES))
