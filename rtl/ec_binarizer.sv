// Binarizer

module ec_binarizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  cfg_format,
  input  logic        word_valid,
  input  logic [39:0] word,
  output logic        word_take,
  output logic [2:0]  word_groups,
  input  logic        stop,
  input  logic        keep_going,
  input  logic        control_done,
  output logic [2:0]  groups_left,
  output logic [2:0]  decode_groups,
  output logic        decode_pending,
  output logic        fire,
  output logic        busy,
  output logic        fresh,
  output logic        control_save,
  output logic        control_restore,
  output logic        ctx_rd_en,
  output logic [6:0]  ctx_rd_word,
  output logic        grp_valid,
  output logic [1:0]  grp_kind,
  output logic        grp_reg,
  output logic        grp_bin,
  output logic [9:0]  grp_ctx,
  output logic [2:0]  grp_nbyp,
  output logic [3:0]  grp_byp,
  output logic [15:0] grp_load,
  output logic        grp_first,
  output logic        grp_flush
);

  localparam logic [1:0] FORMAT_AVS2 = 2'd2;

  localparam logic [1:0] GROUP_BINS    = 2'd0;
  localparam logic [1:0] GROUP_TERM    = 2'd1;
  localparam logic [1:0] GROUP_LOAD    = 2'd2;
  localparam logic [1:0] GROUP_CONTROL = 2'd3;

  localparam logic [2:0] KIND_FL   = 3'd0;
  localparam logic [2:0] KIND_TU   = 3'd1;
  localparam logic [2:0] KIND_TR   = 3'd2;
  localparam logic [2:0] KIND_EGK  = 3'd3;
  localparam logic [2:0] KIND_UEGK = 3'd4;
  localparam logic [2:0] KIND_REM  = 3'd5;

  // ---------------------------------------------------------------- decode
  // Every bin string is a run of ones, an optional zero and a suffix taken
  // from the low bits of a 16-bit word. The suffix bins are read back from
  // the end of the string, so the suffix needs no alignment. The decode takes
  // two cycles: the first finds the Exp-Golomb prefix length, the second
  // turns it into bin counts.

  logic [3:0]  command;
  logic [2:0]  kind;
  logic        bypass;
  logic [1:0]  increment;
  logic [9:0]  base;
  logic [5:0]  param;
  logic [15:0] value;
  logic        command_se;
  logic        format_avs2;

  assign command = word[39:36];
  assign kind = word[37:35];
  assign bypass = word[34];
  assign increment = word[33:32];
  assign base = word[31:22];
  assign param = word[21:16];
  assign value = word[15:0];
  assign command_se = word[39:38] == 2'b00;
  assign format_avs2 = cfg_format == FORMAT_AVS2;

  // Exp-Golomb prefix length: the leading one of value + 2^k (EGK),
  // value - uCoff + 2^k (UEGK) or value - 2^(k+1) (REM). It is found without
  // the full sum, which the second step forms for the suffix.
  function automatic logic [3:0] leading_one(input logic [15:0] bits);
    leading_one = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (bits[i]) begin
        leading_one = 4'(i);
      end
    end
  endfunction

  // Ones from bit 0 up to the leading one and nothing above (x + 1 is a power of two)
  function automatic logic low_run(input logic [15:0] bits);
    logic gap;
    gap = 1'b0;
    for (int i = 0; i < 15; i++) begin
      gap = gap | (bits[i + 1] & ~bits[i]);
    end
    low_run = (bits != 16'd0) & ~gap;
  endfunction

  // A single bit set
  function automatic logic single_bit(input logic [15:0] bits);
    logic above;
    logic pair;
    above = 1'b0;
    pair = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      pair = pair | (bits[i] & above);
      above = above | bits[i];
    end
    single_bit = above & ~pair;
  endfunction

  logic [15:0] egk_fill;
  logic [4:0]  egk_lead;
  logic [4:0]  rem_lead;
  logic [5:0]  uegk_low_sum;
  logic [11:0] uegk_high;
  logic [3:0]  uegk_high_lead;
  logic [4:0]  uegk_lead;
  logic [4:0]  golomb_lead;

  // EGK: value with the k low bits set
  assign egk_fill = value | ((16'd1 << param[3:0]) - 16'd1);
  assign egk_lead = {1'b0, leading_one(egk_fill)} + {4'd0, low_run(egk_fill)};

  // REM: the leading one drops a place when it is the only bit above k
  assign rem_lead = {1'b0, leading_one(value)} - {4'd0, single_bit(value & ~((16'd2 << param[2:0]) - 16'd1))};

  // UEGK: add the small offset to the low nibble and carry into the rest
  assign uegk_low_sum = {2'd0, value[3:0]} + ({2'd0, 4'd1 << param[5:4]} - {2'd0, param[3:0]});
  assign uegk_high = value[15:4];

  always_comb begin
    case (uegk_low_sum[5:4])
      2'b01: begin
        uegk_high_lead = leading_one({4'd0, uegk_high}) + {3'd0, low_run({4'd0, uegk_high})};
        uegk_lead = 5'd4 + {1'b0, uegk_high_lead};
      end
      2'b11: begin
        uegk_high_lead = leading_one({4'd0, uegk_high}) - {3'd0, single_bit({4'd0, uegk_high})};
        if (uegk_high == 12'd1) begin
          uegk_lead = {1'b0, leading_one({12'd0, uegk_low_sum[3:0]})};
        end else begin
          uegk_lead = 5'd4 + {1'b0, uegk_high_lead};
        end
      end
      default: begin
        uegk_high_lead = leading_one({4'd0, uegk_high});
        if (uegk_high == 12'd0) begin
          uegk_lead = {1'b0, leading_one({12'd0, uegk_low_sum[3:0]})};
        end else begin
          uegk_lead = 5'd4 + {1'b0, uegk_high_lead};
        end
      end
    endcase
  end

  always_comb begin
    case (kind)
      KIND_UEGK: golomb_lead = uegk_lead;
      KIND_REM:  golomb_lead = rem_lead;
      default:   golomb_lead = egk_lead;
    endcase
  end

  // Truncated Rice prefix and the UEGK prefix without suffix
  logic [15:0] rice_prefix;
  logic        rice_short;
  logic        uegk_short;
  logic [6:0]  rice_ones;

  assign rice_prefix = value >> param[2:0];
  assign rice_short = rice_prefix < 16'd4;
  assign uegk_short = value < {12'd0, param[3:0]};
  assign rice_ones = {5'd0, rice_prefix[1:0]};

  // Table strings
  logic [2:0]  table_length;
  logic [6:0]  table_bins;

  ec_bin_table u_table (
    .table_select (param[1:0]),
    .entry        (value[4:0]),
    .length       (table_length),
    .bin_string   (table_bins)
  );

  // Counts of strings without an Exp-Golomb part, and the offset that the
  // Exp-Golomb forms add to their prefix length
  logic        new_golomb;
  logic [6:0]  new_offset;
  logic [6:0]  new_ones;
  logic        new_zero;
  logic [6:0]  new_total;
  logic        new_all_regular;
  logic [3:0]  new_prefix_regular;
  logic [15:0] new_suffix;

  always_comb begin
    new_golomb = 1'b0;
    new_offset = 7'd0;
    new_ones = 7'd0;
    new_zero = 1'b0;
    new_total = 7'd0;
    new_suffix = value;
    case (kind)
      KIND_FL: begin
        new_total = {3'd0, param[3:0]} + 7'd1;
      end
      KIND_TU: begin
        new_ones = value[6:0];
        new_zero = value[6:0] < {1'b0, param};
        new_total = value[6:0] + {6'd0, new_zero};
      end
      KIND_TR: begin
        if (rice_short) begin
          new_ones = rice_ones;
          new_zero = 1'b1;
          new_total = rice_ones + {4'd0, param[2:0]} + 7'd1;
        end else begin
          new_ones = 7'd4;
          new_total = 7'd4;
        end
      end
      KIND_EGK: begin
        new_golomb = 1'b1;
        new_offset = 7'd0 - {3'd0, param[3:0]};
        new_zero = 1'b1;
      end
      KIND_UEGK: begin
        new_zero = 1'b1;
        if (uegk_short) begin
          new_ones = {3'd0, value[3:0]};
          new_total = {3'd0, value[3:0]} + 7'd1;
        end else begin
          new_golomb = 1'b1;
          new_offset = {3'd0, param[3:0]} - {5'd0, param[5:4]};
        end
      end
      KIND_REM: begin
        new_zero = 1'b1;
        if (rice_short) begin
          new_ones = rice_ones;
          new_total = rice_ones + {4'd0, param[2:0]} + 7'd1;
        end else begin
          new_golomb = 1'b1;
          new_offset = 7'd3 - {4'd0, param[2:0]};
        end
      end
      default: begin
        new_total = {4'd0, table_length};
        new_suffix = {9'd0, table_bins};
      end
    endcase
  end

  // Regular bins lead the string; UEGK keeps its suffix in bypass
  assign new_all_regular = ~bypass & (kind != KIND_REM) & ~((kind == KIND_UEGK) & ~uegk_short);
  assign new_prefix_regular = ((kind == KIND_UEGK) & ~uegk_short & ~bypass) ? param[3:0] : 4'd0;

  // Offset that the Exp-Golomb forms add to their suffix, ahead of the decode register
  logic [15:0] golomb_offset;
  logic [15:0] suffix_offset;

  always_comb begin
    case (kind)
      KIND_UEGK: golomb_offset = (16'd1 << param[5:4]) - {12'd0, param[3:0]};
      KIND_REM:  golomb_offset = 16'd0 - (16'd2 << param[2:0]);
      default:   golomb_offset = 16'd1 << param[3:0];
    endcase
  end

  // Command words
  logic [1:0]  decoded_group;
  logic        decoded_golomb;
  logic [6:0]  decoded_ones;
  logic        decoded_zero;
  logic [6:0]  decoded_total;
  logic        decoded_all_regular;
  logic [15:0] decoded_suffix;
  logic [9:0]  decoded_entry;
  logic [5:0]  decoded_cap;

  always_comb begin
    decoded_group = GROUP_BINS;
    decoded_golomb = new_golomb & command_se;
    decoded_ones = new_ones;
    decoded_zero = new_zero;
    decoded_total = new_total;
    decoded_all_regular = new_all_regular;
    decoded_suffix = new_suffix;
    decoded_entry = format_avs2 ? {base[8:0], 1'b0} : base;
    if (~command_se) begin
      decoded_suffix = value;
      decoded_ones = 7'd0;
      decoded_zero = 1'b0;
      decoded_total = {3'd0, word[35:32]} + 7'd1;
      decoded_all_regular = 1'b0;
    end
    case (command)
      4'b1001: begin
        decoded_group = GROUP_TERM;
      end
      4'b1010: begin
        decoded_group = GROUP_LOAD;
        decoded_entry = {word[33:25], 1'b0};
      end
      4'b1011: begin
        decoded_group = GROUP_CONTROL;
      end
      4'b1100: begin
        decoded_group = GROUP_CONTROL;
      end
      default: begin
      end
    endcase
  end

  assign suffix_offset = decoded_golomb ? golomb_offset : 16'd0;

  always_comb begin
    case (increment)
      2'd0:    decoded_cap = 6'd0;
      2'd1:    decoded_cap = 6'd1;
      2'd2:    decoded_cap = 6'd2;
      default: decoded_cap = 6'd63;
    endcase
  end

  // ---------------------------------------------------------------- decode register

  logic        decode_held;
  logic [2:0]  decode_count;
  logic [1:0]  decode_group;
  logic        decode_restore;
  logic        decode_gap;
  logic        decode_golomb;
  logic [15:0] decode_suffix_offset;
  logic [4:0]  decode_lead;
  logic [6:0]  decode_offset;
  logic [6:0]  decode_ones;
  logic        decode_zero;
  logic [6:0]  decode_total;
  logic        decode_all_regular;
  logic [3:0]  decode_prefix_regular;
  logic [15:0] decode_suffix;
  logic [9:0]  decode_entry;
  logic [5:0]  decode_cap;
  logic        decode_move;
  logic        decode_free;

  assign decode_free = ~decode_held | decode_move;
  assign word_take = word_valid & decode_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_held <= 1'b0;
    end else if (word_take) begin
      decode_held <= 1'b1;
    end else if (decode_move) begin
      decode_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      decode_count <= word_groups;
      decode_group <= decoded_group;
      decode_restore <= command[2];
      decode_gap <= format_avs2 & (command == 4'b1001) & value[0];
      decode_golomb <= decoded_golomb;
      decode_suffix_offset <= suffix_offset;
      decode_lead <= golomb_lead;
      decode_offset <= new_offset;
      decode_ones <= decoded_ones;
      decode_zero <= decoded_zero;
      decode_total <= decoded_total;
      decode_all_regular <= decoded_all_regular;
      decode_prefix_regular <= new_prefix_regular;
      decode_suffix <= decoded_suffix;
      decode_entry <= decoded_entry;
      decode_cap <= decoded_cap;
    end
  end

  // Second decode step: prefix ones and string length of the Exp-Golomb forms
  logic [6:0]  lead_wide;
  logic [6:0]  load_ones;
  logic [6:0]  load_total;
  logic [6:0]  load_regular;

  assign lead_wide = {2'd0, decode_lead};
  assign load_ones = decode_golomb ? (lead_wide + decode_offset) : decode_ones;
  assign load_total = decode_golomb ? (lead_wide + lead_wide + decode_offset + 7'd1) : decode_total;
  assign load_regular = decode_all_regular ? load_total : {3'd0, decode_prefix_regular};

  // Exp-Golomb suffix: the low bits of the sum that the prefix length came from
  logic [15:0] load_suffix;

  assign load_suffix = decode_suffix + decode_suffix_offset;

  assign decode_pending = decode_held & (decode_group != GROUP_CONTROL);

  // Group counts for the latency rule, five standing for five or more. The
  // count is known ahead of the word register only for strings without an
  // Exp-Golomb part; the decode register keeps the count found here.
  function automatic logic [2:0] group_count(input logic [6:0] total, input logic [6:0] regular);
    logic [6:0] bypass_after;
    logic [6:0] groups;
    bypass_after = total - regular;
    if (regular != 7'd0) begin
      groups = regular + ((bypass_after == 7'd0) ? 7'd0 : ((bypass_after - 7'd1) >> 2));
    end else begin
      groups = (total + 7'd3) >> 2;
    end
    if (groups > 7'd5) begin
      group_count = 3'd5;
    end else if (groups == 7'd0) begin
      group_count = 3'd1;
    end else begin
      group_count = groups[2:0];
    end
  endfunction

  always_comb begin
    if (decoded_golomb | (decoded_group == GROUP_CONTROL)) begin
      word_groups = 3'd5;
    end else if (decoded_group != GROUP_BINS) begin
      word_groups = (format_avs2 & (command == 4'b1001) & value[0]) ? 3'd2 : 3'd1;
    end else begin
      word_groups = group_count(decoded_total, decoded_all_regular ? decoded_total : 7'd0);
    end
  end

  // Exp-Golomb count in the decode register, from one sum on the string
  // length (2 lead + offset + 1) instead of the chain that loads the word
  // register. The count is the length when every bin is regular, and
  // (length + 3) / 4 when every bin is bypass. A UEGK word with p regular
  // prefix bins gives (length + 3p - 1) / 4, which counts each prefix bin as
  // a group and lets the first four suffix bins share the last one.
  logic [6:0]  golomb_extra;
  logic [6:0]  golomb_sum;
  logic [2:0]  golomb_groups;

  always_comb begin
    case (decode_prefix_regular)
      4'd0:    golomb_extra = decode_all_regular ? 7'd1 : 7'd4;
      4'd1:    golomb_extra = 7'd3;
      4'd2:    golomb_extra = 7'd6;
      4'd3:    golomb_extra = 7'd9;
      default: golomb_extra = 7'd12;
    endcase
  end

  assign golomb_sum = lead_wide + lead_wide + decode_offset + golomb_extra;

  always_comb begin
    if (decode_all_regular) begin
      golomb_groups = (golomb_sum > 7'd5) ? 3'd5 : golomb_sum[2:0];
    end else if ((decode_prefix_regular > 4'd4) | (golomb_sum[6:2] > 5'd5)) begin
      golomb_groups = 3'd5;
    end else begin
      golomb_groups = golomb_sum[4:2];
    end
  end

  // Give the latency rule the exact count from the decode register on, so
  // that an Exp-Golomb word delays the word after it by one cycle at most
  assign decode_groups = ~decode_held ? 3'd0 : (decode_golomb ? golomb_groups : decode_count);

  // Exact group count of the word entering the word register
  logic [6:0]  load_bypass;
  logic [6:0]  load_groups;

  assign load_bypass = load_total - load_regular;

  always_comb begin
    if (decode_group == GROUP_CONTROL) begin
      load_groups = 7'd0;
    end else if (decode_group != GROUP_BINS) begin
      load_groups = decode_gap ? 7'd2 : 7'd1;
    end else if (load_regular != 7'd0) begin
      load_groups = load_regular + ((load_bypass <= 7'd4) ? 7'd0 : ((load_bypass - 7'd1) >> 2));
    end else begin
      load_groups = (load_total == 7'd0) ? 7'd1 : ((load_total + 7'd3) >> 2);
    end
  end

  a_golomb_groups: assert property (@(posedge clk) disable iff (!rst_n)
    !decode_held || !decode_golomb || (golomb_groups == ((load_groups > 7'd5) ? 3'd5 : load_groups[2:0])))
    else $error("Exp-Golomb count %0d in the decode register against %0d groups of the word", golomb_groups, load_groups);

  // ---------------------------------------------------------------- word register

  logic        word_held;
  logic [1:0]  word_group;
  logic        word_restore;
  logic        word_started;
  logic        word_gap;
  logic [6:0]  ones_left;
  logic        zero_left;
  logic [6:0]  total_left;
  logic [6:0]  regular_left;
  logic [15:0] suffix;
  logic [9:0]  entry;
  logic [5:0]  cap_left;
  logic [6:0]  group_left;

  // ---------------------------------------------------------------- group

  logic        regular;
  logic [4:0]  window_bins;
  logic [31:0] suffix_window;
  logic [6:0]  window_shift;
  logic [2:0]  bypass_count;
  logic [3:0]  bypass_candidates;
  logic [3:0]  bypass_bins;
  logic [2:0]  consumed;
  logic        last_group;
  logic        hold;
  logic        gap_cycle;
  logic        release_word;

  assign regular = regular_left != 7'd0;

  // Read bins 0 to 4 of what is left; bin t of the suffix sits at index
  // total_left - 1 - t
  assign window_shift = total_left - 7'd1;
  assign suffix_window = {12'd0, suffix, 4'd0} >> window_shift;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      if (ones_left > 7'(t)) begin
        window_bins[4 - t] = 1'b1;
      end else if (zero_left & (ones_left == 7'(t))) begin
        window_bins[4 - t] = 1'b0;
      end else begin
        window_bins[4 - t] = suffix_window[4 - t];
      end
    end
  end

  // Bypass bins: after the last regular bin, or up to four on their own
  always_comb begin
    if (regular) begin
      if (regular_left == 7'd1) begin
        bypass_count = (total_left > 7'd4) ? 3'd4 : 3'(total_left - 7'd1);
      end else begin
        bypass_count = 3'd0;
      end
    end else begin
      bypass_count = (total_left > 7'd3) ? 3'd4 : 3'(total_left);
    end
  end

  assign bypass_candidates = regular ? window_bins[3:0] : window_bins[4:1];
  assign bypass_bins = bypass_candidates >> (3'd4 - bypass_count);
  assign consumed = bypass_count + {2'd0, regular};
  assign last_group = group_left == 7'd1;

  // An AVS2 flush leaves the next cycle without a group, so that the coder
  // can send the end of the slice to the packer
  assign gap_cycle = word_held & word_started & word_gap;

  // Stop between groups only where no accepted word waits on this one
  assign hold = stop & word_started & ~keep_going & ~decode_pending;
  assign fire = word_held & (word_group != GROUP_CONTROL) & ~gap_cycle & ~hold;
  assign release_word = (fire & last_group) | gap_cycle | ((word_group == GROUP_CONTROL) & control_done);

  assign decode_move = decode_held & (~word_held | release_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_held <= 1'b0;
    end else if (decode_move) begin
      word_held <= 1'b1;
    end else if (release_word) begin
      word_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_move) begin
      word_group <= decode_group;
      word_restore <= decode_restore;
      word_started <= 1'b0;
      word_gap <= decode_gap;
      ones_left <= load_ones;
      zero_left <= decode_zero;
      total_left <= load_total;
      regular_left <= load_regular;
      suffix <= load_suffix;
      entry <= decode_entry;
      cap_left <= decode_cap;
      group_left <= load_groups;
    end else if (fire) begin
      word_started <= 1'b1;
      group_left <= group_left - 7'd1;
      total_left <= total_left - {4'd0, consumed};
      regular_left <= regular_left - {6'd0, regular};
      if (ones_left > {4'd0, consumed}) begin
        ones_left <= ones_left - {4'd0, consumed};
      end else begin
        ones_left <= 7'd0;
      end
      zero_left <= zero_left & ({4'd0, consumed} <= ones_left);
      if (regular & (cap_left != 6'd0)) begin
        entry <= entry + (format_avs2 ? 10'd2 : 10'd1);
        cap_left <= cap_left - 6'd1;
      end
    end
  end

  // Groups left, five standing for five or more
  always_comb begin
    if (~word_held) begin
      groups_left = 3'd0;
    end else if (group_left > 7'd5) begin
      groups_left = 3'd5;
    end else begin
      groups_left = group_left[2:0];
    end
  end

  assign busy = decode_held | (word_held & (word_group != GROUP_CONTROL));
  assign fresh = word_held & (word_group != GROUP_CONTROL) & ~word_started;
  assign control_save = word_held & (word_group == GROUP_CONTROL) & ~word_restore;
  assign control_restore = word_held & (word_group == GROUP_CONTROL) & word_restore;

  // Context read for the group being registered
  assign ctx_rd_en = fire & (word_group == GROUP_BINS) & regular;
  assign ctx_rd_word = entry[9:3];

  // ---------------------------------------------------------------- group register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      grp_kind <= word_group;
      grp_reg <= (word_group == GROUP_BINS) & regular;
      grp_bin <= (word_group == GROUP_BINS) ? window_bins[4] : suffix[0];
      grp_ctx <= entry;
      grp_nbyp <= (word_group == GROUP_BINS) ? bypass_count : 3'd0;
      grp_byp <= bypass_bins;
      grp_load <= suffix;
      grp_first <= ~word_started;
      grp_flush <= (word_group == GROUP_TERM) & suffix[0];
    end
  end

endmodule
