# Picture of a routed level with the cells that an ECO added highlighted,
# drawn from its DEF
# Environment: DRAW_LEFS (technology first), DRAW_DEF, DRAW_PNG,
# DRAW_RESOLUTION (um per pixel), DRAW_CELLS (name pattern of the ECO's cells)

foreach lef $::env(DRAW_LEFS) {
    read_lef $lef
}
read_def $::env(DRAW_DEF)

set count [select -type Inst -name $::env(DRAW_CELLS) -highlight 0]
if {$count == 0} {
    error "draw_eco: no cell matches $::env(DRAW_CELLS)"
}
puts "draw_eco: $count cells highlighted"

set die [[ord::get_db_block] getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $dbu}]
save_image -area $area -resolution $::env(DRAW_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Tracks/Pref false} -display_option {Tracks/Non\ Pref false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(DRAW_PNG)
