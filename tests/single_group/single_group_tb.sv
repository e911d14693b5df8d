// Single-group decode testbench

`timescale 1ns/1ps

module single_group_tb;

  localparam int REPORT_LIMIT = 20;
  localparam int PROGRESS_STEP = 100000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [39:0] se_data = '0;
  logic        se_ready;

  ec_input dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_format    (2'd0),
    .cfg_valid     (1'b1),
    .load_wait     (1'b0),
    .av1_iso       (1'b0),
    .se_valid      (1'b0),
    .se_ready      (se_ready),
    .se_data       (se_data),
    .accept_bins   (),
    .accept_av1    (),
    .word_valid    (),
    .word          (),
    .word_latency  (),
    .word_take     (1'b0),
    .word_groups   (3'd0),
    .decode_groups (3'd0),
    .bin_groups    (3'd0),
    .bin_control   (1'b0),
    .stop          (1'b0),
    .av1_wake      (1'b0),
    .av1_cmd_valid (),
    .av1_cmd       (),
    .av1_cmd_ready (1'b0),
    .av1_pending   (),
    .av1_held      ()
  );

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "FL";
      1: return "TU";
      2: return "TR";
      3: return "EGK";
      4: return "UEGK";
      5: return "REM";
      default: return "TAB";
    endcase
  endfunction

  initial begin
    string       path;
    int          file;
    int          fields;
    logic [39:0] word;
    int          expected;
    int          words;
    int          flagged [7];
    int          missed [7];
    int          checked [7];
    int          errors;
    int          kind;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("single_group: ERROR no +vectors=FILE");
      $display("SINGLE GROUP FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("single_group: ERROR cannot open %s", path);
      $display("SINGLE GROUP FAIL");
      $finish;
    end

    // Compare the flag with the model's verdict on every word
    words = 0;
    errors = 0;
    for (int k = 0; k < 7; k++) begin
      flagged[k] = 0;
      missed[k] = 0;
      checked[k] = 0;
    end
    fields = $fscanf(file, "%h %d\n", word, expected);
    while (fields == 2) begin
      se_data = word;
      #1;
      kind = int'(word[37:35]);
      checked[kind]++;
      if (dut.incoming_single !== 1'(expected)) begin
        errors++;
        if (expected == 0)
          flagged[kind]++;
        else
          missed[kind]++;
        if (errors <= REPORT_LIMIT && expected == 0)
          $display("single_group: ERROR %s bypass %0d param %0d value %0d flagged, but the model gives two or more groups",
                   kind_name(kind), word[34], word[21:16], word[15:0]);
        else if (errors <= REPORT_LIMIT)
          $display("single_group: ERROR %s bypass %0d param %0d value %0d not flagged, but the model gives one group",
                   kind_name(kind), word[34], word[21:16], word[15:0]);
      end
      words++;
      if (words % PROGRESS_STEP == 0)
        $display("single_group: %0d words checked, %0d mismatches", words, errors);
      fields = $fscanf(file, "%h %d\n", word, expected);
    end
    if (fields != -1) begin
      $display("single_group: ERROR unreadable line after %0d words of %s", words, path);
      errors++;
    end
    $fclose(file);

    // Summary by kind
    for (int k = 0; k < 7; k++)
      $display("single_group: %-4s %7d words, %5d flagged with two or more groups, %5d one-group words missed",
               kind_name(k), checked[k], flagged[k], missed[k]);
    if (words == 0) begin
      $display("single_group: ERROR no vectors in %s", path);
      errors++;
    end
    $display("single_group: %0d words, %0d mismatches", words, errors);
    if (errors == 0)
      $display("SINGLE GROUP PASS");
    else
      $display("SINGLE GROUP FAIL");
    $finish;
  end

endmodule
