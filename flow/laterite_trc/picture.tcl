# Picture of a placed level from its DEF, drawn by the open viewer without a display

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The display controls need a window, so the supply wiring that would hide the cells is taken
# out of this session's copy instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image {*}$area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
