# Stage 1, netlist

set stage_input ""
source flow/open.tcl

read_verilog $build_dir/synth/$top.v
link_design $top

# Count what synthesis built
set cell_count 0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
    incr cell_count
    if {[[$inst getMaster] isSequential]} {
        incr flop_count
    }
}
puts "synth: $cell_count instances, $flop_count sequential"

write_db $pnr_dir/1_synth.odb
