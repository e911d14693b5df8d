// ECO 1 logic on the frozen netlist

// The ports are nets of release 1.1's routed netlist. Register outputs come
// from their flops' QN pins (suffix _n). The *_d_old inputs are the D nets
// of the ring registers whose next state changes, and the *_d outputs
// replace them. flow/eco1_insert.py binds every port.
module eco1_logic (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic [2:0]  clk_dp,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic [2:0]  synced_n,
  input  logic        ring_in_valid,
  input  logic        ring_out_ready,
  input  logic [7:0]  packet_addr_n,
  input  logic [1:0]  byte_index_n,
  input  logic        packet_ours_n,
  input  logic        packet_write_n,
  input  logic        write_low1_n,
  input  logic        ring_in_ready_n,
  input  logic        ring_out_valid_n,
  input  logic        skid_valid_n,
  input  logic        load_request_n,
  input  logic        request_n,
  input  logic        ack_sync_n,
  input  logic        read_high6_n,
  input  logic [7:0]  ring_out_d_old,
  input  logic [7:0]  skid_byte_d_old,
  input  logic        read_high6_d_old,
  input  logic [2:0]  grp_valid_n,
  input  logic [5:0]  grp_kind_n,
  input  logic [2:0]  grp_reg_n,
  input  logic [8:0]  grp_nbyp_n,
  output logic [7:0]  ring_out_d,
  output logic [7:0]  skid_byte_d,
  output logic        read_high6_d
);

  // Resets as the reset block gives them
  logic core_rst_n;
  logic ring_rst_sync_n;
  logic core_rst_ring_n;

  assign core_rst_n      = test_mode ? rst_n : synced_n[0];
  assign ring_rst_sync_n = test_mode ? ring_rst_n : synced_n[1];
  assign core_rst_ring_n = test_mode ? rst_n : synced_n[2];

  // Lane counts
  logic [95:0] lane_bins;

  for (genvar i = 0; i < 3; i++) begin : g_lane
    ec_bin_count u_bin_count (
      .clk       (clk_dp[i]),
      .rst_n     (core_rst_n),
      .grp_valid (~grp_valid_n[i]),
      .grp_kind  (~grp_kind_n[2*i +: 2]),
      .grp_reg   (~grp_reg_n[i]),
      .grp_nbyp  (~grp_nbyp_n[3*i +: 3]),
      .count     (lane_bins[32*i +: 32])
    );
  end

  eco1_ring u_ring (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .handshake_clear  (~ring_rst_sync_n & ~core_rst_ring_n),
    .in_fire          (ring_in_valid & ~ring_in_ready_n),
    .out_free         (ring_out_valid_n | ring_out_ready),
    .packet_addr      (~packet_addr_n),
    .byte_index       (~byte_index_n),
    .packet_ours      (~packet_ours_n),
    .packet_write     (~packet_write_n),
    .write_low1       (~write_low1_n),
    .skid_valid       (~skid_valid_n),
    .load_pending     (~load_request_n | ~request_n | ~ack_sync_n),
    .read_high6       (~read_high6_n),
    .ring_out_d_old   (ring_out_d_old),
    .skid_byte_d_old  (skid_byte_d_old),
    .read_high6_d_old (read_high6_d_old),
    .lane_bins        (lane_bins),
    .ring_out_d       (ring_out_d),
    .skid_byte_d      (skid_byte_d),
    .read_high6_d     (read_high6_d)
  );

endmodule

// Ring node additions
module eco1_ring (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        handshake_clear,
  input  logic        in_fire,
  input  logic        out_free,
  input  logic [7:0]  packet_addr,
  input  logic [1:0]  byte_index,
  input  logic        packet_ours,
  input  logic        packet_write,
  input  logic        write_low1,
  input  logic        skid_valid,
  input  logic        load_pending,
  input  logic        read_high6,
  input  logic [7:0]  ring_out_d_old,
  input  logic [7:0]  skid_byte_d_old,
  input  logic        read_high6_d_old,
  input  logic [95:0] lane_bins,
  output logic [7:0]  ring_out_d,
  output logic [7:0]  skid_byte_d,
  output logic        read_high6_d
);

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CONTROL  = 8'h02;
  localparam logic [7:0] ADDR_FEATURES = 8'h09;
  localparam logic [7:0] ADDR_BINS     = 8'h0A;

  // Capture request and its handshake
  logic capture_request;
  logic capture_request_sync;
  logic capture_ack;
  logic capture_ack_sync;
  logic capture_take;
  logic capture_write;
  logic capture_pending;
  logic [95:0] snapshot;

  assign capture_write = in_fire & (byte_index == 2'd3) & packet_ours & packet_write &
                         (packet_addr == ADDR_CONTROL) & write_low1;
  assign capture_pending = capture_request | capture_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (handshake_clear) begin
      capture_request <= 1'b0;
    end else if (capture_ack_sync) begin
      capture_request <= 1'b0;
    end else if (capture_write) begin
      capture_request <= 1'b1;
    end
  end

  ec_sync u_capture_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (capture_request),
    .q     (capture_request_sync)
  );

  assign capture_take = core_rst_n & capture_request_sync & ~capture_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      capture_ack <= 1'b0;
    end else if (capture_take) begin
      capture_ack <= 1'b1;
    end else if (~capture_request_sync) begin
      capture_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_take) begin
      snapshot <= lane_bins;
    end
  end

  ec_sync u_capture_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (capture_ack),
    .q     (capture_ack_sync)
  );

  // Read value of the new and changed addresses
  logic        address_new;
  logic [15:0] value_new;

  always_comb begin
    address_new = (packet_addr == ADDR_CONTROL) | (packet_addr == ADDR_FEATURES);
    value_new = 16'd0;
    if (packet_addr == ADDR_CONTROL) begin
      value_new = {14'd0, capture_pending, load_pending};
    end
    if (packet_addr == ADDR_FEATURES) begin
      value_new = 16'h0001;
    end
    for (int i = 0; i < 3; i++) begin
      if (packet_addr == ADDR_BINS + 8'(2 * i)) begin
        address_new = 1'b1;
        value_new = capture_pending ? 16'd0 : snapshot[32 * i +: 16];
      end
      if (packet_addr == ADDR_BINS + 8'(2 * i + 1)) begin
        address_new = 1'b1;
        value_new = capture_pending ? 16'd0 : snapshot[32 * i + 16 +: 16];
      end
    end
  end

  // High byte register. Release 1.1 keeps only bit 6, which stands for the
  // ID's bits 7, 6, 5, 3 and 2 (0xEC), since bits 4, 1 and 0 read 0 at
  // every old address.
  logic       high_load;
  logic [7:0] high_old;
  logic [7:0] read_high;

  assign high_load = in_fire & (byte_index == 2'd2);
  assign high_old = (packet_addr == ADDR_ID) ? 8'hEC : 8'h00;

  always_ff @(posedge ring_clk) begin
    if (high_load) begin
      read_high[7] <= address_new ? value_new[15] : high_old[7];
      read_high[5] <= address_new ? value_new[13] : high_old[5];
      read_high[4] <= address_new ? value_new[12] : high_old[4];
      read_high[3] <= address_new ? value_new[11] : high_old[3];
      read_high[2] <= address_new ? value_new[10] : high_old[2];
      read_high[1] <= address_new ? value_new[9] : high_old[1];
      read_high[0] <= address_new ? value_new[8] : high_old[0];
    end
  end

  assign read_high[6] = read_high6;
  assign read_high6_d = (high_load & address_new) ? value_new[14] : read_high6_d_old;

  // Returned bytes of the new addresses, in front of the output and skid registers
  logic       replace_new;
  logic       low_byte;
  logic       high_byte;
  logic [7:0] byte_new;

  // The high byte of every read comes from the new register, so that the
  // returned byte follows the RTL's register bit for bit
  assign replace_new = in_fire & packet_ours & ~packet_write;
  assign low_byte = replace_new & address_new & (byte_index == 2'd2);
  assign high_byte = replace_new & (byte_index == 2'd3);
  assign byte_new = low_byte ? value_new[7:0] : read_high;

  assign ring_out_d = (out_free & ~skid_valid & (low_byte | high_byte)) ? byte_new : ring_out_d_old;
  assign skid_byte_d = (~out_free & (low_byte | high_byte)) ? byte_new : skid_byte_d_old;

endmodule
