// Power window monitor

`timescale 1ns/1ps

module power_window_monitor;

  int unsigned edges = 0;
  int unsigned hits = 0;
  int unsigned markers = 0;
  int unsigned first_hit_edge = 0;
  int unsigned last_hit_edge = 0;
  int unsigned last_marker_edge = 0;
  realtime     first_hit_ns = -1.0;
  realtime     last_hit_ns = -1.0;
  realtime     last_marker_ns = -1.0;
  int          hits_taken = 0;
  int          markers_taken = 0;

  // Sample the handshakes 1 ns after the falling edge. The bench drives valid
  // on the falling edge and ready moves only on the rising one, so both are
  // still here, where a sample on the rising edge would race the netlist's flops.
  always @(negedge godwit_trg_tb.dut.clk_core) begin
    #1;
    hits_taken = 0;
    markers_taken = 0;
    if (godwit_trg_tb.dut.hit0_valid === 1'b1 && godwit_trg_tb.dut.hit0_ready === 1'b1) begin
      if (godwit_trg_tb.dut.hit0_data[4])
        markers_taken++;
      else
        hits_taken++;
    end
    if (godwit_trg_tb.dut.hit1_valid === 1'b1 && godwit_trg_tb.dut.hit1_ready === 1'b1) begin
      if (godwit_trg_tb.dut.hit1_data[4])
        markers_taken++;
      else
        hits_taken++;
    end
  end

  // count the rising edges and note those that take a word
  always @(posedge godwit_trg_tb.dut.clk_core) begin
    edges++;
    if (hits_taken > 0) begin
      if (hits == 0) begin
        first_hit_edge = edges;
        first_hit_ns = $realtime;
      end
      last_hit_edge = edges;
      last_hit_ns = $realtime;
      hits += hits_taken;
    end
    if (markers_taken > 0) begin
      last_marker_edge = edges;
      last_marker_ns = $realtime;
      markers += markers_taken;
    end
    hits_taken = 0;
    markers_taken = 0;
  end

  final begin
    $display("WINDOW first_hit %0d %0.3f", first_hit_edge, first_hit_ns);
    $display("WINDOW last_hit %0d %0.3f", last_hit_edge, last_hit_ns);
    $display("WINDOW last_marker %0d %0.3f", last_marker_edge, last_marker_ns);
    $display("WINDOW words %0d %0d", hits, markers);
    $display("WINDOW end %0d %0.3f", edges, $realtime);
  end

endmodule
