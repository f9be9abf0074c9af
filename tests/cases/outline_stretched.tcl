# The die is cut to 1,100 um high, which is off the outline of the settings and wider than 2.1:1
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 1100 * [$block getDbUnitsPerMicron]}]]
