// Word gates held open

module gates_open;

  // Every register behind these gates holds through its own load
  // multiplexer, so the records must not change with the gates open. A wrong
  // update that a gate would hide until its word opens for another reason
  // then acts in every cycle. The register file's gates stay as they are,
  // because its registers load on every edge of their gated clock.

  // Open the age and home words
  for (genvar word = 0; word < 32; word++) begin : g_word
    initial begin
      force godwit_trg_tb.dut.u_chainer.g_age_word[word].u_gate.enable = 1'b1;
      force godwit_trg_tb.dut.u_chainer.u_homes.g_word[word].u_gate.enable = 1'b1;
    end
  end

  // Open the replayed word
  initial begin
    force godwit_trg_tb.dut.u_delay.u_gate_replay.enable = 1'b1;
    $display("gates open: age map, home map and replayed word");
  end

endmodule
