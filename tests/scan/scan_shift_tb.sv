// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the layout netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam real PERIOD_NS    = 10.0;
  localparam int  REPORT_LIMIT = 4;

  // CHAIN_LENGTH, SHIFT_CYCLES and check_chain_order(), from the chain list
  `include "scan_chain_order.svh"

  logic       test_clock = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Shift mode: one tester clock drives both clocks, and every functional
  // input is unknown, so a chain that depends on one shows X at its output
  galliwasp_kgu dut (
    .clk            (test_clock),
    .rst_n          (1'bx),
    .hdr_valid      (1'bx),
    .hdr_ready      (),
    .hdr_data       ('x),
    .hdr_first      (1'bx),
    .hdr_last       (1'bx),
    .hdr_meta       ('x),
    .hdr_profile    ('x),
    .req_valid      (),
    .req_ready      (1'bx),
    .req_data       (),
    .rsp_valid      (1'bx),
    .rsp_data       ('x),
    .res_valid      (),
    .res_ready      (1'bx),
    .res_data       (),
    .res_status     (),
    .ring_clk       (test_clock),
    .ring_rst_n     (1'bx),
    .ring_in_valid  (1'bx),
    .ring_in_data   ('x),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) test_clock = ~test_clock;

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  bit pattern [CHAINS][SHIFT_CYCLES];
  int output_checks [CHAINS];
  int output_errors [CHAINS];
  int order_checks  [CHAINS];
  int order_errors  [CHAINS];

  // A 16-bit LFSR for each chain, seeded apart, so every simulator draws the
  // same bits
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  // Every stage of a chain inverts, so position k holds the bit shifted in
  // k cycles earlier, inverted when k is odd
  function automatic logic expected_bit(int chain, int cycle, int position);
    return pattern[chain][cycle - position] ^ position[0];
  endfunction

  task automatic check_flop(int chain, int position, logic value);
    logic expected;
    expected = expected_bit(chain, SHIFT_CYCLES, position);
    order_checks[chain]++;
    if (value !== expected) begin
      order_errors[chain]++;
      if (order_errors[chain] <= REPORT_LIMIT) begin
        $display("chain %0d: flop %0d holds %b, expected %b", chain, position, value, expected);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Inputs change and outputs are sampled at the falling edge. At the falling
  // edge of cycle n the last flop of a chain of length L holds the bit given
  // in cycle n - L.
  initial begin
    int failed;
    scan_in = '0;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = expected_bit(chain, cycle, CHAIN_LENGTH[chain]);
          output_checks[chain]++;
          if (scan_out[chain] !== expected) begin
            output_errors[chain]++;
            if (output_errors[chain] <= REPORT_LIMIT) begin
              $display("chain %0d: scan_out %b at cycle %0d, expected %b",
                       chain, scan_out[chain], cycle, expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    @(negedge test_clock);

    check_chain_order();

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, scan_out %0d checks %0d errors, flops %0d checks %0d errors",
               chain, CHAIN_LENGTH[chain], output_checks[chain], output_errors[chain],
               order_checks[chain], order_errors[chain]);
      if (output_errors[chain] != 0 || order_errors[chain] != 0 || output_checks[chain] == 0
          || order_checks[chain] != CHAIN_LENGTH[chain]) begin
        failed++;
      end
    end
    $display("shift cycles %0d, period %0.1f ns", SHIFT_CYCLES, PERIOD_NS);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", failed);
    end
    $finish;
  end

endmodule
