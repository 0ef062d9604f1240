# ---------------------------------------------------------------------------
# check_reset_assertion.tcl : ADC and host resets reach running domains synchronously
# ---------------------------------------------------------------------------

# The ADC and host reset pads must reach the asynchronous pins of clk_core,
# clk_div2 and clk_div4 registers only through a register of that clock, so
# that those domains never clear between their edges. A timed path from
# either pad to such a pin is a failure. Functional mode, slow corner.

# Clear and preset arcs carry the assertion through each register it resets
sta::set_preset_clr_arcs_enabled 1

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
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
# and preset arcs of each register it resets in turn
proc reset_cone {start} {
  set seen [dict create]
  set frontier $start
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin [get_fanout -from $frontier -endpoints_only -flat -trace_arcs enabled] {
      set name [get_full_name $pin]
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

if {$failed} {
  note $report "RESET ASSERTION FAIL"
} else {
  note $report "RESET ASSERTION PASS"
}
close $report
exit $failed
