# LAYOUT PICTURE
# Environment: LAYOUT_LEFS, LAYOUT_DEF, IMAGE_FILE
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# The supply straps would cover the cells, so they are left out of the picture
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}
save_image -resolution 0.5 $::env(IMAGE_FILE)
