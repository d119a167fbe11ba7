read_db $::env(FLOW_BUILD)/2_floorplan.odb
set block [ord::get_db_block]

# The die 20 um narrower than the outline of the RTL freeze
set die [$block getDieArea]
set narrower [odb::Rect]
$narrower init [$die xMin] [$die yMin] [expr {[$die xMax] - 20 * [$block getDbUnitsPerMicron]}] [$die yMax]
$block setDieArea $narrower

write_db $::env(BAD_BUILD)/2_floorplan.odb
