# Stage 2, floorplan

source flow/settings.tcl
set stage_input $pnr_dir/1_synth.odb
source flow/open.tcl
source flow/constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the frozen core and put the margins on the site grid
foreach library [[ord::get_db] getLibs] {
    set site_object [$library findSite $site]
    if {$site_object ne "NULL"} {
        set site_step [$site_object getWidth]
        set row_step [$site_object getHeight]
    }
}
set site_width [expr {double($site_step) / $dbu}]
set row_height [expr {double($row_step) / $dbu}]
if {round($core_width * $dbu) % $site_step != 0 || round($core_height * $dbu) % $row_step != 0} {
    error "floorplan: frozen core $core_width x $core_height um is off the $site_width um site and $row_height um row grid"
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, frozen core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]
puts [format "floorplan: utilization %.2f%% (cells and macros over the core), outline sized for %.0f%%" \
    $utilization [expr {100 * $core_utilization}]]

# Draw the outline, rows and tracks
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# Find a macro by its instance name
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}

proc snap_up {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_at {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient R0
    $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.2f %.2f" [$inst getName] $x $y]
}

# Place the two macro rows along the south and west core edges
set core_x $margin_x
set core_y $margin_y
set row_y [snap_up [expr {$core_y + $macro_edge}] $core_y $row_height]
set row_top $row_y
foreach row [list $macro_row_a $macro_row_b] {
    set column_x [snap_up [expr {$core_x + $macro_edge}] $core_x $site_width]
    set tallest 0.0
    foreach pattern $row {
        set inst [find_macro $pattern]
        lassign [macro_size $inst] width height
        place_at $inst $column_x $row_y
        set column_x [snap_up [expr {$column_x + $width + $macro_channel}] $core_x $site_width]
        set tallest [expr {max($tallest, $height)}]
    }
    set row_top [expr {$row_y + $tallest}]
    set row_y [snap_up [expr {$row_top + $macro_channel}] $core_y $row_height]
}
set macro_rows_right [expr {$column_x - $macro_channel}]

# Place the head RAMs as islands in the lower half of the logic band, with
# two channels of chainer logic at their west, head_gap channels between
# them and head_rise channels below them
set band_y [expr {$row_top + $macro_channel}]
set head_y [snap_up [expr {$band_y + $head_rise * $macro_channel}] $core_y $row_height]
set head_x [snap_up [expr {$core_x + $macro_edge + 2 * $macro_channel}] $core_x $site_width]
foreach pattern $head_macros {
    set inst [find_macro $pattern]
    lassign [macro_size $inst] width height
    place_at $inst $head_x $head_y
    set head_x [snap_up [expr {$head_x + $width + $head_gap * $macro_channel}] $core_x $site_width]
}

# Keep cells out of the macro rows' channels, where routes to the macro pins run.
# The blockage is soft, so that repair buffers may still use it.
set soft [odb::dbBlockage_create $block \
    [expr {round($core_x * $dbu)}] [expr {round($core_y * $dbu)}] \
    [expr {round(($macro_rows_right + $macro_halo) * $dbu)}] [expr {round(($row_top + $macro_halo) * $dbu)}]]
$soft setSoft

# Cut rows around the macros and place taps
tapcell -distance 14 -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins in port order
proc expand_ports {names} {
    set ports {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend ports "$base\[$bit\]"
            }
        } else {
            lappend ports $name
        }
    }
    return $ports
}

foreach {group centre} [list $north_hit_ports $hit_pins_centre $north_cand_ports $cand_pins_centre] {
    set ports [expand_ports $group]
    set x [expr {$core_x + $centre * $core_width - ([llength $ports] - 1) * $north_pin_pitch / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer $north_pin_layer -location [list $x $die_height] -pin_size {0.28 2.0} -force_to_die_boundary
        set x [expr {$x + $north_pin_pitch}]
    }
}
set y [expr {$core_y + $core_height - $west_pins_top}]
foreach port [expand_ports $west_ports] {
    place_pin -pin_name $port -layer $west_pin_layer -location [list 0 $y] -pin_size {2.0 0.30} -force_to_die_boundary
    set y [expr {$y - $west_pin_pitch}]
}
if {$y < $band_y} {
    error "floorplan: west pins reach below the logic band"
}

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$} -power
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$} -ground
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The met5 straps reach the die edge and become the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_met4_width -pitch $strap_met4_pitch -offset [expr {$strap_met4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $strap_met5_width -pitch $strap_met5_pitch -offset [expr {$strap_met5_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The met5 straps run over the SRAMs and drop onto their met4 rings
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# List the feed points at both ends of every met5 strap that reaches the die
# edges, in the form of the sign-off configuration, which must be updated when
# the outline changes
set feed [open $pnr_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
    set heights {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met5" && [$sbox getDX] == [[$block getDieArea] dx]} {
                lappend heights [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}]
            }
        }
    }
    set points {}
    foreach y [lsort -real -unique $heights] {
        lappend points [format {["met5", 1.0, %.2f], ["met5", %.2f, %.2f]} $y [expr {$die_width - 1.0}] $y]
    }
    puts $feed "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "floorplan: [llength $points] $net_name straps fed at both ends"
}
close $feed

# Swap every flop for its scan twin
source flow/scan_replace.tcl
global_connect

# Write the floorplan
write_db $pnr_dir/2_floorplan.odb
write_def $pnr_dir/2_floorplan.def
