# Clock arrival at the port registers

source flow/settings.tcl

set corner $::env(SKEW_CORNER)
set def_file $::env(SKEW_DEF)
set spef_file $::env(SKEW_SPEF)
puts "skew: corner $corner, mode func, layout $def_file, parasitics $spef_file"

# Read one corner, with the SRAMs' typical views
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $view_dir/$master.lef
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $view_dir/$master.lib
}

# Read the routed layout and its extracted wires
read_def $def_file
read_spef $spef_file

# Time functional mode with the built clock tree
set ::clock_tree_built 1
source $sdc_func

# Collect every register clock pin by clock
set clock_of [dict create]
foreach clock {clk_core clk_cfg} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    puts "skew: $clock clocks [llength $pins] register pins"
    foreach pin $pins {
        dict set clock_of [get_full_name $pin] $clock
    }
}

# Find the registers at the ends of the port paths
set port_registers [dict create]
set others 0
set inputs [get_ports -filter "direction==input" {hit* cand_* cfg_*}]
set outputs [get_ports -filter "direction==output" {hit* cand_* cfg_*}]
puts "skew: [llength $inputs] input and [llength $outputs] output ports"
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set clock_pin ""
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[dict exists $clock_of [get_full_name $candidate]]} {
            set clock_pin [get_full_name $candidate]
        }
    }
    if {$clock_pin eq ""} {
        puts "skew: endpoint [get_full_name $pin] has no register clock pin"
        incr others
        continue
    }
    dict set port_registers $clock_pin input
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {![dict exists $clock_of $name]} {
        puts "skew: startpoint $name is no register clock pin"
        incr others
    } elseif {[dict exists $port_registers $name]} {
        dict set port_registers $name both
    } else {
        dict set port_registers $name output
    }
}
puts "skew: [dict size $port_registers] port registers, $others other path ends"

# Move one clock pin for the fault case, from its leaf of the tree onto the
# clock port's own net, so that it is clocked early
if {[info exists ::env(SKEW_MOVE_PIN)] && $::env(SKEW_MOVE_PIN) eq "1"} {
    set core_registers [dict filter $port_registers script {name kind} {
        expr {[dict get $clock_of $name] eq "clk_core"}
    }]
    set target [lindex [lsort [dict keys $core_registers]] 0]
    set iterm [sta::sta_to_db_pin [get_pins $target]]
    set leaf [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [[ord::get_db_block] findNet clk_core]
    puts "skew: clock pin $target moved from $leaf to clk_core"
}

# Report the arrival at every register clock pin, rising edge, late
foreach {name clock} $clock_of {
    set pin [get_pins $name]
    if {[dict exists $port_registers $name]} {
        set kind [dict get $port_registers $name]
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
        set kind macro
    } else {
        set kind inner
    }
    set arrival [get_property $pin arrival_max_rise]
    puts "arrival $clock $kind $arrival $name"
}
puts "skew: measured"
