# Equivalence job for eqcheck

lassign $argv work_dir netlist liberty_files clock_gates base_stages reset
set in_dir $work_dir/in

# Copy the netlist with scan_out as an inner wire, because the RTL ties it low
set source [open $netlist]
set text [read $source]
close $source
set ports_found [regsub {,\s*scan_out\)} $text ")" text]
set wires_found [regsub {\n\s*output \[7:0\] scan_out;} $text "\n wire \[7:0\] scan_out;" text]
if {$ports_found != 1 || $wires_found != 1} {
    error "equiv: scan_out not found as the last port of $netlist"
}
set copy [open $in_dir/netlist.v w]
puts -nonewline $copy $text
close $copy

# Write the job
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'godwit_trg'"
puts $job "verilog_design2_top: 'godwit_trg'"
puts $job "liberty_files: \[[join [lmap file $liberty_files {string cat ' $file '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_core, clk_cfg\]"
puts $job "constants: {scan_en: 0}"
puts $job "control_rule: off"
# A netlist whose registers load through a multiplexer where the RTL gates
# their clock needs the library's clock gates read as enables
if {$clock_gates ne ""} {
    puts $job "clock_gates: $clock_gates"
}
puts $job "ignored_cells: \[sky130_fd_sc_hd__tapvpwrvgnd_1\]"
# A netlist laid out from an earlier synthesis takes that synthesis's
# stages as hints too
if {$base_stages ne ""} {
    puts $job "hints: \['in/stages', '$base_stages'\]"
} else {
    puts $job "hints: \['in/stages'\]"
}
# Start both designs from a reset of both domains, where the netlist comes
# from another synthesis than the reference's hints
if {$reset ne ""} {
    puts $job "reset: {rst_core_n: 0, rst_cfg_n: 0}"
    puts $job "reset_cycles: $reset"
}
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
puts $job "budget_wall_s: 1800"
puts $job "threads: 8"
close $job
puts "equiv: job written to $work_dir/job.yaml"
