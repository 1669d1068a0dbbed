# Widens the die of a placed top by a tenth, for lane_outline.py to refuse
#   CQE_ODB     placed top database
#   CQE_OUTPUT  database to write
read_db $::env(CQE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {round([$die dx] * 1.1)}]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
write_db $::env(CQE_OUTPUT)
