foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# an explicit area, because an offscreen session has no window size to take it from
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $scale} }]

save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
