// Testbench helpers

package ec_tb_pkg;

  // Ring register map
  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_CONFIG  = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_STATUS  = 8'h03;
  localparam logic [7:0] REG_ACTIVE  = 8'h04;

  // Formats
  localparam int FORMAT_H264 = 0;
  localparam int FORMAT_HEVC = 1;
  localparam int FORMAT_AVS2 = 2;
  localparam int FORMAT_AV1  = 3;

  // Step a xorshift generator (the state must never be zero)
  function automatic logic [31:0] random_step(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Derive a nonzero generator state from a seed and a stream number
  function automatic logic [31:0] random_seed(input int unsigned seed, input int unsigned stream);
    logic [31:0] state;
    state = (seed * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h2545_F491;
    if (state == 0)
      state = 32'h1;
    repeat (4)
      state = random_step(state);
    return state;
  endfunction

  // Commands that the AV1 coder executes
  function automatic logic is_av1_command(input logic [39:0] word);
    logic [3:0] code;
    code = word[39:36];
    if (code[3:2] == 2'b01)
      return 1'b1;
    return code == 4'b1000 || code == 4'b1001 || code == 4'b1101 || code == 4'b1110 || code == 4'b1111;
  endfunction

  function automatic logic is_sym(input logic [39:0] word);
    return word[39:38] == 2'b01;
  endfunction

  function automatic logic is_ctx_save(input logic [39:0] word);
    return word[39:36] == 4'b1011;
  endfunction

  function automatic logic is_ctx_load(input logic [39:0] word);
    return word[39:36] == 4'b1010;
  endfunction

  // Regular bins of a fixed-length SE word, the only kind the workload uses
  function automatic int regular_bins(input logic [39:0] word);
    if (word[39:38] != 2'b00 || word[37:35] != 3'd0 || word[34])
      return 0;
    return int'(word[19:16]) + 1;
  endfunction

  // Bin string lengths of the table kind (H.264 Tables 9-36 to 9-38), 0 past the end
  function automatic int table_length(input int table_index, input int entry);
    byte mb_type_i [26] = '{1, 6, 6, 6, 6, 7, 7, 7, 7, 7, 7, 7, 7, 6, 6, 6, 6, 7, 7, 7, 7, 7, 7, 7, 7, 2};
    byte mb_type_b [23] = '{1, 3, 3, 6, 6, 6, 6, 6, 6, 6, 6, 6, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 6};
    byte sub_p [4] = '{1, 2, 3, 3};
    byte sub_b [13] = '{1, 3, 3, 5, 5, 5, 5, 6, 6, 6, 6, 5, 5};
    case (table_index)
      0: return (entry < 26) ? int'(mb_type_i[entry]) : 0;
      1: return (entry < 23) ? int'(mb_type_b[entry]) : 0;
      2: return (entry < 4) ? int'(sub_p[entry]) : 0;
      default: return (entry < 13) ? int'(sub_b[entry]) : 0;
    endcase
  endfunction

  function automatic int golomb_length(input int value, input int k);
    int length;
    length = 1;
    while (value >= (1 << k)) begin
      value -= 1 << k;
      k++;
      length++;
    end
    return length + k;
  endfunction

  function automatic int rice_length(input int value, input int k);
    return ((value >> k) < 4) ? (value >> k) + 1 + k : 4;
  endfunction

  // Cycles of an SE or RAW word at full rate in a BAC format: one for each
  // regular bin with up to four bypass bins after it, and one for each four
  // bypass bins on their own. 0 for other words and for values out of range.
  function automatic int word_groups(input logic [39:0] word);
    int kind;
    int param;
    int value;
    int regular;
    int bypass;
    int cutoff;
    int k;
    if (word[39:36] == 4'b1000)
      return (int'(word[35:32]) + 4) / 4;
    if (word[39:38] != 2'b00)
      return 0;
    kind = int'(word[37:35]);
    param = int'(word[21:16]);
    value = int'(word[15:0]);
    regular = 0;
    bypass = 0;
    case (kind)
      0: regular = (param % 16) + 1;
      1: begin
        if (param == 0 || value > param)
          return 0;
        regular = value + int'(value < param);
      end
      2: begin
        if (param % 8 > 4)
          return 0;
        regular = rice_length(value, param % 8);
      end
      3: regular = golomb_length(value, param % 16);
      4: begin
        cutoff = param % 16;
        k = param / 16;
        if (cutoff == 0)
          return 0;
        regular = (value < cutoff) ? value + 1 : cutoff;
        if (value >= cutoff)
          bypass = golomb_length(value - cutoff, k);
      end
      5: begin
        k = param % 8;
        if (k > 4)
          return 0;
        bypass = rice_length(value, k);
        if (value >= (4 << k))
          bypass += golomb_length(value - (4 << k), k + 1);
      end
      6: begin
        regular = table_length(param % 4, value);
        if (regular == 0)
          return 0;
      end
      default: return 0;
    endcase
    if (word[34]) begin
      bypass += regular;
      regular = 0;
    end
    if (regular == 0)
      return (bypass + 3) / 4;
    return regular + ((bypass > 4) ? (bypass - 1) / 4 : 0);
  endfunction

  // Cycles that a word holds the binarizer in a BAC format: its groups, one
  // for a TERM and two for an AVS2 TERM of 1, whose flush takes the cycle
  // after it. 0 for words that the bench does not time.
  function automatic int bac_cycles(input logic [39:0] word, input logic avs2);
    if (word[39:36] == 4'b1001)
      return (avs2 && word[0]) ? 2 : 1;
    return word_groups(word);
  endfunction

  // Words with an Exp-Golomb part (EGK, UEGK and REM with a suffix), whose
  // group count the lane learns only late, so the word after may wait a cycle
  function automatic logic golomb_type(input logic [39:0] word);
    int param;
    int value;
    if (word[39:38] != 2'b00)
      return 1'b0;
    param = int'(word[21:16]);
    value = int'(word[15:0]);
    case (word[37:35])
      3'd3: return 1'b1;
      3'd4: return value >= param % 16;
      3'd5: return value >= (4 << (param % 8));
      default: return 1'b0;
    endcase
  endfunction

endpackage
