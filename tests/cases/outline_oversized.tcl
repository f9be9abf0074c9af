# The die is raised to 1,400 um high, which is off the outline of the settings, narrower than 1.9:1 and over the die-area goal
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 1400 * [$block getDbUnitsPerMicron]}]]
