// Command input stage

// Keep the input stage as a module of its own through synthesis. Mapped
// together with the rest of the lane, the decode from se_data is stretched to
// the depth of the lane's longest cone, although se_data arrives 445 ps into
// the cycle.
(* keep_hierarchy *)
module ec_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  cfg_format,
  input  logic        cfg_valid,
  input  logic        load_wait,
  input  logic        av1_iso,
  input  logic        se_valid,
  output logic        se_ready,
  input  logic [39:0] se_data,
  output logic        accept_bins,
  output logic        accept_av1,
  output logic        word_valid,
  output logic [39:0] word,
  output logic        word_latency,
  input  logic        word_take,
  input  logic [2:0]  word_groups,
  input  logic [2:0]  decode_groups,
  input  logic [2:0]  bin_groups,
  input  logic        bin_control,
  input  logic        stop,
  input  logic        av1_wake,
  output logic        av1_cmd_valid,
  output logic [39:0] av1_cmd,
  input  logic        av1_cmd_ready,
  output logic        av1_pending,
  output logic        av1_held
);

  localparam logic [1:0] FORMAT_AV1 = 2'd3;

  localparam logic [2:0] KIND_FL   = 3'd0;
  localparam logic [2:0] KIND_TU   = 3'd1;
  localparam logic [2:0] KIND_TR   = 3'd2;
  localparam logic [2:0] KIND_EGK  = 3'd3;
  localparam logic [2:0] KIND_UEGK = 3'd4;
  localparam logic [2:0] KIND_REM  = 3'd5;
  localparam logic [2:0] KIND_TAB  = 3'd6;

  logic        format_av1;
  logic        accept;

  assign format_av1 = cfg_format == FORMAT_AV1;
  assign accept = se_valid & se_ready;

  // Command class of the incoming word

  logic [3:0]  command;
  logic        class_se;
  logic        class_sym;
  logic        class_raw;
  logic        class_term;
  logic        class_load;
  logic        class_save;
  logic        class_restore;
  logic        class_cdf;
  logic        keep_bins;
  logic        keep_av1;
  logic        incoming_control;

  assign command = se_data[39:36];
  assign class_se = se_data[39:38] == 2'b00;
  assign class_sym = se_data[39:38] == 2'b01;
  assign class_raw = command == 4'b1000;
  assign class_term = command == 4'b1001;
  assign class_load = command == 4'b1010;
  assign class_save = command == 4'b1011;
  assign class_restore = command == 4'b1100;
  assign class_cdf = (command == 4'b1101) | (command == 4'b1110) | (command == 4'b1111);

  // Drop words that the active format ignores at acceptance, so they take no cycle
  assign keep_bins = ~format_av1 & ((class_se & (se_data[37:35] != 3'd7)) | class_raw | class_term | class_load | class_save | class_restore);
  assign keep_av1 = format_av1 & (class_sym | class_raw | class_term | class_cdf);
  assign incoming_control = class_save | class_restore;

  // Single-group decode of the incoming word. The word arrives late in the
  // cycle, so every bound is written as a test of zero bit ranges rather than
  // a compare, which would map to a carry chain.

  logic [2:0]  kind;
  logic        bypass;
  logic [5:0]  param;
  logic [15:0] value;
  logic [2:0]  table_length;
  logic        zero_high;
  logic [6:0]  zero_above;
  logic        single_fl;
  logic        single_tu;
  logic        single_tr;
  logic        single_egk;
  logic        single_uegk;
  logic        single_rem;
  logic        single_tab;
  logic        single_se;
  logic        incoming_single;

  assign kind = se_data[37:35];
  assign bypass = se_data[34];
  assign param = se_data[21:16];
  assign value = se_data[15:0];

  // zero_above[i]: value is below 2^i
  assign zero_high = value[15:6] == '0;
  assign zero_above[6] = zero_high;

  for (genvar i = 0; i < 6; i++) begin : g_zero_above
    assign zero_above[i] = zero_high & (value[5:i] == '0);
  end

  ec_bin_table u_table (
    .table_select (param[1:0]),
    .entry        (value[4:0]),
    .length       (table_length),
    .bin_string   ()
  );

  // FL: n = param[3:0] + 1 bins
  assign single_fl = bypass ? (param[3:2] == 2'd0) : (param[3:0] == 4'd0);

  // TU: value ones and a terminating zero below cMax
  always_comb begin
    if (bypass) begin
      single_tu = zero_above[2] | (zero_above[3] & (value[2:0] == 3'd4) & (param == 6'd4));
    end else begin
      single_tu = zero_above[0] | (zero_above[1] & (param == 6'd1));
    end
  end

  // TR: prefix of value >> k, at most four ones
  always_comb begin
    if (bypass) begin
      case (param[2:0])
        3'd0:    single_tr = 1'b1;
        3'd1:    single_tr = ~(zero_above[3] & (value[2:1] == 2'b11));
        3'd2:    single_tr = ~(zero_above[4] & value[3]);
        3'd3:    single_tr = ~(zero_above[5] & (value[4] | value[3]));
        3'd4:    single_tr = ~zero_above[6];
        default: single_tr = 1'b0;
      endcase
    end else begin
      single_tr = zero_above[0] & (param[2:0] == 3'd0);
    end
  end

  // EGK: 2u + 1 + k bins
  always_comb begin
    if (bypass) begin
      case (param[3:0])
        4'd0:    single_egk = zero_above[2] & (value[1:0] != 2'b11);
        4'd1:    single_egk = zero_above[3] & (value[2:1] != 2'b11);
        4'd2:    single_egk = zero_above[2];
        4'd3:    single_egk = zero_above[3];
        default: single_egk = 1'b0;
      endcase
    end else begin
      single_egk = zero_above[0] & (param[3:0] == 4'd0);
    end
  end

  // UEGK: one regular prefix bin and at most four suffix bins, or at most
  // four bins in all in the bypass form. There a suffix fits only for uCoff 1
  // to 3, and each uCoff and k sets its own bound on the value. uCoff 0 is out
  // of range and never counts as one group.
  always_comb begin
    if (bypass) begin
      case (param[3:0])
        4'd1: begin
          case (param[5:4])
            2'd0:    single_uegk = zero_above[2];
            2'd1:    single_uegk = zero_above[2] & (value[1:0] != 2'b11);
            2'd2:    single_uegk = zero_above[3] & ~(value[2] & (value[1:0] != 2'd0));
            default: single_uegk = zero_above[0];
          endcase
        end
        4'd2: begin
          case (param[5:4])
            2'd0:    single_uegk = zero_above[2] & (value[1:0] != 2'b11);
            2'd1:    single_uegk = zero_above[2];
            default: single_uegk = zero_above[1];
          endcase
        end
        4'd3: begin
          single_uegk = zero_above[2] & ((param[5:4] == 2'd0) | (value[1:0] != 2'b11));
        end
        default: begin
          single_uegk = zero_above[2] & (param[3:2] != 2'd0);
        end
      endcase
    end else if (zero_above[0]) begin
      single_uegk = 1'b1;
    end else if (param[3:0] == 4'd1) begin
      case (param[5:4])
        2'd0:    single_uegk = zero_above[2];
        2'd1:    single_uegk = zero_above[3] & (value[2:0] != 3'b111);
        2'd2:    single_uegk = zero_above[3] & ~(value[2] & (value[1:0] != 2'd0));
        default: single_uegk = zero_above[4] & ~(value[3] & (value[2:0] != 3'd0));
      endcase
    end else begin
      single_uegk = 1'b0;
    end
  end

  // REM: every bin bypass, TR prefix only while below 4 << k
  always_comb begin
    case (param[2:0])
      3'd0:    single_rem = zero_above[2];
      3'd1:    single_rem = zero_above[3] & (value[2:1] != 2'b11);
      3'd2:    single_rem = zero_above[3];
      3'd3:    single_rem = zero_above[3];
      default: single_rem = 1'b0;
    endcase
  end

  // TAB: table bin string length
  assign single_tab = bypass ? (table_length <= 3'd4) : (table_length == 3'd1);

  always_comb begin
    case (kind)
      KIND_FL:   single_se = single_fl;
      KIND_TU:   single_se = single_tu;
      KIND_TR:   single_se = single_tr;
      KIND_EGK:  single_se = single_egk;
      KIND_UEGK: single_se = single_uegk;
      KIND_REM:  single_se = single_rem;
      KIND_TAB:  single_se = single_tab;
      default:   single_se = 1'b0;
    endcase
  end

  // An AVS2 flush occupies the binarizer for two cycles
  assign incoming_single = class_se ? single_se : ((class_term & ~((cfg_format == 2'd2) & se_data[0])) | class_load | (class_raw & (se_data[35:34] == 2'b00)));

  // Holding register

  logic        held_valid;
  logic [39:0] held_word;
  logic        held_single;
  logic        held_control;

  logic        bins_in;
  logic        av1_in;
  logic        av1_open;
  logic        held_dispatch;
  logic        direct_dispatch;
  logic        dispatch;
  logic        held_pop;
  logic        held_load;

  assign bins_in = accept & keep_bins;
  assign av1_in = accept & keep_av1;

  // Offer an AV1 command from the holding register, or straight from se_valid
  // while the register is empty. The word itself crosses to the coder from the
  // holding register in the cycle after dispatch, so that only the valid runs
  // from the se_ pins into the coder's region.
  assign av1_cmd_valid = av1_open & ((held_valid & format_av1) | (~held_valid & av1_in));
  assign av1_cmd = held_word;
  assign held_dispatch = held_valid & format_av1 & av1_open & av1_cmd_ready;
  assign direct_dispatch = ~held_valid & av1_in & av1_open & av1_cmd_ready;
  assign dispatch = held_dispatch | direct_dispatch;

  assign held_pop = format_av1 ? held_dispatch : word_take;
  assign held_load = bins_in | (av1_in & ~direct_dispatch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= (held_valid & ~held_pop) | held_load;
    end
  end

  // Load on every acceptance, which finds the register empty or emptying. A
  // word dispatched at this edge stays for the coder's first cycle.
  always_ff @(posedge clk) begin
    if (accept) begin
      held_word <= se_data;
      held_single <= incoming_single;
      held_control <= incoming_control;
    end
  end

  assign word_valid = held_valid & ~format_av1;
  assign word = held_word;
  assign word_latency = held_valid & ~format_av1 & ~held_control;
  assign av1_pending = held_valid & format_av1;
  assign accept_bins = bins_in & ~incoming_control;
  assign accept_av1 = av1_in;

  // AV1 gate enable, as registered at the clock root
  always_ff @(posedge clk) begin
    av1_open <= av1_wake | ~rst_n;
  end

  // Latency rule, binary coders. A word passes the holding register, the
  // decode register and the word register, one edge each at least, and the
  // word register keeps it until its last group. A word taken at the next
  // edge must reach the word register two edges later, so the pipeline is
  // stepped over the two coming edges with the group counts known now. A
  // count of five stands for five or more, and for words whose count is not
  // known yet.

  logic [2:0]  held_groups;
  logic        ready_after_empty;
  logic        ready_after_single;
  logic        ready_bins;

  assign held_groups = ~held_valid ? 3'd0 : ((held_single & ~held_control) ? 3'd1 : word_groups);

  // One edge: the word register fires, the decode register moves on when it
  // empties, the holding register when the decode register is free
  function automatic logic [8:0] pipeline_step(input logic [2:0] groups, input logic [2:0] decode,
                                               input logic [2:0] held, input logic [2:0] incoming);
    logic [2:0] next_groups;
    logic [2:0] next_decode;
    logic [2:0] next_held;
    logic       decode_moves;
    logic       held_moves;
    decode_moves = groups <= 3'd1;
    next_groups = decode_moves ? decode : (groups - 3'd1);
    held_moves = decode_moves | (decode == 3'd0);
    next_decode = held_moves ? held : decode;
    next_held = (held_moves | (held == 3'd0)) ? incoming : held;
    pipeline_step = {next_groups, next_decode, next_held};
  endfunction

  function automatic logic word_fits(input logic [2:0] groups, input logic [2:0] decode,
                                     input logic [2:0] held, input logic [2:0] incoming);
    logic [8:0] first;
    logic [8:0] second;
    logic [2:0] third_groups;
    logic       decode_frees;
    first = pipeline_step(groups, decode, held, incoming);
    second = pipeline_step(first[8:6], first[5:3], first[2:0], 3'd0);
    decode_frees = (second[5:3] == 3'd0) | (second[8:6] <= 3'd1);
    third_groups = (second[8:6] <= 3'd1) ? second[5:3] : (second[8:6] - 3'd1);
    word_fits = (second[2:0] == 3'd0) & decode_frees & (third_groups <= 3'd1);
  endfunction

  // The holding register's count and the incoming word arrive late, so every
  // case of them is worked out first and picked at the end
  logic [3:0]  fits_empty;
  logic [3:0]  fits_single;
  logic [1:0]  held_case;

  for (genvar c = 0; c < 4; c++) begin : g_held_case
    assign fits_empty[c] = word_fits(bin_groups, decode_groups, (c == 3) ? 3'd5 : 3'(c), 3'd0);
    assign fits_single[c] = word_fits(bin_groups, decode_groups, (c == 3) ? 3'd5 : 3'(c), 3'd1);
  end

  assign held_case = (held_groups >= 3'd3) ? 2'd3 : held_groups[1:0];
  assign ready_after_empty = fits_empty[held_case];
  assign ready_after_single = fits_single[held_case];
  assign ready_bins = ~stop & ~bin_control & ((~bins_in & ready_after_empty) |
                                               (bins_in & ~incoming_control & ready_after_single & incoming_single));

  // Latency rule, AV1: the holding register must be empty after this edge and
  // the coder must take a command at the next edge or the one after. A coder
  // that was given a SYM takes the next command two edges later, and one given
  // a RAW two edges for each bit. After any other command the lane waits until
  // the coder shows ready again.

  logic        held_empty_next;
  logic        dispatch_sym;
  logic        dispatch_raw;
  logic [3:0]  dispatch_last;
  logic        dispatch_short;
  logic [5:0]  dispatch_cycles;
  logic [5:0]  coder_cycles;
  logic        coder_ready_soon;
  logic        ready_av1;

  assign held_empty_next = (~held_valid | held_dispatch) & ~(av1_in & ~direct_dispatch);
  assign dispatch_sym = held_valid ? (held_word[39:38] == 2'b01) : class_sym;
  assign dispatch_raw = held_valid ? (held_word[39:36] == 4'b1000) : class_raw;
  assign dispatch_last = held_valid ? held_word[35:32] : se_data[35:32];
  assign dispatch_short = dispatch_sym | (dispatch_raw & (dispatch_last == 4'd0));

  // Cycles from dispatch to the coder's next free edge, 0 where not predicted
  always_comb begin
    if (dispatch_sym) begin
      dispatch_cycles = 6'd2;
    end else if (dispatch_raw) begin
      dispatch_cycles = {1'b0, dispatch_last, 1'b0} + 6'd2;
    end else begin
      dispatch_cycles = 6'd0;
    end
  end

  // Count down to the coder's next free edge. Later RAW bits wait for packer
  // room, so the count is dropped whenever the lane stops or is isolated, and
  // the lane then waits for the coder's ready as after other commands.
  always_ff @(posedge clk) begin
    if (!rst_n | stop | av1_iso) begin
      coder_cycles <= 6'd0;
    end else if (dispatch) begin
      coder_cycles <= dispatch_cycles;
    end else if (coder_cycles != 6'd0) begin
      coder_cycles <= coder_cycles - 6'd1;
    end
  end

  // Predict the coder's ready two edges ahead
  always_comb begin
    if (dispatch) begin
      coder_ready_soon = dispatch_short;
    end else if (coder_cycles != 6'd0) begin
      coder_ready_soon = coder_cycles <= 6'd3;
    end else begin
      coder_ready_soon = av1_cmd_ready;
    end
  end

  assign ready_av1 = ~stop & ~av1_iso & held_empty_next & coder_ready_soon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      se_ready <= 1'b0;
    end else begin
      se_ready <= cfg_valid & ~load_wait & (format_av1 ? ready_av1 : ready_bins);
    end
  end

  // AV1 command waiting while isolated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      av1_held <= 1'b0;
    end else begin
      av1_held <= format_av1 & av1_iso & (se_valid | held_valid);
    end
  end

  a_held_free: assert property (@(posedge clk) disable iff (!rst_n)
    !accept || !held_valid || held_pop)
    else $error("word accepted while the holding register keeps another");

endmodule
