# Layout picture

source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $view_dir/$master.lef
}
read_def $def_file

# Draw cells, macros and pins without the supply nets
save_image -resolution 2.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "picture: wrote $image"
