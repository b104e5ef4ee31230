# Writes a copy of the placed database on the die of the first outlines (2.16 um margin all round), which the
# layout check must refuse as not 3:2.
# Environment: LAYOUT_LEFS, LAYOUT_DB, OLD_DIE_DB
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {round(2.16 * $dbu)}]
$block setDieArea [odb::Rect [expr {[$core xMin] - $margin}] [expr {[$core yMin] - $margin}] \
  [expr {[$core xMax] + $margin}] [expr {[$core yMax] + $margin}]]
write_db $::env(OLD_DIE_DB)
