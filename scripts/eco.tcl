# ---------------------------------------------------------------------------
# eco.tcl : closing ECO of a routed level
# ---------------------------------------------------------------------------

# A missing input, a measurement that fails and a router violation left
# after a round each end the stage with a non-zero exit code.
proc input_error {message} {
  puts "ERROR: $message"
  exit 2
}

proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {LEVEL ODB SDC_FUNC SDC_SHIFT LIBS_slow LIBS_fast RULES TECH_LEF LEFS EXTRACT_TOOL OUT_ODB REPORT
              FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    input_error "$name is not given"
  }
}

set corners {slow fast}
if {[info exists ::env(LIBS_typ)] && $::env(LIBS_typ) ne ""} {
  set corners {slow typ fast}
}
set modes       {func shift}
set sdc(func)   $::env(SDC_FUNC)
set sdc(shift)  $::env(SDC_SHIFT)
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
set hold_margin  [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]

foreach path [concat $::env(ODB) $sdc(func) $sdc(shift) $::env(RULES) $::env(TECH_LEF) $::env(LEFS) \
                {*}[lmap corner $corners {set ::env(LIBS_$corner)}]] {
  if {![file isfile $path] || [file size $path] == 0} {
    input_error "cannot read $path"
  }
}

set work [file join [file dirname [file normalize $::env(REPORT)]] work]
file mkdir $work
set script_dir     [file dirname [file normalize [info script]]]
set measure_script [file join $script_dir eco_measure.tcl]
set extract_script [file join $script_dir extract_spef.tcl]
set def_script     [file join $script_dir write_def.tcl]

# Parasitics as sign-off takes them: one extraction of the level's DEF with
# the technology LEF's cut resistances, its capacitance scaled by 1.12 at
# the slow corner and by 0.88 at the fast one. The extraction reads the DEF
# on EXTRACT_TOOL, as sign-off does, because a wire read back there can
# extract otherwise than in the layout tool's own database.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# Partition clock pins are balanced in functional mode at these corners
set pin_limit   0.1
set pin_aim     0.08
set pin_corners {slow typ fast}

# Candidates for the delay cell of a partition clock pin
# Buffers alone, whose delay scales over the corners as the tree's own
# buffers do; a delay cell that balanced the slow corner left the fast
# corner 0.117 ns apart
set delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set hold_cell   sg13g2_dlygate4sd1_1
set max_rounds  6

# ---------------------------------------------------------------------------
# Round session
# ---------------------------------------------------------------------------

# One round of edits at one mode and corner, in a session of its own.
# ECO_ROUND names the round, ECO_MODE and ECO_CORNER its scene, ECO_FIX the
# kinds of violation to mend, ECO_PINS the file of clock pin names,
# ECO_ELECTRICAL the file of pins over an electrical limit at that scene and
# ECO_OPENS the file of drivers whose nets the extraction leaves part open.
proc pin_spread {arrivals} {
  expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}
}

proc read_pin_arrivals {pins} {
  set arrivals {}
  foreach name $pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set clock [lindex [get_property $pin clocks] 0]
    set edge [expr {[lindex [$clock waveform] 0] * 1e9}]
    set arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    dict set arrivals $name [expr {[tcl::mathfunc::min {*}$arrival] - $edge}]
  }
  return $arrivals
}

# Beside the cell that drives the pin now
proc pin_location {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    set box [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
  } else {
    set box [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_name $pin]] getBBox]
  }
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]
}

# Pins earlier than the latest less the aim each get a delay cell of their
# own, the candidate that leaves them nearest the middle of the window
proc balance_pins {pins} {
  set arrivals [read_pin_arrivals $pins]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set floor  [expr {$latest - $::pin_aim}]
  set middle [expr {$latest - $::pin_aim / 2.0}]
  puts [format "Partition clock pins: %.3f ns apart, latest %.3f ns" [pin_spread $arrivals] $latest]

  # The trunk cells are tried one size weaker and one stronger, one cell at
  # a time, and the swap that narrows the spread most is kept, while the
  # pins lie more than the aim apart. A swap keeps the trunk's wires, so it
  # moves the pins by a few hundredths of a nanosecond, where a delay cell
  # ahead of a pin or a trunk moves them by 0.1 ns and more.
  set block [ord::get_db_block]
  set sizes {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 - sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set trunk_cells {}
  foreach clock {clk_core clk_div2 clk_div4} {
    foreach inst [$block getInsts] {
      if {[string match ${clock}_trunk_* [$inst getName]]} {
        lappend trunk_cells $inst
      }
    }
  }
  for {set swap 0} {$swap < 12} {incr swap} {
    set spread [pin_spread [read_pin_arrivals $pins]]
    if {$spread <= $::pin_aim} break
    set best ""
    foreach inst $trunk_cells {
      set master [[$inst getMaster] getName]
      set index  [lsearch -exact $sizes $master]
      if {$index < 0} continue
      foreach step {-1 1} {
        set other [lindex $sizes [expr {$index + $step}]]
        if {$other eq "" || $other eq "-"} continue
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [get_cells [$inst getName]] $other
        set trial [pin_spread [read_pin_arrivals $pins]]
        replace_cell [get_cells [$inst getName]] $master
        $inst setDoNotTouch $kept
        if {$best eq "" || $trial < [lindex $best 2]} {
          set best [list $inst $other $trial $master]
        }
      }
    }
    if {$best eq "" || [lindex $best 2] > $spread - 0.002} break
    lassign $best inst other trial master
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] $other
    $inst setDoNotTouch $kept
    lappend ::changes [list resized [$inst getName] $other [format "from %s, pins %.3f ns apart" $master $trial]]
    puts [format "  %-24s %s to %s, pins %.3f ns apart" [$inst getName] $master $other $trial]
  }
  set arrivals [read_pin_arrivals $pins]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set floor  [expr {$latest - $::pin_aim}]
  set middle [expr {$latest - $::pin_aim / 2.0}]

  # A clock whose pins all lie early gets one cell ahead of its trunk root,
  # where a strong buffer on the trunk adds less than the smallest delay
  # that a cell ahead of a single pin could (0.1 ns and more)
  set block [ord::get_db_block]
  foreach clock {clk_core clk_div2 clk_div4} {
    set root [$block findInst ${clock}_trunk_root]
    if {$root eq "NULL"} continue
    set own [dict filter $arrivals key */$clock]
    if {![dict size $own] || [tcl::mathfunc::max {*}[dict values $own]] >= $floor} continue
    set pin [get_pins ${clock}_trunk_root/A]
    set kept [$root isDoNotTouch]
    $root setDoNotTouch 0
    set instance [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin \
                    -location [pin_location $pin] -buffer_name eco_trunk_delay_ -net_name eco_trunk_net_]]
    $root setDoNotTouch $kept
    set best ""
    foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
      replace_cell [get_cells $instance] $cell
      set trial [read_pin_arrivals [dict keys $own]]
      set high [tcl::mathfunc::max {*}[dict values $trial]]
      if {$high > $latest} continue
      set distance [expr {abs($high - $middle)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $cell $distance $high]
      }
    }
    if {$best eq ""} {
      remove_buffers [list [get_cells $instance]]
      puts [format "  trunk of %-15s every delay cell would make it the latest" $clock]
      continue
    }
    lassign $best cell distance high
    replace_cell [get_cells $instance] $cell
    lappend ::changes [list added $instance $cell [format "ahead of the %s trunk, latest pin %.3f ns" $clock $high]]
    puts [format "  trunk of %-15s latest pin to %.3f ns with %s" $clock $high $cell]
  }
  set arrivals [read_pin_arrivals $pins]

  dict for {name arrival} $arrivals {
    if {$arrival >= $floor} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set instance [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins $pin \
                    -location [pin_location $pin] -buffer_name eco_pin_delay_ -net_name eco_pin_net_]
    set instance [get_full_name $instance]
    set best ""
    foreach cell $::delay_cells {
      replace_cell [get_cells $instance] $cell
      set trial [dict get [read_pin_arrivals [list $name]] $name]
      if {$trial > $latest} {
        continue
      }
      set distance [expr {abs($trial - $middle)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $cell $distance $trial]
      }
    }
    if {$best eq ""} {
      remove_buffers [list [get_cells $instance]]
      puts [format "  %-24s %.3f ns, every delay cell would make it the latest" $name $arrival]
      continue
    }
    lassign $best cell distance trial
    replace_cell [get_cells $instance] $cell
    lappend ::changes [list added $instance $cell [format "ahead of %s, %.3f to %.3f ns" $name $arrival $trial]]
    puts [format "  %-24s %.3f to %.3f ns with %s" $name $arrival $trial $cell]
  }
  set after [read_pin_arrivals $pins]
  puts [format "Partition clock pins after the delay cells: %.3f ns apart" [pin_spread $after]]
}

# Hold ends that the repair left get a delay cell ahead of their pin
proc hold_fallback {} {
  if {[worst_slack -min] >= 0} {
    return
  }
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set ends [get_full_name $pin] $pin
  }
  dict for {name pin} $ends {
    set instance [insert_buffer -buffer_cell $::hold_cell -load_pins $pin \
                    -buffer_name eco_hold_delay_ -net_name eco_hold_net_]
    lappend ::changes [list added [get_full_name $instance] $::hold_cell "ahead of $name"]
  }
}

# Electrical repair bounded to the nets of the listed pins. Every other net
# and every cell but those nets' drivers is held for the repair, and clock
# nets are never opened, so that the repair neither resizes the clock trees
# nor reworks nets that meet their limits. A limit missed on a clock net
# stays for the report.
proc repair_electrical {pins} {
  set block [ord::get_db_block]
  set open_nets {}
  set open_insts {}
  foreach name $pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      stage_error "electrical repair: no pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      stage_error "electrical repair: no net on $name"
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL"} {
      stage_error "electrical repair: no database net [get_full_name $net]"
    }
    if {[$db_net getSigType] eq "CLOCK" || [llength [get_property $pin clocks]] > 0} {
      puts "Electrical repair: $name lies on a clock net, left as it is"
      continue
    }
    dict set open_nets [$db_net getName] 1
    foreach iterm [$db_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set open_insts [[$iterm getInst] getName] 1
      }
    }
  }
  puts "Electrical repair: [llength $pins] pins, [dict size $open_nets] nets and [dict size $open_insts] drivers open"
  if {[dict size $open_nets] == 0} {
    return
  }

  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set held_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $open_insts [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  repair_design
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
}

proc run_round {} {
  global work
  set round  $::env(ECO_ROUND)
  set mode   $::env(ECO_MODE)
  set corner $::env(ECO_CORNER)
  set fix    $::env(ECO_FIX)

  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
  read_db $::env(ECO_IN)

  # The port budgets at the mean clock arrival follow the parasitics in
  # force when the SDC is read
  read_spef $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $::sdc($mode)
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  set block [ord::get_db_block]
  set ::changes {}
  remove_fillers
  foreach instance [$block getInsts] {
    set name [$instance getName]
    set master_of($name) [[$instance getMaster] getName]
    set place_of($name) [list [$instance getLocation] [$instance getOrient]]
    set nets_of($name) [lmap iterm [$instance getITerms] {$iterm getNet}]
  }

  global_route -start_incremental

  # Edits
  if {"electrical" in $fix} {
    set stream [open $::env(ECO_ELECTRICAL)]
    set pins [read $stream]
    close $stream
    repair_electrical $pins
  }
  if {"setup" in $fix} {
    repair_timing -setup -setup_margin $::setup_margin -skip_cell_moves -skip_placing_again \
      -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
  }
  if {"hold" in $fix} {
    repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves -skip_placing_again
    hold_fallback
  }
  if {"pins" in $fix} {
    unset_timing_derate
    set stream [open $::env(ECO_PINS)]
    set pins [read $stream]
    close $stream
    balance_pins $pins
  }

  # Cells that the edits added, resized, moved or wired anew, and the nets
  # that they were and are on
  set changed {}
  set nets {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    set master [[$instance getMaster] getName]
    set now [lmap iterm [$instance getITerms] {$iterm getNet}]
    if {![info exists master_of($name)]} {
      if {[lsearch -index 1 $::changes $name] < 0} {
        lappend ::changes [list added $name $master "by the repair"]
      }
    } elseif {$master_of($name) ne $master} {
      if {[lsearch -index 1 $::changes $name] < 0} {
        lappend ::changes [list resized $name $master "from $master_of($name)"]
      }
    } elseif {$place_of($name) ne [list [$instance getLocation] [$instance getOrient]]} {
      lappend ::changes [list moved $name $master ""]
    } else {
      foreach old $nets_of($name) new $now {
        if {$old ne $new} {
          dict set nets $old 1
          dict set nets $new 1
        }
      }
      continue
    }
    lappend changed $instance
    foreach net $now {
      dict set nets $net 1
    }
    if {[info exists nets_of($name)]} {
      foreach net $nets_of($name) {
        dict set nets $net 1
      }
    }
  }
  foreach name [array names master_of] {
    if {[$block findInst $name] eq "NULL"} {
      stage_error "round $round removed $name, whose nets this stage would not route again"
    }
  }

  # A net that the extraction joins to only some of its loads is routed
  # again as it stands
  if {"opens" in $fix} {
    set stream [open $::env(ECO_OPENS)]
    set drivers [read $stream]
    close $stream
    foreach pin $drivers {
      set instance [$block findInst [file dirname $pin]]
      if {$instance eq "NULL"} {
        stage_error "extraction open at $pin: no such instance"
      }
      set net [[$instance findITerm [file tail $pin]] getNet]
      if {$net eq "NULL"} {
        stage_error "extraction open at $pin: the pin has no net"
      }
      dict set nets $net 1
      lappend ::changes [list rerouted $pin [$net getName] "net open in the extraction"]
    }
  }
  puts "Round $round: [llength $changed] cells changed, [dict size $nets] nets to route again"

  # Placement of the changed cells alone
  set locked {}
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && $instance ni $changed} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }

  # Their nets are routed again
  set routed 0
  foreach net [dict keys $nets] {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr routed
  }
  global_route -end_incremental
  detailed_route -output_drc $work/round_${round}_route_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Router violations of the whole level
  drt::check_drc -output_file $work/round_${round}_drc.rpt -marker_name ECO_DRC -fixed_pairs off
  set category [$block findMarkerCategory ECO_DRC]
  set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  set antennas [check_antennas -report_file $work/round_${round}_antennas.rpt]

  write_db $::env(ECO_OUT)
  set stream [open $::env(ECO_RESULT) w]
  puts $stream [dict create changes $::changes nets $routed drc $violations antennas $antennas]
  close $stream
  puts "Round $round: $violations router violations, $antennas antenna violations"
}

if {[info exists ::env(ECO_ROUND)]} {
  run_round
  exit 0
}

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

set threads [ord::thread_count]

# One script on the layout tool, or on another, in a session of its own,
# with the given variables added to the environment
proc session {script log variables {tool ""}} {
  if {$tool eq ""} {
    set tool [info nameofexecutable]
  }
  set saved {}
  dict for {name value} $variables {
    if {[info exists ::env($name)]} {
      dict set saved $name $::env($name)
    }
    set ::env($name) $value
  }
  set failed [catch {exec $tool -no_init -no_splash -threads $::threads -exit $script >& $log}]
  dict for {name value} $variables {
    if {[dict exists $saved $name]} {
      set ::env($name) [dict get $saved $name]
    } else {
      unset ::env($name)
    }
  }
  if {$failed} {
    set stream [open $log]
    set lines [lrange [split [read $stream] "\n"] end-20 end]
    close $stream
    puts [join $lines "\n"]
    stage_error "session $script failed, see $log"
  }
}

# Every mode and corner of one database, a session each
proc measure {odb tag} {
  global work
  set nominal $work/${tag}.spef
  session $::def_script $work/${tag}_def.log [list ODB $odb DEF $work/${tag}.def]
  session $::extract_script $work/${tag}_extract.log [list DEF $work/${tag}.def LEFS $::env(LEFS) SPEF $nominal] \
    $::env(EXTRACT_TOOL)
  foreach corner $::corners {
    set factor [dict get $::rc_scale $corner]
    set status [catch {exec python3 [file join $::script_dir scale_spef.py] --factor $factor \
                         $nominal $work/${tag}_${corner}.spef} message]
    if {$status} {
      stage_error "parasitics of $tag at the $corner corner: $message"
    }
  }

  set figures {}
  foreach mode $::modes {
    foreach corner $::corners {
      set result $work/${tag}_${mode}_${corner}.txt
      session $::measure_script $work/${tag}_${mode}_${corner}.log \
        [list ODB $odb SDC $::sdc($mode) LIBS $::env(LIBS_$corner) MODE $mode CORNER $corner RESULT $result \
              SPEF $work/${tag}_${corner}.spef]
      if {![file isfile $result]} {
        stage_error "no figures in $result"
      }
      set stream [open $result]
      dict set figures $mode,$corner [read $stream]
      close $stream
    }
  }

  # Every functional session must find the same partition clock pins
  set names ""
  foreach corner $::corners {
    set found [lsort [dict keys [dict get $figures func,$corner pins]]]
    if {$names ne "" && $found ne $names} {
      stage_error "partition clock pins differ between corners in $tag"
    }
    set names $found
  }
  return $figures
}

proc spread_of {figures mode corner} {
  set pins [dict get $figures $mode,$corner pins]
  if {[dict size $pins] == 0} {
    return ""
  }
  pin_spread [dict map {name value} $pins {lindex $value 1}]
}

# Kinds of violation of one mode and corner
proc violations {figures mode corner} {
  set item [dict get $figures $mode,$corner]
  set kinds {}
  if {[dict get $item setup_wns] < 0} {
    lappend kinds setup
  }
  if {[dict get $item hold_wns] < 0} {
    lappend kinds hold
  }
  foreach key {max_slew max_capacitance max_fanout} {
    if {[llength [dict get $item $key]] > 0 && "electrical" ni $kinds} {
      lappend kinds electrical
    }
  }
  if {[llength [dict get $item open_drivers]] > 0} {
    lappend kinds opens
  }
  set spread [spread_of $figures $mode $corner]
  if {$mode eq "func" && $corner in $::pin_corners && $spread ne "" && $spread > $::pin_limit} {
    lappend kinds pins
  }
  return $kinds
}

# Pins over an electrical limit, over every mode and corner. These carry no
# slack, so a round that mends only them leaves the worst excess as it was.
proc electrical_count {figures} {
  set count 0
  foreach mode $::modes {
    foreach corner $::corners {
      set item [dict get $figures $mode,$corner]
      foreach key {max_slew max_capacitance max_fanout} {
        incr count [llength [dict get $item $key]]
      }
    }
  }
  return $count
}

# Drivers whose nets the extraction leaves part open. Every mode and corner
# reads the same extraction.
proc open_count {figures} {
  llength [dict get $figures func,[lindex $::corners 0] open_drivers]
}

# Worst excess over the limits of one database: negative slack at any mode
# and corner, and the partition clock pins' spread beyond its limit
proc worst_excess {figures} {
  set excess 0.0
  foreach mode $::modes {
    foreach corner $::corners {
      set item [dict get $figures $mode,$corner]
      foreach key {setup_wns hold_wns} {
        set excess [expr {max($excess, -[dict get $item $key])}]
      }
      set spread [spread_of $figures $mode $corner]
      if {$mode eq "func" && $corner in $::pin_corners && $spread ne ""} {
        set excess [expr {max($excess, $spread - $::pin_limit)}]
      }
    }
  }
  return $excess
}

proc all_violations {figures} {
  set found {}
  foreach mode $::modes {
    foreach corner $::corners {
      set kinds [violations $figures $mode $corner]
      if {[llength $kinds]} {
        lappend found [list $mode $corner $kinds]
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Before
# ---------------------------------------------------------------------------

file delete -force $::env(REPORT) $::env(OUT_ODB)
set start [clock seconds]
set before [measure $::env(ODB) before]
set remaining [all_violations $before]

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

# A database is better than another when its worst excess is lower, or
# equal with fewer pins over an electrical limit or fewer extraction opens
proc better {figures than} {
  set excess [worst_excess $figures]
  set other  [worst_excess $than]
  if {$excess < $other - 1e-6} {
    return 1
  }
  if {$excess > $other + 1e-6} {
    return 0
  }
  expr {[electrical_count $figures] < [electrical_count $than] || [open_count $figures] < [open_count $than]}
}

# Each round mends the first mode and corner that still has a violation,
# with that corner alone loaded, and every mode and corner is measured again
# after it.
set current $::env(ODB)
set current_tag before
set figures $before
set trail   {}
set best    [list $::env(ODB) $before 0]
set idle    0
while {[llength $remaining] && [llength $trail] < $max_rounds} {
  set round [expr {[llength $trail] + 1}]
  lassign [lindex $remaining 0] mode corner fix
  set pins_file $work/round_${round}_pins.txt
  set stream [open $pins_file w]
  puts $stream [dict keys [dict get $figures func,$corner pins]]
  close $stream
  set electrical_file $work/round_${round}_electrical.txt
  set stream [open $electrical_file w]
  set item [dict get $figures $mode,$corner]
  puts $stream [lsort -unique [concat [dict get $item max_slew] [dict get $item max_capacitance] \
                                       [dict get $item max_fanout]]]
  close $stream
  set opens_file $work/round_${round}_opens.txt
  set stream [open $opens_file w]
  puts $stream [dict get $item open_drivers]
  close $stream

  set out $work/round_$round.odb
  set result $work/round_$round.txt
  file delete -force $out $result
  puts "Round $round: $fix in $mode mode at the $corner corner"
  session [file normalize [info script]] $work/round_$round.log \
    [list ECO_ROUND $round ECO_MODE $mode ECO_CORNER $corner ECO_FIX $fix ECO_IN $current \
          ECO_SPEF $work/${current_tag}_${corner}.spef \
          ECO_OUT $out ECO_RESULT $result ECO_PINS $pins_file ECO_ELECTRICAL $electrical_file \
          ECO_OPENS $opens_file]
  if {![file isfile $out] || ![file isfile $result]} {
    stage_error "round $round wrote no database"
  }
  set stream [open $result]
  set outcome [read $stream]
  close $stream
  if {[dict get $outcome drc] != 0} {
    stage_error "round $round left [dict get $outcome drc] router violations, see $work/round_${round}_drc.rpt"
  }
  set measured [measure $out round_$round]

  # A round that mends one corner can spoil another, and in shift mode its
  # edits can move the register nearest the mean clock arrival, from which
  # the port budgets count, onto another clock pin. A round that is no
  # better than the best database so far is still followed by one more
  # round from its own database. The stage keeps the best database it has
  # seen, and stops after two rounds in a row that gain nothing on it.
  lappend trail [list $round $mode $corner $fix $outcome [worst_excess $measured]]
  set figures $measured
  set current $out
  set current_tag round_$round
  set remaining [all_violations $figures]
  if {[better $measured [lindex $best 1]]} {
    set best [list $out $measured $round]
    set idle 0
  } else {
    puts [format "Round %d gains nothing: worst excess %.3f ns against %.3f ns of the best so far" \
            $round [worst_excess $measured] [worst_excess [lindex $best 1]]]
    incr idle
    if {$idle >= 2} {
      break
    }
  }
  if {![llength [dict get $outcome changes]]} {
    break
  }
}

# The rounds up to the best database make the result; later ones are dropped
lassign $best current figures best_round
set rounds  [lrange $trail 0 [expr {$best_round - 1}]]
set dropped {}
foreach item [lrange $trail $best_round end] {
  lassign $item round mode corner fix outcome excess
  lappend dropped [list $round $mode $corner $fix $excess [worst_excess $figures]]
}
set remaining [all_violations $figures]

if {[llength $remaining]} {
  puts "WARNING: still violated after [llength $rounds] rounds: $remaining"
}
file copy -force $current $::env(OUT_ODB)

# The copy keeps the routed database's date, which would leave the finish
# stage behind it looking current
file mtime $::env(OUT_ODB) [clock seconds]
set after $figures
set minutes [expr {([clock seconds] - $start) / 60.0}]

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

set lines {}
proc emit {text} {
  lappend ::lines $text
}
proc rule {} {
  emit [string repeat - 104]
}
set section 0
proc section {title} {
  incr ::section
  emit ""
  emit "$::section. $title"
  rule
}

emit "Closing ECO of $::env(LEVEL)"
emit "Routed database     $::env(ODB)"
emit "ECO database        $::env(OUT_ODB)"
emit "Constraints         $sdc(func) (func), $sdc(shift) (shift)"
emit "Parasitics          $::env(RULES), cut resistances of $::env(TECH_LEF), capacitance x1.12 slow, x0.88 fast"
emit [format "Run time            %.1f min" $minutes]
emit "Extraction opens    [open_count $before] before: [join [dict get $before func,[lindex $corners 0] open_drivers] {, }]"
emit "                    [open_count $after] after: [join [dict get $after func,[lindex $corners 0] open_drivers] {, }]"
emit ""
if {![llength $rounds] && ![llength $remaining]} {
  emit "No mode or corner has a violation, so the routed database is written unchanged."
} elseif {[llength $remaining]} {
  emit "After [llength $rounds] round(s) of edits these are still violated:\
        [join [lmap item $remaining {join $item { }}] {; }]"
} else {
  emit "[llength $rounds] round(s) of edits mended every violation, and none is left."
}
foreach item $dropped {
  lassign $item round mode corner fix worse better
  emit [format "Round %d (%s in %s mode at the %s corner) was dropped: it left a worst excess of %.3f ns\
                against %.3f ns of the database kept." $round [join $fix {, }] $mode $corner $worse $better]
}

set stages [expr {[llength $rounds] ? {before after} : {before}}]

section "Slack (ns) and violating pins of the electrical limits, pins at the board's load in brackets"
emit [format "%-6s %-6s %-7s %9s %9s %9s %9s %10s %10s %8s" mode corner "" "setup WNS" "setup TNS" \
        "hold WNS" "hold TNS" slew cap fanout]
rule
foreach mode $modes {
  foreach corner $corners {
    foreach stage $stages {
      set item [dict get [set $stage] $mode,$corner]
      set limits {}
      foreach key {max_slew max_capacitance} {
        lappend limits [format "%d (%d)" [llength [dict get $item $key]] [llength [dict get $item ${key}_port]]]
      }
      emit [format "%-6s %-6s %-7s %9.3f %9.3f %9.3f %9.3f %10s %10s %8d" $mode $corner $stage \
              [dict get $item setup_wns] [dict get $item setup_tns] [dict get $item hold_wns] \
              [dict get $item hold_tns] {*}$limits [llength [dict get $item max_fanout]]]
    }
  }
}
rule

set pins [lsort [dict keys [dict get $before func,slow pins]]]
if {[llength $pins]} {
  section "Partition clock pins in functional mode, without derates (ns from the clock's edge)"
  set text [format "%-24s %-9s" pin clock]
  foreach corner $corners {
    foreach stage $stages {
      append text [format " %11s" "$corner $stage"]
    }
  }
  emit $text
  rule
  foreach name $pins {
    set text [format "%-24s %-9s" $name [lindex [dict get $before func,slow pins $name] 0]]
    foreach corner $corners {
      foreach stage $stages {
        append text [format " %11.3f" [lindex [dict get [set $stage] func,$corner pins $name] 1]]
      }
    }
    emit $text
  }
  rule
  set text [format "%-34s" "spread (limit $pin_limit at [join $pin_corners { and }])"]
  foreach corner $corners {
    foreach stage $stages {
      append text [format " %11.3f" [spread_of [set $stage] func $corner]]
    }
  }
  emit $text
  rule
}

section "Instances added, resized or moved (pin arrivals as the round estimated them before routing)"
emit [format "%-5s %-8s %-24s %-22s %s" round change instance cell note]
rule
set count 0
foreach item $rounds {
  lassign $item round mode corner fix outcome
  foreach change [dict get $outcome changes] {
    emit [format "%-5d %-8s %-24s %-22s %s" $round {*}$change]
    incr count
  }
}
if {$count == 0} {
  emit "none"
}
rule

section "Router after each round"
emit [format "%-5s %-6s %-6s %-24s %12s %12s %12s" round mode corner mended "nets routed" violations antennas]
rule
foreach item $rounds {
  lassign $item round mode corner fix outcome
  emit [format "%-5d %-6s %-6s %-24s %12d %12d %12d" $round $mode $corner [join $fix ", "] \
          [dict get $outcome nets] [dict get $outcome drc] [dict get $outcome antennas]]
}
if {![llength $rounds]} {
  emit "no round ran"
}
rule

set stream [open $::env(REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
