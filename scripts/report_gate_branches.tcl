# ---------------------------------------------------------------------------
# report_gate_branches.tcl : where the partition's clock gate branches
# spend their insertion delay
# ---------------------------------------------------------------------------
#
# For each clock gate of a routed partition: the arrival at its clock pin,
# at its gated output and at the registers behind it; and for each trunk
# tap, the arrival at the tap buffer's output. Arrivals are rising edges,
# without derates, in ns from the partition's clock pin, with one corner's
# libraries and parasitics loaded.
#
# Variables: LIBS (that corner's Liberty files), ODB, SDC, SPEF, REPORT.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(SPEF)

set block [ord::get_db_block]
set report [open $::env(REPORT) w]

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF"} {
    error "no clock arrival at $pin"
  }
  return $value
}

# Clock pins of the registers behind a net, through the buffers and
# inverters of its tree
proc register_clock_pins {net} {
  set pins {}
  set stack [list $net]
  set seen {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT"} {
            lappend stack [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

puts $report "Trunk taps (arrival at the tap buffer's output, ns)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {[regexp {^clk_(core|div2|div4)_(tap|local)_(ne|nw|se|sw)$} $name]} {
    puts $report [format "  %-24s %7.3f" $name [arrival $name/X]]
  }
}

puts $report ""
puts $report [format "%-44s %7s %7s %5s %7s %7s" "clock gate" "CLK" "GCLK" regs "min" "max"]
set count 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set times [lmap pin [register_clock_pins [[$inst findITerm GCLK] getNet]] {arrival $pin}]
  if {![llength $times]} {
    error "no register behind the clock gate $name"
  }
  puts $report [format "%-44s %7.3f %7.3f %5d %7.3f %7.3f" $name [arrival $name/CLK] [arrival $name/GCLK] \
                  [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  incr count
}
if {$count == 0} {
  error "no clock gate found"
}
close $report
