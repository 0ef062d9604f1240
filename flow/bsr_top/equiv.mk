# ---------------------------------------------------------------------------
# equiv.mk : equivalence of the chip's last netlist to its RTL
# ---------------------------------------------------------------------------

.PHONY: equiv-bsr_top

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# The last netlist of the flow, the routed one; the placed one stays for
# early runs (TOP_LAST_NETLIST=$(TOP_BUILD)/place/netlist.v)
TOP_LAST_NETLIST ?= $(TOP_BUILD)/final/netlist.v
TOP_NO_LOGIC     := bondpad_70x70 sg13g2_Filler* sg13g2_Corner sg13g2_fill* sg13g2_decap* sg13g2_antennanp

$(TOP_BUILD)/place/netlist.v: $(TOP_RESULTS)/3_place.def scripts/write_netlist.tcl
	ODB=$(TOP_RESULTS)/3_place.odb NETLIST=$@ REMOVE_CELLS="$(TOP_NO_LOGIC)" \
	  $(call layout_script,scripts/write_netlist.tcl,$(TOP_BUILD)/place/netlist.log)

$(TOP_BUILD)/final/netlist.v: $(TOP_RESULTS)/6_final.odb scripts/write_netlist.tcl
	ODB=$(TOP_RESULTS)/6_final.odb NETLIST=$@ REMOVE_CELLS="$(TOP_NO_LOGIC)" \
	  $(call layout_script,scripts/write_netlist.tcl,$(TOP_BUILD)/final/netlist.log)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The four channels are compared at their pins as the hardened block, which
# is proved at its own level. ref_clk drives the core clock and the dividers,
# and adc_clk and host_clk are asynchronous. The scan outputs and their pads
# are driven by the chains only in the layout, so the ports are left out of
# both designs, scan_en is held low, and the scan output pads' inputs are
# tied low in the netlist copy, as the RTL ties them. The check compares
# pads at their pins, so scan_en's pad is read as the wire it is, in both
# designs, for the held value to reach the scan enables behind it.
TOP_EQUIV_CLOCKS := ref_clk adc_clk host_clk
TOP_EQUIV_HELD   := scan_en=0
TOP_EQUIV_ADDED  := scan_out
TOP_EQUIV_TIED   := g_pad_scan_out[*].u_pad.u_cell/c2p=0
TOP_EQUIV_PADS   := u_pad_scan_en.u_cell

equiv-bsr_top: $(TOP_LAST_NETLIST)
	$(call run_equiv,bsr_top,$(filter-out rtl/antenna_channel.sv,$(TOP_FILES)),$<,$(TOP_BUILD)/equiv,$(TOP_EQUIV_CLOCKS),$(TOP_EQUIV_HELD),$(TOP_EQUIV_ADDED),antenna_channel,$(TOP_SLOW_LIBS),$(TOP_EQUIV_TIED),$(TOP_EQUIV_PADS))
