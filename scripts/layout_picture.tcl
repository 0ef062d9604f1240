# ---------------------------------------------------------------------------
# layout_picture.tcl : picture of a layout from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution 2.5 $::env(PNG)
