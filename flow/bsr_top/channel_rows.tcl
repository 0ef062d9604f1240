# ---------------------------------------------------------------------------
# channel_rows.tcl : channel rows restored for the clock tree
# ---------------------------------------------------------------------------

# The tree builder needs rows in the channels for the clocks' west branch,
# and with none it spreads its cells over a millimetre. Each row that was
# cut at the column for placement is joined again from its two pieces.
set block [ord::get_db_block]
set rows  [dict create]
foreach row [$block getRows] {
  dict set rows [$row getName] $row
}
set restored 0
dict for {name west} $rows {
  if {![string match *_west $name]} continue
  set east_name "[string range $name 0 end-5]_east"
  if {![dict exists $rows $east_name]} continue
  set east [dict get $rows $east_name]
  set site  [$west getSite]
  set width [$site getWidth]
  lassign [$west getOrigin] x y
  set count [expr {([[$east getBBox] xMax] - $x) / $width}]
  set orient    [$west getOrient]
  set direction [$west getDirection]
  set spacing   [$west getSpacing]
  odb::dbRow_destroy $west
  odb::dbRow_destroy $east
  odb::dbRow_create $block [string range $name 0 end-5] $site $x $y $orient $direction $count $spacing
  incr restored
}
puts "Channel rows restored: $restored"
