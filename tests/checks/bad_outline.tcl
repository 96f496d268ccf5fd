# The grid database with its die cut back to the old outline, 2.16 um around
# the core, which is 1.58:1

read_db $::env(OUT_DIR)/2_4_grid.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 2.16]
$block setDieArea [odb::new_Rect [expr {[$core xMin] - $margin}] [expr {[$core yMin] - $margin}] \
    [expr {[$core xMax] + $margin}] [expr {[$core yMax] + $margin}]]
write_db $::env(BAD_DB)
