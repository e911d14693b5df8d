// CDF word adaptation

module ec_av1_adapt (
  input  logic [255:0] word,
  input  logic [15:0]  up,
  input  logic [15:0]  down,
  input  logic [15:0]  counter,
  input  logic [31:0]  rate,
  output logic [255:0] adapted
);

  for (genvar j = 0; j < 16; j++) begin : g_lane
    logic [15:0] value;
    logic [3:0]  shift;
    logic [14:0] complement;
    logic [14:0] step_up;
    logic [15:0] step_down;
    logic [3:0]  low_zero;
    logic        round_up;
    logic [15:0] addend;
    logic        carry;
    logic [8:0]  sum_low;
    logic [7:0]  sum_high;
    logic [7:0]  sum_high_carry;
    logic [15:0] sum;
    logic [5:0]  count;

    assign value = word[16*j +: 16];
    assign count = value[5:0];

    // one-hot shift of 4 to 7, from the copy of the rate for this pair of lanes
    assign shift = rate[4*(j/2) +: 4];

    // The step up is (32768 - value) >> rate, built as (~value >> rate) plus
    // one when the bits shifted out are all ones, so that each lane needs a
    // single adder. Values of 32768 and above stay where they are.
    assign complement = ~value[14:0];
    assign low_zero[0] = value[3:0] == 4'd0;
    assign low_zero[1] = low_zero[0] & ~value[4];
    assign low_zero[2] = low_zero[1] & ~value[5];
    assign low_zero[3] = low_zero[2] & ~value[6];

    always_comb begin
      step_up = '0;
      step_down = '0;
      round_up = 1'b0;
      for (int k = 0; k < 4; k++) begin
        step_up = step_up | ({15{shift[k]}} & (complement >> (4 + k)));
        step_down = step_down | ({16{shift[k]}} & (value >> (4 + k)));
        round_up = round_up | (shift[k] & low_zero[k]);
      end
    end

    // step down as value + ~(value >> rate) + 1
    assign addend = (up[j] & ~value[15]) ? {1'b0, step_up} : down[j] ? ~step_down : 16'd0;
    assign carry = (up[j] & ~value[15] & round_up) | down[j];

    // add in two halves, the upper one for both carries
    assign sum_low = {1'b0, value[7:0]} + {1'b0, addend[7:0]} + {8'd0, carry};
    assign sum_high = value[15:8] + addend[15:8];
    assign sum_high_carry = value[15:8] + addend[15:8] + 8'd1;
    assign sum = {sum_low[8] ? sum_high_carry : sum_high, sum_low[7:0]};

    assign adapted[16*j +: 16] = counter[j] ? {10'd0, count + {5'd0, count < 6'd32}} : sum;
  end

endmodule
