# Picture of the named cells alone in a placed layout, from its DEF, drawn by the open viewer without a display

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Wires would hide the cells, so this session's copy drops them all.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# The viewer highlights only with a window, so the cells that the patterns do not name are
# dropped as well, and the picture shows the named ones alone in their rows.
foreach inst [$block getInsts] {
  if {[string match BLOCK* [[$inst getMaster] getType]]} {
    continue
  }
  set keep 0
  foreach pattern $::env(PICTURE_KEEP) {
    if {[string match $pattern [$inst getName]]} {
      set keep 1
    }
  }
  if {!$keep} {
    odb::dbInst_destroy $inst
  }
}
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
