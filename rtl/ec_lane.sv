// Coding lane

module ec_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        clk_dp,
  input  logic        clk_bac,
  input  logic        rst_n,
  input  logic [1:0]  cfg_format,
  input  logic        cfg_valid,
  input  logic        load_wait,
  input  logic        av1_iso,
  input  logic        se_valid,
  output logic        se_ready,
  input  logic [39:0] se_data,
  output logic        bs_valid,
  input  logic        bs_ready,
  output logic        bs_last,
  output logic [63:0] bs_data,
  output logic [3:0]  bs_bytes,
  output logic        dp_wake,
  output logic        bac_wake,
  output logic        av1_wake,
  output logic        idle,
  output logic        slice_open,
  output logic        av1_idle,
  output logic        av1_held,
  output logic        xfer_out_req,
  input  logic        xfer_out_gnt,
  output logic        xfer_out_valid,
  output logic [5:0]  xfer_out_word,
  output logic [63:0] xfer_out_data,
  output logic        xfer_out_last,
  input  logic        xfer_in_req,
  output logic        xfer_in_gnt,
  input  logic        xfer_in_valid,
  input  logic [5:0]  xfer_in_word,
  input  logic [63:0] xfer_in_data,
  input  logic        xfer_in_last,
  output logic        av1_cmd_valid,
  output logic [39:0] av1_cmd,
  output logic        av1_room,
  input  logic        av1_cmd_ready,
  input  logic        av1_pk_valid,
  input  logic [4:0]  av1_pk_count,
  input  logic [16:0] av1_pk_value,
  input  logic        av1_pk_flush,
  input  logic        av1_busy
);

  localparam logic [1:0] FORMAT_AV1 = 2'd3;

  logic        format_av1;
  logic        accept;
  logic        av1_wake_local;

  assign format_av1 = cfg_format == FORMAT_AV1;
  assign accept = se_valid & se_ready;

  // Input stage

  logic        accept_bins;
  logic        accept_av1;
  logic        word_valid;
  logic [39:0] word;
  logic        word_latency;
  logic        word_take;
  logic [2:0]  word_groups;
  logic [2:0]  decode_groups;
  logic        decode_pending;
  logic [2:0]  bin_groups;
  logic        bin_control;
  logic        stop;
  logic        av1_pending;

  ec_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_format    (cfg_format),
    .cfg_valid     (cfg_valid),
    .load_wait     (load_wait),
    .av1_iso       (av1_iso),
    .se_valid      (se_valid),
    .se_ready      (se_ready),
    .se_data       (se_data),
    .accept_bins   (accept_bins),
    .accept_av1    (accept_av1),
    .word_valid    (word_valid),
    .word          (word),
    .word_latency  (word_latency),
    .word_take     (word_take),
    .word_groups   (word_groups),
    .decode_groups (decode_groups),
    .bin_groups    (bin_groups),
    .bin_control   (bin_control),
    .stop          (stop),
    .av1_wake      (av1_wake_local),
    .av1_cmd_valid (av1_cmd_valid),
    .av1_cmd       (av1_cmd),
    .av1_cmd_ready (av1_cmd_ready),
    .av1_pending   (av1_pending),
    .av1_held      (av1_held)
  );

  // Binarizer

  logic        keep_going;
  logic        control_done;
  logic        bin_fire;
  logic        bin_busy;
  logic        bin_fresh;
  logic        control_save;
  logic        control_restore;
  logic        ctx_rd_en;
  logic [6:0]  ctx_rd_word;
  logic        grp_valid;
  logic [1:0]  grp_kind;
  logic        grp_reg;
  logic        grp_bin;
  logic [9:0]  grp_ctx;
  logic [2:0]  grp_nbyp;
  logic [3:0]  grp_byp;
  logic [15:0] grp_load;
  logic        grp_first;
  logic        grp_flush;

  // Groups ahead of an accepted word, and of one that may be accepted at
  // this edge, are never held back
  assign keep_going = word_latency | se_ready;

  ec_binarizer u_binarizer (
    .clk             (clk_dp),
    .rst_n           (rst_n),
    .cfg_format      (cfg_format),
    .word_valid      (word_valid),
    .word            (word),
    .word_take       (word_take),
    .word_groups     (word_groups),
    .stop            (stop),
    .keep_going      (keep_going),
    .control_done    (control_done),
    .groups_left     (bin_groups),
    .decode_groups   (decode_groups),
    .decode_pending  (decode_pending),
    .fire            (bin_fire),
    .busy            (bin_busy),
    .fresh           (bin_fresh),
    .control_save    (control_save),
    .control_restore (control_restore),
    .ctx_rd_en       (ctx_rd_en),
    .ctx_rd_word     (ctx_rd_word),
    .grp_valid       (grp_valid),
    .grp_kind        (grp_kind),
    .grp_reg         (grp_reg),
    .grp_bin         (grp_bin),
    .grp_ctx         (grp_ctx),
    .grp_nbyp        (grp_nbyp),
    .grp_byp         (grp_byp),
    .grp_load        (grp_load),
    .grp_first       (grp_first),
    .grp_flush       (grp_flush)
  );

  assign bin_control = control_save | control_restore;

  // Context store

  logic [63:0] ctx_rd_data;
  logic        ctx_wr_en;
  logic [6:0]  ctx_wr_addr;
  logic [63:0] ctx_wr_data;
  logic [63:0] ctx_wr_mask;
  logic        bac_busy;
  logic        drained;
  logic        quiet;
  logic        store_hold;
  logic        store_busy;

  assign drained = ~grp_valid & ~bac_busy;

  // A save into this lane may start once nothing is left that must be coded
  assign quiet = drained & ~bin_fire & ~bin_fresh & ~decode_pending & ~word_latency & ~se_ready;

  ec_ctx_store u_store (
    .clk             (clk),
    .clk_dp          (clk_dp),
    .rst_n           (rst_n),
    .bin_rd_en       (ctx_rd_en),
    .bin_rd_word     (ctx_rd_word),
    .rd_data         (ctx_rd_data),
    .bac_wr_en       (ctx_wr_en),
    .bac_wr_word     (ctx_wr_addr),
    .bac_wr_data     (ctx_wr_data),
    .bac_wr_mask     (ctx_wr_mask),
    .save_request    (control_save),
    .restore_request (control_restore),
    .drained         (drained),
    .quiet           (quiet),
    .control_done    (control_done),
    .hold            (store_hold),
    .busy            (store_busy),
    .xfer_out_req    (xfer_out_req),
    .xfer_out_gnt    (xfer_out_gnt),
    .xfer_out_valid  (xfer_out_valid),
    .xfer_out_word   (xfer_out_word),
    .xfer_out_data   (xfer_out_data),
    .xfer_out_last   (xfer_out_last),
    .xfer_in_req     (xfer_in_req),
    .xfer_in_gnt     (xfer_in_gnt),
    .xfer_in_valid   (xfer_in_valid),
    .xfer_in_word    (xfer_in_word),
    .xfer_in_data    (xfer_in_data),
    .xfer_in_last    (xfer_in_last)
  );

  // Binary arithmetic coder

  logic        bac_pk_valid;
  logic [4:0]  bac_pk_count;
  logic [16:0] bac_pk_value;
  logic        bac_pk_flush;

  ec_bac u_bac (
    .clk         (clk_bac),
    .rst_n       (rst_n),
    .cfg_format  (cfg_format),
    .grp_valid   (grp_valid),
    .grp_kind    (grp_kind),
    .grp_reg     (grp_reg),
    .grp_bin     (grp_bin),
    .grp_ctx     (grp_ctx),
    .grp_nbyp    (grp_nbyp),
    .grp_byp     (grp_byp),
    .grp_load    (grp_load),
    .grp_first   (grp_first),
    .grp_flush   (grp_flush),
    .ctx_rd_data (ctx_rd_data),
    .ctx_wr_en   (ctx_wr_en),
    .ctx_wr_addr (ctx_wr_addr),
    .ctx_wr_data (ctx_wr_data),
    .ctx_wr_mask (ctx_wr_mask),
    .pk_valid    (bac_pk_valid),
    .pk_count    (bac_pk_count),
    .pk_value    (bac_pk_value),
    .pk_flush    (bac_pk_flush),
    .busy        (bac_busy)
  );

  // Packer entries from the coder of the active format

  logic        pk_valid;
  logic [4:0]  pk_count;
  logic [16:0] pk_value;
  logic        pk_flush;
  logic        pk_room;
  logic        pk_empty;

  always_comb begin
    if (format_av1) begin
      pk_valid = av1_pk_valid;
      pk_count = av1_pk_count;
      pk_value = av1_pk_value;
      pk_flush = av1_pk_flush;
    end else begin
      pk_valid = bac_pk_valid;
      pk_count = bac_pk_count;
      pk_value = bac_pk_value;
      pk_flush = bac_pk_flush;
    end
  end

  assign stop = ~pk_room | store_hold;
  assign av1_room = pk_room;

  logic        word_out_valid;
  logic        word_out_ready;
  logic [63:0] word_out_data;
  logic        word_out_last;
  logic [3:0]  word_out_bytes;
  logic        out_empty;

  ec_packer u_packer (
    .clk       (clk_dp),
    .rst_n     (rst_n),
    .in_valid  (pk_valid),
    .in_count  (pk_count),
    .in_value  (pk_value),
    .in_flush  (pk_flush),
    .room      (pk_room),
    .empty     (pk_empty),
    .out_valid (word_out_valid),
    .out_ready (word_out_ready),
    .out_data  (word_out_data),
    .out_last  (word_out_last),
    .out_bytes (word_out_bytes)
  );

  ec_output u_output (
    .clk      (clk_dp),
    .rst_n    (rst_n),
    .in_valid (word_out_valid),
    .in_ready (word_out_ready),
    .in_data  (word_out_data),
    .in_last  (word_out_last),
    .in_bytes (word_out_bytes),
    .bs_valid (bs_valid),
    .bs_ready (bs_ready),
    .bs_data  (bs_data),
    .bs_last  (bs_last),
    .bs_bytes (bs_bytes),
    .empty    (out_empty)
  );

  // Clock requests for the edge after next

  // The root adds the word on the port to dp_wake and av1_wake, beside its
  // enable flops, because se_valid arrives late in the cycle and must not
  // pass through the lane on its way there.
  assign dp_wake = word_valid | bin_busy | grp_valid | bac_busy | ~pk_empty | ~out_empty | av1_busy | av1_pk_valid | store_busy;
  assign bac_wake = bin_busy | grp_valid | bac_busy;
  assign av1_wake = (format_av1 & (av1_pending | (~av1_cmd_ready & ~av1_iso))) | av1_busy | av1_pk_valid;
  assign av1_wake_local = av1_wake | (format_av1 & accept);

  // Lane status

  // Leave the word on the port out of idle. The ring stops every lane
  // (load_wait) for a cycle before it takes a load.
  assign idle = ~word_valid & ~av1_pending & ~bin_busy & ~bin_control & ~grp_valid & ~bac_busy & pk_empty & out_empty & ~av1_busy & ~av1_pk_valid & ~store_busy & ~xfer_out_req;
  assign av1_idle = ~av1_pending & ~av1_busy & ~av1_pk_valid;

  // Track the open slice or tile from the accepted commands. A load waits
  // while one is open, since the coder keeps its range and low across it.
  logic command_opens;
  logic command_closes;

  always_comb begin
    if (format_av1) begin
      command_opens = (se_data[39:38] == 2'b01) | (se_data[39:36] == 4'b1000);
      command_closes = se_data[39:36] == 4'b1001;
    end else begin
      command_opens = ((se_data[39:38] == 2'b00) & (se_data[37:35] != 3'd7)) | (se_data[39:36] == 4'b1000) |
                      ((se_data[39:36] == 4'b1001) & ~se_data[0]);
      command_closes = (se_data[39:36] == 4'b1001) & se_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_open <= 1'b0;
    end else if (accept) begin
      slice_open <= (slice_open | command_opens) & ~command_closes;
    end
  end

  // ---------------------------------------------------------------- latency checks
  // Every accepted word that gives groups has its first group registered
  // by E0+3, so it is seen on grp_first at E0+4 at the latest.

  logic [2:0]  first_count;
  logic [1:0]  first_age [4];
  logic        first_seen;

  assign first_seen = grp_valid & grp_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_count <= 3'd0;
    end else begin
      first_count <= first_count + {2'd0, accept_bins} - {2'd0, first_seen};
    end
  end

  logic [1:0]  first_age_next [4];
  logic [2:0]  first_slot;

  assign first_slot = first_count - {2'd0, first_seen};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (first_seen) begin
        first_age_next[i] = (i < 3) ? first_age[(i + 1) % 4] : 2'd0;
      end else begin
        first_age_next[i] = first_age[i];
      end
      if (first_age_next[i] != 2'd3) begin
        first_age_next[i] = first_age_next[i] + 2'd1;
      end
      if (accept_bins & (first_slot == 3'(i))) begin
        first_age_next[i] = 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      first_age[i] <= first_age_next[i];
    end
  end

  logic av1_direct;
  logic av1_from_held;

  assign av1_direct = av1_cmd_valid & av1_cmd_ready & ~av1_pending;
  assign av1_from_held = av1_cmd_valid & av1_cmd_ready & av1_pending;

  a_bac_first_group: assert property (@(posedge clk) disable iff (!rst_n)
    !((first_count != 3'd0) && (first_age[0] == 2'd3)) || first_seen)
    else $error("lane %0d: first bin group later than E0+3", LANE);

  a_bac_pending: assert property (@(posedge clk) disable iff (!rst_n)
    !((first_count == 3'd4) && accept_bins && !first_seen))
    else $error("lane %0d: more than four words wait for a first group", LANE);

  a_av1_dispatch: assert property (@(posedge clk) disable iff (!rst_n || av1_iso)
    !$past(accept_av1 && !av1_direct) || av1_from_held)
    else $error("lane %0d: AV1 command not dispatched by E0+1", LANE);

endmodule
