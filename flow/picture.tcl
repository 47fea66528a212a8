# Layout picture

source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)
set height $::env(PICTURE_HEIGHT)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $view_dir/$master.lef
}
read_def $def_file

# Scale the die to the picture height
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]
set resolution [expr {$die_height / $height}]

# Outline each island of spare cells, where the layout has them, as a region
# of this session, 10 um outside its cells so that it shows at this scale
set islands [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9_]+?)_(\d{3}_|tie)} [$inst getName] -> island]} {
        set box [$inst getBBox]
        if {[dict exists $islands $island]} {
            lassign [dict get $islands $island] x0 y0 x1 y1
            dict set islands $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
dict for {island box} $islands {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block picture_$island]
    odb::dbBox_create $region [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
puts "picture: [dict size $islands] spare islands outlined"

# Draw cells, macros and pins without the supply nets
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts [format "picture: wrote %s at %.2f um a pixel" $image $resolution]
