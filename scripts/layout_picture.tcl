# ---------------------------------------------------------------------------
# layout_picture.tcl : picture of a layout from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Microns a pixel; a routed layout needs a coarser picture to stay small
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.5}]
save_image -resolution $resolution $::env(PNG)
