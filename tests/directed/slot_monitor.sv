// Held slots of the ingress

module slot_monitor;

  // A slot is held when the chainer's hold request keeps its word back. The
  // specification allows at most one held slot in 17, so two held slots
  // must lie at least 17 slots apart. The monitor counts the slots, the
  // words taken and the held slots from the core reset's release, and
  // prints an error for every pair of held slots that lie closer.
  int unsigned slots;
  int unsigned words;
  int unsigned held;
  int unsigned last_held;
  int unsigned closest;
  int unsigned close_pairs;

  initial begin
    slots = 0;
    words = 0;
    held = 0;
    closest = 0;
    close_pairs = 0;
  end

  always @(posedge godwit_trg_tb.dut.u_ingress.clk) begin
    if (godwit_trg_tb.dut.u_ingress.rst_n && !godwit_trg_tb.dut.u_ingress.slot_start) begin
      // The last cycle of a slot decides the next slot's word
      slots++;
      if (godwit_trg_tb.dut.u_ingress.pop0 || godwit_trg_tb.dut.u_ingress.pop1)
        words++;
      if (godwit_trg_tb.dut.u_ingress.hold) begin
        if (held > 0) begin
          if (closest == 0 || slots - last_held < closest)
            closest = slots - last_held;
          if (slots - last_held < 17) begin
            close_pairs++;
            if (close_pairs <= 10)
              $display("ERROR: slot monitor: held slots %0d and %0d lie %0d slots apart, fewer than 17",
                       last_held, slots, slots - last_held);
          end
        end
        held++;
        last_held = slots;
      end
    end
  end

  final begin
    $display("slot monitor: %0d slots, %0d words taken, %0d held slots, the closest two %0d slots apart, %0d pairs closer than 17",
             slots, words, held, closest, close_pairs);
  end

endmodule
