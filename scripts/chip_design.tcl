# ---------------------------------------------------------------------------
# chip_design.tcl : chip linked with its partitions, and parasitics
# ---------------------------------------------------------------------------

# An input that is missing or that does not link ends the session with
# exit code 2, so that a timing figure is never taken from a part of the chip.
proc input_error {message} {
  puts "ERROR: $message"
  exit 2
}

# The partitions are linked flat from their routed netlist, or, with
# CHANNEL_LIB given, as cells of their timing view as the top's own flow
# sees them.
set flat [expr {![info exists ::env(CHANNEL_LIB)] || $::env(CHANNEL_LIB) eq ""}]
if {$flat} {
  set inputs {LIBS TOP_NETLIST CHANNEL_NETLIST TOP_SPEF CHANNEL_SPEF SDC REPORT}
} else {
  set inputs {LIBS CHANNEL_LIB TOP_NETLIST TOP_SPEF SDC REPORT}
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    input_error "$name is not given"
  }
}
foreach name [lrange $inputs 0 end-1] {
  foreach path $::env($name) {
    if {![file isfile $path] || [file size $path] == 0} {
      input_error "cannot read $path"
    }
  }
}

file delete -force $::env(REPORT)

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------

# In the flat case the partition's Liberty view is never read, so that each
# u_channel_N instance links to the routed partition netlist.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
if {$flat} {
  read_verilog $::env(CHANNEL_NETLIST)
} else {
  read_liberty $::env(CHANNEL_LIB)
}
if {![link_design bsr_top]} {
  input_error "bsr_top does not link"
}

set partitions {}
foreach instance [get_cells -filter "ref_name == antenna_channel"] {
  if {$flat && ![get_property $instance is_hierarchical]} {
    input_error "[get_full_name $instance] is not linked to the partition netlist"
  }
  lappend partitions [get_full_name $instance]
}
set partitions [lsort $partitions]
if {$partitions ne {u_channel_0 u_channel_1 u_channel_2 u_channel_3}} {
  input_error "partition instances found: $partitions"
}

# Bond pads, pad ring corners and pad fillers have no timing view and no
# logic, so they are the only cells that may stay empty boxes.
set physical_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
set unlinked {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == false"] {
  set reference [get_property $cell ref_name]
  if {[info exists checked($reference)]} {
    continue
  }
  set checked($reference) 1
  if {[llength [get_lib_cells -quiet */$reference]] > 0} {
    continue
  }
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern $reference]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend unlinked $reference
  }
}
if {[llength $unlinked] > 0} {
  input_error "cells with no timing view: [lsort $unlinked]"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  input_error "top parasitics: $message"
}
if {$flat} {
  foreach partition $partitions {
    if {[catch {read_spef -path $partition $::env(CHANNEL_SPEF)} message]} {
      input_error "$partition parasitics: $message"
    }
  }
}

# A driver without parasitics is accepted only where the wire does not
# matter: tie cells, outputs that drive nothing, and the chip ports, whose
# load is the board's as the SDC gives it.
set annotation [file rootname $::env(REPORT)].unannotated
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set missing {}
foreach line [split [read $stream] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend missing $name
    continue
  }
  if {[string match sg13g2_tie* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  set loads [get_fanout -from $pin -flat -pin_levels 1]
  set port_net 0
  foreach load $loads {
    if {[get_property $load is_port]} {
      set port_net 1
    }
  }
  if {[llength $loads] <= 1 || $port_net} {
    continue
  }
  lappend missing $name
}
close $stream
if {[llength $missing] > 0} {
  input_error "[llength $missing] driven nets have no parasitics, first [lrange $missing 0 4]"
}
