// ACTIVE with a late acknowledge synchronizer

module active_late;

  bobbio_ec_tb bench ();

  // Hold the first stage of the load acknowledge's synchronizer one ring_clk
  // edge late at every change of its input, as a metastable flop can resolve
  int   late_edges = 0;
  logic held = 1'b0;
  logic held_value;

  always @(posedge bench.ring_clk) begin
    if (held) begin
      release bench.dut.u_ring.u_ack_sync.meta;
      held = 1'b0;
    end else if (bench.dut.u_ring.u_ack_sync.d !== bench.dut.u_ring.u_ack_sync.meta) begin
      held_value = bench.dut.u_ring.u_ack_sync.meta;
      force bench.dut.u_ring.u_ack_sync.meta = held_value;
      held = 1'b1;
      late_edges++;
    end
  end

  final $display("ACTIVE LATE: acknowledge resolved late on %0d ring_clk edges", late_edges);

endmodule
