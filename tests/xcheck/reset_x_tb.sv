// Four-state reset test of the top level

`timescale 1ps/1ps

module reset_x_tb;

  localparam int L = 3;
  localparam int CLK_HALF_PS = 556;
  localparam int RING_HALF_PS = 5000;
  localparam int RESET_RING_CYCLES = 8;
  localparam int CHECK_CLK_CYCLES = 200;

  logic              clk;
  logic              rst_n;
  logic              ring_clk;
  logic              ring_rst_n;
  logic [L-1:0]      se_valid;
  logic [L-1:0]      se_ready;
  logic [40*L-1:0]   se_data;
  logic [L-1:0]      bs_valid;
  logic [L-1:0]      bs_ready;
  logic [L-1:0]      bs_last;
  logic [64*L-1:0]   bs_data;
  logic [4*L-1:0]    bs_bytes;
  logic [7:0]        ring_in;
  logic              ring_in_valid;
  logic              ring_in_ready;
  logic [7:0]        ring_out;
  logic              ring_out_valid;
  logic              ring_out_ready;
  logic              pwr_av1_iso;
  logic              pwr_av1_idle;
  logic              scan_en;
  logic              test_mode;
  logic [2*L:0]      scan_in;
  logic [2*L:0]      scan_out;

  // The default NUM_LANES is used, so that a netlist binds the same way
  bobbio_ec dut (
    .*
  );

  // Free-running clocks, unrelated in phase
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_PS) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(1234);
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // Control outputs that must be known once the resets are released
  logic [3*L+2:0] controls;

  assign controls = {se_ready, bs_valid, bs_last, ring_in_ready, ring_out_valid, pwr_av1_idle};

  function automatic void report_unknown(input string when);
    $display("  unknown at %s (%0t ps): se_ready=%b bs_valid=%b bs_last=%b ring_in_ready=%b ring_out_valid=%b pwr_av1_idle=%b",
             when, $time, se_ready, bs_valid, bs_last, ring_in_ready, ring_out_valid, pwr_av1_idle);
  endfunction

  int errors;
  int checks;
  int iso_value;
  int start_errors = 0;

  // Every flip-flop and memory word of a netlist must start unknown. The
  // script lists them in reset_x_start.svh, and they are looked at before the
  // first clock edge, so that a model that sets them is caught.
`ifdef NETLIST
  function automatic void start_known(input string name);
    if (start_errors < 10) begin
      $display("  known at the start: %s", name);
    end
    start_errors = start_errors + 1;
  endfunction

  `include "reset_x_start.svh"

  initial begin
    #(1);
    check_start();
    $display("reset_x_tb: %0d flip-flops and %0d memory words and read registers looked at before the first clock edge, %0d known",
             START_FLOPS, START_WORDS, start_errors);
  end
`endif

  initial begin
    errors = 0;
    checks = 0;
    if (!$value$plusargs("iso=%d", iso_value)) begin
      iso_value = 0;
    end

    // Hold every input at a known value, both resets asserted
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    se_valid       = '0;
    se_data        = '0;
    bs_ready       = '1;
    ring_in        = '0;
    ring_in_valid  = 1'b0;
    ring_out_ready = 1'b1;
    pwr_av1_iso    = iso_value[0];
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    $display("reset_x_tb: both resets asserted for %0d ring_clk cycles, pwr_av1_iso=%0d", RESET_RING_CYCLES, iso_value);

    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(100);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset_x_tb: resets released at %0t ps, checking for %0d clk cycles", $time, CHECK_CLK_CYCLES);
  end

  // Check at every edge of either clock after the release
  always @(negedge clk or negedge ring_clk) begin
    if (rst_n === 1'b1 && ring_rst_n === 1'b1 && checks < 2 * CHECK_CLK_CYCLES) begin
      checks = checks + 1;
      if ((^controls) === 1'bx) begin
        if (errors < 10) begin
          report_unknown("check");
        end
        errors = errors + 1;
      end
    end
  end

  initial begin
    wait (checks >= 2 * CHECK_CLK_CYCLES);
    $display("reset_x_tb: at the end se_ready=%b bs_valid=%b bs_last=%b ring_in_ready=%b ring_out_valid=%b pwr_av1_idle=%b",
             se_ready, bs_valid, bs_last, ring_in_ready, ring_out_valid, pwr_av1_idle);
    $display("reset_x_tb: %0d checks, %0d with an unknown control output", checks, errors);
    if (errors == 0 && start_errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5000000);
    $display("reset_x_tb: watchdog expired");
    $display("RESET XCHECK FAIL");
    $finish;
  end

endmodule
