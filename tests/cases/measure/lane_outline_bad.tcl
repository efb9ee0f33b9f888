# Deliberately bad lane outline: the die 20 um wider than the plan

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { [$die xMax] + 20000 }] [$die yMax]]
write_db $::env(CASE_OUTPUT)
