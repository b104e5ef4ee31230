# LAYOUT PICTURE
# Environment: LAYOUT_LEFS, LAYOUT_DEF, IMAGE_FILE
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# The supply straps and the grid's M9 pins would cover the cells, so they are left out of the picture
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  }
}

# Cells under a pixel are not drawn, so the picture is drawn at 0.1 um a pixel and scaled down afterwards
save_image -resolution 0.1 $::env(IMAGE_FILE)
