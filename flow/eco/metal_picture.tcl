# Picture of a metal-only fix: the changed nets' wires and the cells they join, in a window of the
# fixed layout, drawn by the open viewer without a display

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set listing [open $::env(PICTURE_NETS)]
set changed [dict create]
foreach name [split [string trim [read $listing]] "\n"] {
  dict set changed $name 1
}
close $listing

# Every other wire, the grid and the blockages would hide the fix, so this session's copy drops them.
set joined [dict create]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[dict exists $changed [$net getName]]} {
    foreach iterm [$net getITerms] {
      dict set joined [[$iterm getInst] getName] 1
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {![string match BLOCK* [[$inst getMaster] getType]] && ![dict exists $joined [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
