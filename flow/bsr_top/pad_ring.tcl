# ---------------------------------------------------------------------------
# pad_ring.tcl : pad ring from the pad plan, pads found by query
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] pad_plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Pad instances
# ---------------------------------------------------------------------------

# A signal pad is the pad cell on the net of its port
proc port_pad {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port $port is not in the netlist"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad cell"
}

# Supply pads carry no signal. They are dealt out by master, a pad whose
# name holds the edge's name first, else in name order.
set supply_pads {}
dict for {kind master} $::supply_masters {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  dict set supply_pads $kind [lsort $found]
}

# ---------------------------------------------------------------------------
# Anchors
# ---------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "antenna_channel"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set column [[lindex $partitions 0] getBBox]

# Coordinates in um along the edge: y for west and east, x for north and south
proc anchor_position {anchor partitions column core dbu} {
  lassign $anchor kind index
  switch $kind {
    partition {
      set box [[lindex $partitions $index] getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    channel {
      set upper [[lindex $partitions $index] getBBox]
      set lower [[lindex $partitions [expr {$index + 1}]] getBBox]
      return [expr {([$upper yMin] + [$lower yMax]) / 2.0 / $dbu}]
    }
    west   { return [expr {([$core xMin] + [$column xMin]) / 2.0 / $dbu}] }
    column { return [expr {([$column xMin] + [$column xMax]) / 2.0 / $dbu}] }
    east   { return [expr {([$column xMax] + [$core xMax]) / 2.0 / $dbu}] }
  }
  error "unknown pad anchor $anchor"
}

# ---------------------------------------------------------------------------
# I/O rows
# ---------------------------------------------------------------------------

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set io_length $::env(IO_LENGTH)

make_fake_io_site -name IOLibSite  -width 1          -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Free length of each row between the corner cells, on the 1 um I/O site
set row_start [expr {$io_offset + $io_length}]
set row_end(west)  [expr {floor(double([$die yMax]) / $dbu - $row_start)}]
set row_end(east)  $row_end(west)
set row_end(north) [expr {floor(double([$die xMax]) / $dbu - $row_start)}]
set row_end(south) $row_end(north)

# ---------------------------------------------------------------------------
# Pads
# ---------------------------------------------------------------------------

# Groups are laid out in plan order. Each is centred on its anchor unless
# that would overlap the group before it, and a supply pad keeps a filler's
# gap to any other pad, since some supply pads break the kit's rules where
# they abut.
set bond_pads {}
foreach edge {west east south north} {
  set descending [expr {$edge in {west east}}]
  set row        IO_[string toupper $edge]
  set placements {}
  set cursor     0.0
  set previous   ""
  foreach {anchor pads} [dict get $::pad_plan $edge] {
    set centre [anchor_position $anchor $partitions $column $core $dbu]
    if {$descending} {
      set centre [expr {$row_end($edge) + $row_start - $centre}]
    }
    set start [expr {ceil($centre - [pad_edge_length [list $anchor $pads]] / 2.0)}]
    if {$previous eq ""} {
      set start [expr {max($start, $row_start)}]
    } else {
      set start [expr {max($start, $cursor + $::supply_gap)}]
    }
    foreach pad $pads {
      if {$previous ne "" && ([dict exists $::supply_masters $pad] || [dict exists $::supply_masters $previous])} {
        set start [expr {max($start, $cursor + $::supply_gap)}]
      }
      lappend placements $pad $start
      set cursor   [expr {$start + $::pad_width}]
      set start    $cursor
      set previous $pad
    }
  }

  # Positions count from the row's start, from the north on the west and
  # east edges. Pads past the row's end move back, each only as far as its
  # neighbour needs.
  set limit $row_end($edge)
  set moved {}
  set following ""
  foreach {start pad} [lreverse $placements] {
    if {$following ne "" && ([dict exists $::supply_masters $pad] || [dict exists $::supply_masters $following])} {
      set limit [expr {$limit - $::supply_gap}]
    }
    set start [expr {min($start, $limit - $::pad_width)}]
    set moved [linsert $moved 0 $pad $start]
    set limit $start
    set following $pad
  }
  if {[lindex $moved 1] < $row_start} {
    error "the $edge pads do not fit between the corners"
  }
  set placements $moved

  foreach {pad start} $placements {
    if {[dict exists $::supply_masters $pad]} {
      set queue [dict get $supply_pads $pad]
      if {[llength $queue] == 0} {
        error "no $pad pad left for the $edge edge"
      }
      set pick [lsearch -glob $queue *$edge*]
      set pick [expr {$pick < 0 ? 0 : $pick}]
      set inst [$block findInst [lindex $queue $pick]]
      dict set supply_pads $pad [lreplace $queue $pick $pick]
    } else {
      set inst [port_pad $block $pad]
    }
    if {$descending} {
      set location [expr {$row_end($edge) + $row_start - $start - $::pad_width}]
    } else {
      set location $start
    }
    place_pad -row $row -location [format %.3f $location] [$inst getName]
    lappend bond_pads [$inst getName]
  }
}

dict for {kind queue} $supply_pads {
  if {[llength $queue] > 0} {
    error "[llength $queue] $kind pads are left over from the pad plan"
  }
}

# ---------------------------------------------------------------------------
# Corners, fillers and bond pads
# ---------------------------------------------------------------------------

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# The pad cells' own supply rings join by abutment through the fillers, on
# the nets that the core ring and the I/O supply pads give them
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# The bond pads carry the port pins
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] $bond_pads

remove_io_rows
