// AVS2 context update

module ec_bac_avs2 (
  input  logic [15:0] state,
  input  logic        bin,
  output logic        bin_lps,
  output logic [15:0] next_mps_state,
  output logic [15:0] next_lps_state,
  output logic [7:0]  lps,
  output logic [3:0]  lps_shift,
  output logic [7:0]  lps_normal
);

  logic [10:0] probability;
  logic        mps;
  logic [1:0]  speed;
  logic [10:0] shrink_slow;
  logic [10:0] shrink_medium;
  logic [10:0] shrink_fast;
  logic [10:0] probability_mps;
  logic [1:0]  speed_mps;
  logic [10:0] grow_slow;
  logic [10:0] grow_medium;
  logic [10:0] grow_fast;
  logic [10:0] grow;
  logic [10:0] probability_lps;
  logic [1:0]  speed_lps;

  // p - (p >> k) - (p >> (k + 2)), taken as ~(~p + a + b) with one carry-save
  // step and a final adder in two halves, the upper one for both carries
  function automatic logic [10:0] shrink(input logic [10:0] value, input logic [2:0] window);
    logic [10:0] inverse;
    logic [10:0] major;
    logic [10:0] minor;
    logic [10:0] partial_sum;
    logic [10:0] partial_carry;
    logic [10:0] addend;
    logic [5:0]  low;
    logic [5:0]  high;
    logic [5:0]  high_carry;
    inverse = ~value;
    major = value >> window;
    minor = value >> (window + 3'd2);
    partial_sum = inverse ^ major ^ minor;
    partial_carry = (inverse & major) | (inverse & minor) | (major & minor);
    addend = {partial_carry[9:0], 1'b0};
    low = {1'b0, partial_sum[4:0]} + {1'b0, addend[4:0]};
    high = partial_sum[10:5] + addend[10:5];
    high_carry = partial_sum[10:5] + addend[10:5] + 6'd1;
    return ~{low[5] ? high_carry : high, low[4:0]};
  endfunction

  assign probability = state[10:0];
  assign mps = state[11];
  assign speed = state[13:12];
  assign bin_lps = bin ^ mps;

  // MPS: shrink by the window of cycno, with all three ahead of the select because cycno comes with the word
  assign shrink_slow = shrink(probability, 3'd3);
  assign shrink_medium = shrink(probability, 3'd4);
  assign shrink_fast = shrink(probability, 3'd5);

  always_comb begin
    case (speed)
      2'd2: probability_mps = shrink_medium;
      2'd3: probability_mps = shrink_fast;
      default: probability_mps = shrink_slow;
    endcase
  end

  assign speed_mps = (speed == 2'd0) ? 2'd1 : speed;

  // LPS: grow, and mirror past one half, which swaps the MPS
  assign grow_slow = probability + 11'd197;
  assign grow_medium = probability + 11'd95;
  assign grow_fast = probability + 11'd46;

  always_comb begin
    case (speed)
      2'd2: grow = grow_medium;
      2'd3: grow = grow_fast;
      default: grow = grow_slow;
    endcase
  end

  assign probability_lps = grow[10] ? ~grow : grow;
  assign speed_lps = (speed == 2'd3) ? 2'd3 : speed + 2'd1;

  // both outcomes, the bin selects after the register
  assign next_mps_state = {2'd0, speed_mps, mps, probability_mps};
  assign next_lps_state = {2'd0, speed_lps, mps ^ grow[10], probability_lps};

  // derive the LPS width and its shift for t1 >= lps
  assign lps = probability[9:2];

  always_comb begin
    if (lps[7]) begin
      lps_shift = 4'd1;
    end else if (lps[6]) begin
      lps_shift = 4'd2;
    end else if (lps[5]) begin
      lps_shift = 4'd3;
    end else if (lps[4]) begin
      lps_shift = 4'd4;
    end else if (lps[3]) begin
      lps_shift = 4'd5;
    end else if (lps[2]) begin
      lps_shift = 4'd6;
    end else if (lps[1]) begin
      lps_shift = 4'd7;
    end else begin
      lps_shift = 4'd8;
    end
  end

  assign lps_normal = lps << lps_shift;

endmodule
