# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level for the layout flow
# ---------------------------------------------------------------------------

set out $::env(SYNTH_OUT)
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# Standard cells first, since the first library sets the time unit
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Without the technology LEF the wire load model of the library is used,
# which more than doubles the delay estimate of a large IHP block.
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEFS)

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# Pads would be taken as buffers, scan flops are swapped in by the layout
# flow, and clock gates only come from the RTL wrapper.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ---------------------------------------------------------------------------
# Registers and hierarchy
# ---------------------------------------------------------------------------

# Registers keep their names and their polarity, and constant or equal
# registers stay, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept for the per-unit report, and the netlist is written flat
# with the module path in every cell name.
set_keep_hierarchy -all -across

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Synthesis and reports
# ---------------------------------------------------------------------------

synthesize -effort high

report_cell_usage           > $out/cell_usage.txt
report_cell_usage -flat     > $out/cell_usage_flat.txt
report_design_area          > $out/area.txt
report_results              > $out/results.txt
report_checks -path_count 5 > $out/timing.txt

write_netlist -flat -paths $out/netlist.v
