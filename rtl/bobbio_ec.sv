// bobbio-ec top level

module bobbio_ec #(
  parameter int NUM_LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  // syntax-element inputs, west edge
  input  logic [NUM_LANES-1:0]    se_valid,
  output logic [NUM_LANES-1:0]    se_ready,
  input  logic [40*NUM_LANES-1:0] se_data,

  // bitstream outputs, east edge
  output logic [NUM_LANES-1:0]    bs_valid,
  input  logic [NUM_LANES-1:0]    bs_ready,
  output logic [NUM_LANES-1:0]    bs_last,
  output logic [64*NUM_LANES-1:0] bs_data,
  output logic [4*NUM_LANES-1:0]  bs_bytes,

  // configuration ring, south edge
  input  logic [7:0]              ring_in,
  input  logic                    ring_in_valid,
  output logic                    ring_in_ready,
  output logic [7:0]              ring_out,
  output logic                    ring_out_valid,
  input  logic                    ring_out_ready,

  // AV1 power control
  input  logic                    pwr_av1_iso,
  output logic                    pwr_av1_idle,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [2*NUM_LANES:0]    scan_in,
  output logic [2*NUM_LANES:0]    scan_out
);

  localparam int L = NUM_LANES;
  localparam int ISO_WIDTH = 27 * L;

  // ------------------------------------------------------------ resets and clocks

  logic core_rst_n;
  logic ring_rst_sync_n;
  logic core_rst_ring_n;
  logic av1_rst_n;
  logic av1_iso_sync;
  logic [1:0] cfg_format;
  logic       cfg_valid;
  logic       load_wait;

  ec_reset u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .pwr_av1_iso     (pwr_av1_iso),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .core_rst_ring_n (core_rst_ring_n),
    .av1_rst_n       (av1_rst_n),
    .av1_iso_sync    (av1_iso_sync)
  );

  // Keep the lanes' wake requests as nets, so that synthesis does not fold
  // the word on the port into the lanes' logic
  (* keep *) logic [L-1:0] dp_wake;
  (* keep *) logic [L-1:0] bac_wake;
  (* keep *) logic [L-1:0] av1_wake;
  logic [L-1:0] clk_dp;
  logic [L-1:0] clk_bac;
  logic [L-1:0] clk_av1;

  ec_clock_root #(
    .NUM_LANES (L)
  ) u_clock (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .av1_rst_n  (av1_rst_n),
    .test_mode  (test_mode),
    .cfg_format (cfg_format),
    .se_valid   (se_valid),
    .se_ready   (se_ready),
    .dp_wake    (dp_wake),
    .bac_wake   (bac_wake),
    .av1_wake   (av1_wake),
    .clk_dp     (clk_dp),
    .clk_bac    (clk_bac),
    .clk_av1    (clk_av1)
  );

  // ------------------------------------------------------------ lanes

  logic [L-1:0]   lane_idle;
  logic [L-1:0]   lane_open;
  logic [L-1:0]   lane_av1_idle;
  logic [L-1:0]   lane_av1_held;

  // copy links, indexed by source lane
  logic [L-1:0]   xfer_req;
  logic [L-1:0]   xfer_gnt;
  logic [L-1:0]   xfer_valid;
  logic [6*L-1:0] xfer_word;
  logic [64*L-1:0] xfer_data;
  logic [L-1:0]   xfer_last;

  // AV1 coder links, lane side
  logic [L-1:0]    av1_cmd_valid;
  logic [40*L-1:0] av1_cmd;
  logic [L-1:0]    av1_room;
  logic [L-1:0]    av1_cmd_ready;
  logic [L-1:0]    av1_pk_valid;
  logic [5*L-1:0]  av1_pk_count;
  logic [17*L-1:0] av1_pk_value;
  logic [L-1:0]    av1_pk_flush;
  logic [L-1:0]    av1_busy;

  for (genvar i = 0; i < L; i++) begin : g_lane

    localparam int PREV = (i + L - 1) % L;

    ec_lane #(
      .LANE (i)
    ) u_lane (
      .clk            (clk),
      .clk_dp         (clk_dp[i]),
      .clk_bac        (clk_bac[i]),
      .rst_n          (core_rst_n),
      .cfg_format     (cfg_format),
      .cfg_valid      (cfg_valid),
      .load_wait      (load_wait),
      .av1_iso        (av1_iso_sync),
      .se_valid       (se_valid[i]),
      .se_ready       (se_ready[i]),
      .se_data        (se_data[40*i +: 40]),
      .bs_valid       (bs_valid[i]),
      .bs_ready       (bs_ready[i]),
      .bs_last        (bs_last[i]),
      .bs_data        (bs_data[64*i +: 64]),
      .bs_bytes       (bs_bytes[4*i +: 4]),
      .dp_wake        (dp_wake[i]),
      .bac_wake       (bac_wake[i]),
      .av1_wake       (av1_wake[i]),
      .idle           (lane_idle[i]),
      .slice_open     (lane_open[i]),
      .av1_idle       (lane_av1_idle[i]),
      .av1_held       (lane_av1_held[i]),
      .xfer_out_req   (xfer_req[i]),
      .xfer_out_gnt   (xfer_gnt[i]),
      .xfer_out_valid (xfer_valid[i]),
      .xfer_out_word  (xfer_word[6*i +: 6]),
      .xfer_out_data  (xfer_data[64*i +: 64]),
      .xfer_out_last  (xfer_last[i]),
      .xfer_in_req    (xfer_req[PREV]),
      .xfer_in_gnt    (xfer_gnt[PREV]),
      .xfer_in_valid  (xfer_valid[PREV]),
      .xfer_in_word   (xfer_word[6*PREV +: 6]),
      .xfer_in_data   (xfer_data[64*PREV +: 64]),
      .xfer_in_last   (xfer_last[PREV]),
      .av1_cmd_valid  (av1_cmd_valid[i]),
      .av1_cmd        (av1_cmd[40*i +: 40]),
      .av1_room       (av1_room[i]),
      .av1_cmd_ready  (av1_cmd_ready[i]),
      .av1_pk_valid   (av1_pk_valid[i]),
      .av1_pk_count   (av1_pk_count[5*i +: 5]),
      .av1_pk_value   (av1_pk_value[17*i +: 17]),
      .av1_pk_flush   (av1_pk_flush[i]),
      .av1_busy       (av1_busy[i])
    );

  end

  // ------------------------------------------------------------ AV1 domain and clamps

  logic [L-1:0]    domain_cmd_ready;
  logic [L-1:0]    domain_pk_valid;
  logic [5*L-1:0]  domain_pk_count;
  logic [17*L-1:0] domain_pk_value;
  logic [L-1:0]    domain_pk_flush;
  logic [L-1:0]    domain_busy;
  logic [L-1:0]    domain_scan_out;
  logic [L-1:0]    av1_scan_out;

  (* keep_hierarchy *)
  ec_av1_domain #(
    .NUM_LANES (L)
  ) u_av1 (
    .clk_av1   (clk_av1),
    .rst_n     (av1_rst_n),
    .cmd_valid (av1_cmd_valid),
    .cmd       (av1_cmd),
    .room      (av1_room),
    .cmd_ready (domain_cmd_ready),
    .pk_valid  (domain_pk_valid),
    .pk_count  (domain_pk_count),
    .pk_value  (domain_pk_value),
    .pk_flush  (domain_pk_flush),
    .busy      (domain_busy),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2*L-1:L]),
    .scan_out  (domain_scan_out)
  );

  // Clamp every output of the domain, straight from the port
  (* keep_hierarchy *)
  ec_av1_iso #(
    .WIDTH (ISO_WIDTH)
  ) u_iso (
    .iso (pwr_av1_iso),
    .in  ({domain_scan_out, domain_busy, domain_pk_flush, domain_pk_value,
           domain_pk_count, domain_pk_valid, domain_cmd_ready}),
    .out ({av1_scan_out, av1_busy, av1_pk_flush, av1_pk_value,
           av1_pk_count, av1_pk_valid, av1_cmd_ready})
  );

  // ------------------------------------------------------------ configuration ring

  ec_ring #(
    .NUM_LANES (L)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .core_rst_ring_n (core_rst_ring_n),
    .ring_in         (ring_in),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_out        (ring_out),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .cfg_format      (cfg_format),
    .cfg_valid       (cfg_valid),
    .load_wait       (load_wait),
    .lanes_idle      (&lane_idle),
    .lanes_open      (|lane_open),
    .av1_held        (|lane_av1_held),
    .av1_iso         (av1_iso_sync)
  );

  // ------------------------------------------------------------ power status

  always_ff @(posedge clk) begin
    pwr_av1_idle <= cfg_valid & (cfg_format != 2'd3) & (&lane_av1_idle);
  end

  // ------------------------------------------------------------ scan

  // Chains on VDD are stitched by the flow and tied off here. The AV1
  // chains leave through the clamps.
  assign scan_out[L-1:0] = '0;
  assign scan_out[2*L-1:L] = av1_scan_out;
  assign scan_out[2*L] = 1'b0;

endmodule
