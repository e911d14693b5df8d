// AV1 multi-symbol range coder

module ec_av1_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [39:0] cmd,
  input  logic        room,
  output logic        cmd_ready,
  output logic        pk_valid,
  output logic [4:0]  pk_count,
  output logic [16:0] pk_value,
  output logic        pk_flush,
  output logic        busy
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    SELECT,
    EMIT
  } stage_t;

  // hold the command in the dispatch register

  stage_t      state;
  stage_t      state_hold;
  stage_t      state_next;
  logic [39:0] disp_cmd;
  logic [9:0]  disp_index;
  logic [3:0]  disp_entry;
  logic        room_q;
  logic        accept;
  logic        cmd_fresh;
  logic [39:0] fetch_cmd;

  assign accept = cmd_valid & cmd_ready;

  // The lane sends the word from its holding register in the cycle after the
  // handshake. The first fetch works from that copy, and the dispatch
  // register takes it at the end of the first fetch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_fresh <= 1'b0;
    end else begin
      cmd_fresh <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_fresh) begin
      disp_cmd <= cmd;
    end
  end

  assign fetch_cmd = cmd_fresh ? cmd : disp_cmd;

  // decode the command class
  logic is_sym;
  logic is_raw;
  logic is_term;
  logic is_load;
  logic is_dump;
  logic is_addr;
  logic fetch_sym;
  logic fetch_raw;
  logic fetch_dump;

  assign is_sym = disp_cmd[39:38] == 2'b01;
  assign is_raw = disp_cmd[39:36] == 4'b1000;
  assign is_term = disp_cmd[39:36] == 4'b1001;
  assign is_load = disp_cmd[39:36] == 4'b1101;
  assign is_dump = disp_cmd[39:36] == 4'b1110;
  assign is_addr = disp_cmd[39:36] == 4'b1111;
  assign fetch_sym = fetch_cmd[39:38] == 2'b01;
  assign fetch_raw = fetch_cmd[39:36] == 4'b1000;
  assign fetch_dump = fetch_cmd[39:36] == 4'b1110;

  // split the fields
  logic [8:0]  sym_word;
  logic [2:0]  sym_slot;
  logic [1:0]  sym_class;
  logic [3:0]  sym_last;
  logic [3:0]  sym_symbol;
  logic        sym_adapt;
  logic [3:0]  raw_last;
  logic [15:0] raw_bins;
  logic [2:0]  load_chunk;
  logic [31:0] load_data;
  logic [9:0]  dump_words;

  assign sym_word = disp_cmd[37:29];
  assign sym_slot = disp_cmd[28:26];
  assign sym_class = disp_cmd[25:24];
  assign sym_last = disp_cmd[23:20];
  assign sym_symbol = disp_cmd[19:16];
  assign sym_adapt = disp_cmd[15];
  assign raw_last = disp_cmd[35:32];
  assign raw_bins = disp_cmd[15:0];
  assign load_chunk = disp_cmd[34:32];
  assign load_data = disp_cmd[31:0];
  assign dump_words = disp_cmd[18:9];

  // track multi-cycle commands
  logic raw_bit_last;
  logic fetch_raw_more;
  logic dump_word_last;
  logic entry_last;
  logic fetch_go;
  logic select_final;
  logic emit_go;
  logic dump_done;

  assign raw_bit_last = disp_index[3:0] == raw_last;
  assign fetch_raw_more = fetch_raw & (disp_index[3:0] != fetch_cmd[35:32]);
  assign dump_word_last = disp_index == dump_words - 10'd1;
  assign entry_last = disp_entry == 4'hF;

  // Only later RAW bits wait for room here, because the first bit and every
  // other command were admitted by cmd_ready, which already saw room.
  assign fetch_go = (state == FETCH) & ~(fetch_raw & (disp_index != 10'd0) & ~room_q);
  assign select_final = (state == SELECT) & ~is_dump & ~(is_raw & ~raw_bit_last);
  assign emit_go = (state == EMIT) & room_q;
  assign dump_done = emit_go & entry_last & dump_word_last;

  // next stage without a new command, which overrides it
  always_comb begin
    state_hold = state;
    case (state)
      FETCH: begin
        if (fetch_go) begin
          state_hold = SELECT;
        end
      end
      SELECT: begin
        if (is_dump) begin
          state_hold = EMIT;
        end else if (is_raw & ~raw_bit_last) begin
          state_hold = FETCH;
        end else begin
          state_hold = IDLE;
        end
      end
      EMIT: begin
        if (emit_go & entry_last & dump_word_last) begin
          state_hold = IDLE;
        end else if (emit_go & entry_last) begin
          state_hold = FETCH;
        end
      end
      default: begin
        state_hold = IDLE;
      end
    endcase
  end

  always_comb begin
    if (accept) begin
      state_next = FETCH;
    end else begin
      state_next = state_hold;
    end
  end

  // Ready is registered, so it is raised only for an edge at which the
  // dispatch register is sure to be free: idle, or the select cycle of the
  // last operation of its command.
  logic ready_next;

  assign ready_next = room_q & ~accept & ((state_hold == IDLE) | (fetch_go & ~fetch_dump & ~fetch_raw_more));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      room_q <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      state <= state_next;
      room_q <= room;
      cmd_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      disp_index <= 10'd0;
    end else if ((state == SELECT) & is_raw & ~raw_bit_last) begin
      disp_index <= disp_index + 10'd1;
    end else if (emit_go & entry_last) begin
      disp_index <= disp_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      disp_entry <= 4'd0;
    end else if (emit_go) begin
      disp_entry <= disp_entry + 4'd1;
    end
  end

  // declare the pipeline registers

  logic         s2_code;
  logic         s2_term;
  logic         s2_write;
  logic [8:0]   s2_addr;
  logic [15:6]  s2_fl;
  logic [14:6]  s2_fh;
  logic [3:0]   s2_gap;
  logic [31:0]  s2_rate;
  logic [15:0]  s2_up;
  logic [15:0]  s2_down;
  logic [15:0]  s2_count;
  logic         s2_sym;
  logic [255:0] word_q;
  logic         s3_code;
  logic         s3_term;
  logic         s3_sym;
  logic         s3_top;
  logic [15:0]  s3_u;
  logic [15:0]  s3_v;
  logic [16:0]  s3_low_rng;

  // arbitrate the CDF store

  logic         read_req;
  logic [8:0]   read_addr;
  logic [8:0]   dump_addr;
  logic         sram_write;
  logic [8:0]   sram_addr;
  logic [1:0]   sram_ce;
  logic [255:0] rd_data [2];
  logic [2:0]   source_q;

  logic         wb_valid;
  logic         wb_pending;
  logic [8:0]   wb_addr;
  logic [255:0] wb_data;
  logic         wb_load;
  logic         wb_valid_next;
  logic [8:0]   wb_addr_next;
  logic         wb_pending_next;

  // Reads take the edge that ends a fetch cycle. A symbol reads only in its
  // first fetch, and a dump in its first from the command and later from its
  // own address register. The write-back register writes at the next edge
  // without a read, which comes before it can be loaded again, because
  // operations that read or write take two cycles in the dispatch register.
  logic         cmd_reads;
  logic         dump_refetch;

  assign cmd_reads = (cmd[39:38] == 2'b01) | (cmd[39:36] == 4'b1110);
  assign read_req = (cmd_fresh & cmd_reads) | dump_refetch;
  assign read_addr = ~cmd_fresh ? dump_addr : ((cmd[39:36] == 4'b1110) ? cmd[8:0] : cmd[37:29]);
  assign sram_write = wb_pending & ~read_req;
  assign sram_addr = read_req ? read_addr : wb_addr;
  assign sram_ce[0] = (read_req | sram_write) & ~sram_addr[8];
  assign sram_ce[1] = (read_req | sram_write) & sram_addr[8];

  // flag the later fetches of a dump one cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_refetch <= 1'b0;
    end else begin
      dump_refetch <= ~accept & (state_hold == FETCH) & is_dump;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_fresh) begin
      dump_addr <= cmd[8:0];
    end else if (emit_go & entry_last) begin
      dump_addr <= dump_addr + 9'd1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ec_cdf_sram u_cdf (
      .clk     (clk),
      .ce      (sram_ce[b]),
      .we      (sram_write),
      .addr    (sram_addr[7:0]),
      .wr_data (wb_data),
      .rd_data (rd_data[b])
    );
  end

  // Pick the lanes of the symbol in the fetch cycle, so that the word read
  // at its end passes only AND-OR selects with registered controls

  logic [3:0]   fetch_symbol;
  logic [3:0]   fetch_last;
  logic [1:0]   fetch_class;
  logic [3:0]   fetch_base;
  logic [3:0]   fetch_mask;
  logic [15:0]  fetch_bins;
  logic         fetch_raw_bit;
  logic [15:0]  fl_select;
  logic [15:0]  fh_select;
  logic [15:0]  count_select;
  logic         fl_top;
  logic         fl_half;
  logic         fh_half;

  assign fetch_symbol = fetch_cmd[19:16];
  assign fetch_last = fetch_cmd[23:20];
  assign fetch_class = fetch_cmd[25:24];
  assign fetch_mask = (4'd2 << fetch_class) - 4'd1;
  assign fetch_base = 4'({fetch_cmd[28:26], 1'b0} << fetch_class);
  assign fetch_bins = fetch_cmd[15:0];
  assign fetch_raw_bit = fetch_bins[fetch_cmd[35:32] - disp_index[3:0]];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      fl_select[j] <= fetch_sym & (fetch_symbol != 4'd0) & (4'(j) == fetch_base + fetch_symbol - 4'd1);
      fh_select[j] <= fetch_sym & (fetch_symbol != fetch_last) & (4'(j) == fetch_base + fetch_symbol);
      count_select[j] <= 4'(j) == fetch_base + fetch_mask;
    end
    fl_top <= fetch_sym ? (fetch_symbol == 4'd0) : ~fetch_raw_bit;
    fl_half <= ~fetch_sym & fetch_raw_bit;
    fh_half <= ~fetch_sym & ~fetch_raw_bit;
  end

  // Select the source of the word: forwarded, or the bank that was read
  always_ff @(posedge clk) begin
    if (read_req) begin
      source_q[0] <= ~(wb_valid_next & (wb_addr_next == read_addr)) & ~read_addr[8];
      source_q[1] <= ~(wb_valid_next & (wb_addr_next == read_addr)) & read_addr[8];
      source_q[2] <= wb_valid_next & (wb_addr_next == read_addr);
    end
  end

  logic [255:0] cdf_word;
  logic [15:0]  cdf_lane [16];
  logic [15:0]  sym_fl;
  logic [15:0]  sym_fh;
  logic [5:0]   sym_count;
  logic [1:0]   sym_rate;
  logic [15:0]  up_mask;
  logic [15:0]  down_mask;
  logic [15:0]  count_mask;
  logic [3:0]   slot_mask;

  assign cdf_word = ({256{source_q[0]}} & rd_data[0]) | ({256{source_q[1]}} & rd_data[1]) |
                    ({256{source_q[2]}} & wb_data);

  for (genvar j = 0; j < 16; j++) begin : g_lane
    assign cdf_lane[j] = cdf_word[16*j +: 16];
  end

  // select the bounds and counter
  always_comb begin
    sym_fl = {fl_top, fl_half, 14'd0};
    sym_fh = {1'b0, fh_half, 14'd0};
    sym_count = 6'd0;
    for (int j = 0; j < 16; j++) begin
      sym_fl = sym_fl | ({16{fl_select[j]}} & cdf_lane[j]);
      sym_fh = sym_fh | ({16{fh_select[j]}} & cdf_lane[j]);
      sym_count = sym_count | ({6{count_select[j]}} & cdf_lane[j][5:0]);
    end
  end

  // derive the rate minus 4
  assign sym_rate = {1'b0, |sym_count[5:4]} + {1'b0, sym_count[5]} + {1'b0, sym_last >= 4'd3};

  // mark the lanes that adapt
  assign slot_mask = (4'd2 << sym_class) - 4'd1;

  for (genvar j = 0; j < 16; j++) begin : g_mask
    logic [3:0] position;
    logic       in_slot;

    assign position = 4'(j) & slot_mask;
    assign in_slot = ((4'(j) >> ({1'b0, sym_class} + 3'd1)) == {1'b0, sym_slot}) & sym_adapt & is_sym;
    assign up_mask[j] = in_slot & (position < sym_symbol) & (position < sym_last);
    assign down_mask[j] = in_slot & (position >= sym_symbol) & (position < sym_last);
    assign count_mask[j] = in_slot & (position == slot_mask);
  end

  // register the bounds

  logic         issue_code;
  logic         issue_term;
  logic         issue_write;
  logic [8:0]   load_addr;
  logic [223:0] assembly;

  assign issue_code = (state == SELECT) & (is_sym | is_raw);
  assign issue_term = (state == SELECT) & is_term;
  assign issue_write = (state == SELECT) & ((is_sym & sym_adapt) | (is_load & (load_chunk == 3'd7)));

  // Forward from the write-back register on word address. It always holds
  // the newest contents of its word, written or not.
  assign wb_valid_next = wb_valid | wb_load;
  assign wb_addr_next = wb_load ? s2_addr : wb_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_code <= 1'b0;
      s2_sym <= 1'b0;
      s2_term <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s2_code <= issue_code;
      s2_sym <= issue_code & is_sym;
      s2_term <= issue_term;
      s2_write <= issue_write;
    end
  end

  // RAW bits take their bounds from the fetch-cycle flags, which leave every
  // lane select low
  always_ff @(posedge clk) begin
    if (issue_code) begin
      s2_fl <= sym_fl[15:6];
      s2_fh <= sym_fh[14:6];
      s2_gap <= is_raw ? {3'd0, fh_half} : (sym_last - sym_symbol);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      s2_addr <= is_sym ? sym_word : load_addr;
      s2_up <= up_mask;
      s2_down <= down_mask;
      s2_count <= count_mask;
    end
  end

  // Keep a copy of the rate, one-hot, for each pair of CDF lanes, so that no
  // flop drives the shifts of more than 32 bits. The copies are kept apart
  // through synthesis, which would otherwise merge them.
  for (genvar g = 0; g < 8; g++) begin : g_rate
    logic [3:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (issue_write) begin
        copy <= 4'd1 << sym_rate;
      end
    end

    assign s2_rate[4*g +: 4] = copy;
  end

  // The dump loads the word register from its select cycle too and then
  // sends it out from there.
  always_ff @(posedge clk) begin
    if (issue_write & is_load) begin
      word_q <= {load_data, assembly[223:0]};
    end else if (issue_write | ((state == SELECT) & is_dump)) begin
      word_q <= cdf_word;
    end
  end

  // keep the load address and assembly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_addr <= 9'd0;
    end else if ((state == SELECT) & is_addr) begin
      load_addr <= disp_cmd[8:0];
    end else if (issue_write & is_load) begin
      load_addr <= load_addr + 9'd1;
    end
  end

  // Chunk 7 goes straight to the word register and is not kept.
  for (genvar k = 0; k < 7; k++) begin : g_chunk
    always_ff @(posedge clk) begin
      if ((state == SELECT) & is_load & (load_chunk == 3'(k))) begin
        assembly[32*k +: 32] <= load_data;
      end
    end
  end

  // form the products and the adapted word

  logic [15:0]  rng;
  logic [15:0]  low;
  logic [16:0]  product_u;
  logic [16:0]  product_v;
  logic [16:0]  sum_u;
  logic [16:0]  sum_v;
  logic [255:0] adapted;

  // (rng >> 8) * (f >> 6) >> 1 plus 4 (N - s + 1) for u and 4 (N - s) for v,
  // with the constant added before the halving so that it joins the product
  assign product_u = rng[15:8] * s2_fl[14:6];
  assign product_v = rng[15:8] * s2_fh[14:6];
  assign sum_u = product_u + {9'd0, {1'b0, s2_gap} + 5'd1, 3'd0};
  assign sum_v = product_v + {10'd0, s2_gap, 3'd0};

  ec_av1_adapt u_adapt (
    .word    (word_q),
    .up      (s2_up),
    .down    (s2_down),
    .counter (s2_count),
    .rate    (s2_rate),
    .adapted (adapted)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_code <= 1'b0;
      s3_sym <= 1'b0;
      s3_term <= 1'b0;
    end else begin
      s3_code <= s2_code;
      s3_sym <= s2_sym;
      s3_term <= s2_term;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_code) begin
      s3_top <= s2_fl[15];
      s3_u <= sum_u[16:1];
      s3_v <= sum_v[16:1];
      s3_low_rng <= {1'b0, low} + {1'b0, rng};
    end
  end

  // load the write-back register
  assign wb_load = s2_write;
  assign wb_pending_next = wb_load | (wb_pending & ~sram_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_pending <= 1'b0;
    end else begin
      wb_valid <= wb_valid_next;
      wb_pending <= wb_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_load) begin
      wb_addr <= s2_addr;
      wb_data <= adapted;
    end
  end

  logic [16:0] low_sum;
  logic [15:0] rng_sum;
  logic [3:0]  shift;
  logic [31:0] low_wide;
  logic [16:0] term_end;
  logic        tile_first;

  // update low and range
  assign low_sum = s3_top ? {1'b0, low} : s3_low_rng - {1'b0, s3_u};
  assign rng_sum = s3_top ? rng - s3_v : s3_u - s3_v;

  // count leading zeros of the new range
  always_comb begin
    shift = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (rng_sum[i]) begin
        shift = 4'(15 - i);
      end
    end
  end

  assign low_wide = {15'd0, low_sum} << shift;

  // round low up to a multiple of 2^14 and set bit 14 to end the tile
  assign term_end = (({1'b0, low} + 17'h03FFF) & 17'h1C000) | 17'h04000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rng <= 16'h8000;
      low <= 16'h0000;
      tile_first <= 1'b1;
    end else if (s3_term) begin
      rng <= 16'h8000;
      low <= 16'h0000;
      tile_first <= 1'b1;
    end else if (s3_code) begin
      rng <= rng_sum << shift;
      low <= low_wide[15:0];
      tile_first <= 1'b0;
    end
  end

  // The bit above the 15-bit coding window of a tile is always 0, so the
  // first entry of a tile drops it and the stream matches od_ec byte for byte.
  logic        pk_valid_next;
  logic [15:0] dump_lane;

  assign dump_lane = word_q[255 - 16*disp_entry -: 16];
  assign pk_valid_next = emit_go | s3_term | (s3_code & ((shift != 4'd0) | low_sum[16]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_count <= 5'd0;
      pk_value <= 17'd0;
      pk_flush <= 1'b0;
    end else begin
      pk_valid <= pk_valid_next;
      if (emit_go) begin
        pk_count <= 5'd16;
        pk_value <= {1'b0, dump_lane};
        pk_flush <= dump_done;
      end else if (s3_term) begin
        pk_count <= 5'd2 - {4'd0, tile_first};
        pk_value <= {14'd0, term_end[16:14]};
        pk_flush <= 1'b1;
      end else if (s3_code) begin
        pk_count <= {1'b0, shift} - {4'd0, tile_first};
        pk_value <= {1'b0, low_wide[31:16]};
        pk_flush <= 1'b0;
      end
    end
  end

  // flag work in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= accept | (state_hold != IDLE) | issue_code | issue_term | issue_write | s2_code | s2_term | pk_valid_next | wb_pending_next;
    end
  end

  // check the SYM range update four edges after dispatch, three after its first fetch
  logic [2:0] sym_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_age <= 3'd0;
    end else begin
      sym_age <= {sym_age[1:0], cmd_fresh & fetch_sym};
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (sym_age[2] == s3_sym) else $error("SYM range update not four edges after dispatch");
      assert (!accept | (state == IDLE) | select_final) else $error("command accepted while the dispatch register is busy");
      assert (!wb_load | !wb_pending | sram_write) else $error("write-back register overwritten before its write");
    end
  end

endmodule
