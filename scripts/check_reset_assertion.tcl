# ---------------------------------------------------------------------------
# check_reset_assertion.tcl : reset pads reach running clocks only synchronously
# ---------------------------------------------------------------------------

# The ADC and host reset pads must reach the asynchronous pins of clk_core,
# clk_div2 and clk_div4 registers only through a register of that clock, so
# that those domains never clear between their edges. A timed path from
# either pad to such a pin is a failure.
#
# The core reset pad must reach no SRAM pin through asynchronous clears
# alone. Its domain resets come from the clock generator's halt register,
# which asserts them only after the divided clocks have stopped, so no SRAM
# takes an edge while its inputs clear. Given CHANNEL_NETLIST, the partitions
# are read flat from it, so that their SRAMs are seen. Functional mode, slow
# corner.

# Clear and preset arcs carry the assertion through each register it resets
sta::set_preset_clr_arcs_enabled 1

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
if {[info exists ::env(CHANNEL_NETLIST)] && $::env(CHANNEL_NETLIST) ne ""} {
  read_verilog $::env(CHANNEL_NETLIST)
}
link_design  $::env(TOP)
read_sdc     $::env(SDC)

set report [open $::env(REPORT) w]
set failed 0

proc note {channel text} {
  puts $channel $text
  puts $text
}

foreach clock {clk_core clk_div2 clk_div4} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    note $report "FAIL clock $clock is not defined by the constraints"
    set failed 1
  }
}

# Asynchronous pins that a pad reaches, through logic and through the clear
# and preset arcs of each register it resets in turn. SRAM pins reached on
# the way are kept in ::memory_pins.
proc reset_cone {start} {
  set seen [dict create]
  set ::memory_pins [dict create]
  set frontier $start
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin [get_fanout -from $frontier -endpoints_only -flat -trace_arcs enabled] {
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      if {[get_property [get_cells -of_objects $pin] is_memory]} {
        dict set ::memory_pins $name 1
        continue
      }
      if {![regexp {/(RESET_B|SET_B)$} $name] || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      foreach output {Q Q_N} {
        set driven [get_pins -quiet [file dirname $name]/$output]
        if {$driven ne ""} {
          lappend next $driven
        }
      }
    }
    set frontier $next
  }
  return [dict keys $seen]
}

proc register_clocks {pin_name} {
  set clock_pin [get_pins -quiet [file dirname $pin_name]/CLK]
  set names {}
  if {$clock_pin ne ""} {
    foreach clock [get_property $clock_pin clocks] {
      lappend names [get_name $clock]
    }
  }
  return $names
}

# Each pad, judged by the clocks of the registers it clears
foreach pad {adc_rst_n host_rst_n} {
  set port [get_ports -quiet $pad]
  if {[llength $port] == 0} {
    note $report "FAIL port $pad not found"
    set failed 1
    continue
  }
  set domains [dict create]
  set bad {}
  foreach name [reset_cone $port] {
    set clocks [register_clocks $name]
    if {$clocks eq ""} {
      set clocks none
    }
    foreach clock $clocks {
      dict incr domains $clock
    }
    if {[lsearch -regexp $clocks {^clk_(core|div2|div4)$}] >= 0} {
      lappend bad "$name ($clocks)"
    }
  }
  note $report [format "%-10s asynchronous pins reached, by clock: %s" $pad $domains]
  if {[dict size $domains] == 0} {
    note $report "FAIL $pad reaches no asynchronous pin"
    set failed 1
  }
  foreach pin [lrange $bad 0 19] {
    note $report "  running domain: $pin"
  }
  if {[llength $bad] > 0} {
    note $report "FAIL $pad clears [llength $bad] register pins of a running domain between its edges"
    set failed 1
  }
}

# The core reset pad, judged at the SRAMs
set memories [get_cells -quiet -hierarchical -filter "is_memory == 1"]
note $report [format "%-10s SRAMs in the design: %d" core_rst_n [llength $memories]]
if {[llength $memories] == 0} {
  note $report "FAIL no SRAM is in the design, so the core reset cannot be judged"
  set failed 1
}
set port [get_ports -quiet core_rst_n]
if {[llength $port] == 0} {
  note $report "FAIL port core_rst_n not found"
  set failed 1
} else {
  set domains [dict create]
  foreach name [reset_cone $port] {
    foreach clock [register_clocks $name] {
      dict incr domains $clock
    }
  }
  note $report [format "%-10s asynchronous pins reached, by clock: %s" core_rst_n $domains]
  set reached [dict keys $::memory_pins]
  foreach pin [lrange $reached 0 19] {
    note $report "  SRAM pin: $pin"
  }
  if {[llength $reached] > 0} {
    note $report "FAIL core_rst_n reaches [llength $reached] SRAM pins through asynchronous clears"
    set failed 1
  } else {
    note $report "core_rst_n  reaches no SRAM pin through asynchronous clears"
  }
}

if {$failed} {
  note $report "RESET ASSERTION FAIL"
} else {
  note $report "RESET ASSERTION PASS"
}
close $report
exit $failed
