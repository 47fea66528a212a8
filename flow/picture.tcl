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

# Draw cells, macros and pins without the supply nets
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts [format "picture: wrote %s at %.2f um a pixel" $image $resolution]
