// ============================================================================
// reset_x_tb.sv
// Control outputs after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS      = 0.833;
  localparam real RING_PERIOD_NS     = 10.0;
  localparam int  RESET_RING_CYCLES  = 8;
  localparam int  SETTLE_CLK_CYCLES  = 8;
  localparam int  SETTLE_RING_CYCLES = 4;

  // The default drain is 4,096 cycles; the run goes past its end, where
  // hdr_ready rises
  localparam int  AFTER_CLK_CYCLES   = 4600;
  localparam int  REPORT_LIMIT       = 4;

  logic        clk      = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        hdr_ready;
  logic        req_valid;
  logic        res_valid;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  // Handshake inputs stay idle and every data input is unknown. Both readies
  // are low, so an output register without a reset can never load a known
  // value.
  galliwasp_kgu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hdr_valid      (1'b0),
    .hdr_ready      (hdr_ready),
    .hdr_data       ('x),
    .hdr_first      (1'bx),
    .hdr_last       (1'bx),
    .hdr_meta       ('x),
    .hdr_profile    ('x),
    .req_valid      (req_valid),
    .req_ready      (1'b0),
    .req_data       (),
    .rsp_valid      (1'b0),
    .rsp_data       ('x),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_data       (),
    .res_status     (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD_NS / 2)  clk      = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  typedef enum int {HDR_READY, REQ_VALID, RES_VALID, SCAN_OUT, RING_OUT_VALID, OUTPUTS} output_index_t;

  string names [OUTPUTS] = '{"hdr_ready", "req_valid", "res_valid", "scan_out", "ring_out_valid"};
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  real   first_unknown_ns [OUTPUTS];
  bit    core_checked = 1'b0;
  bit    ring_checked = 1'b0;
  string phase = "reset";

  task automatic sample(output_index_t index, bit is_unknown, string value);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first_unknown_ns[index] = $realtime;
      end
      unknown[index]++;
      if (unknown[index] <= REPORT_LIMIT) begin
        $display("%s is %s at %0.3f ns, %s", names[index], value, $realtime, phase);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      sample(HDR_READY, $isunknown(hdr_ready), $sformatf("%b", hdr_ready));
      sample(REQ_VALID, $isunknown(req_valid), $sformatf("%b", req_valid));
      sample(RES_VALID, $isunknown(res_valid), $sformatf("%b", res_valid));
      sample(SCAN_OUT, $isunknown(scan_out), $sformatf("%b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      sample(RING_OUT_VALID, $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
    end
  end

  // --------------------------------------------------------------------------
  // Reset from power-up
  // --------------------------------------------------------------------------

  // Both resets are low from time 0; each acts at the third edge of its clock,
  // so checking starts a few edges later and never stops
  initial begin
    int failed;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (SETTLE_CLK_CYCLES) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
        ring_checked = 1'b1;
      end
    join
    repeat (RESET_RING_CYCLES - SETTLE_RING_CYCLES) @(posedge ring_clk);

    #(RING_PERIOD_NS / 4);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    phase      = "after reset";
    repeat (AFTER_CLK_CYCLES) @(posedge clk);
    @(negedge ring_clk);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("output %s: %0d samples, 0 unknown", names[index], samples[index]);
      end else begin
        $display("output %s: %0d samples, %0d unknown, first at %0.3f ns", names[index],
                 samples[index], unknown[index], first_unknown_ns[index]);
      end
      if (unknown[index] != 0 || samples[index] == 0) begin
        failed++;
      end
    end
    $display("hdr_ready at the end: %b", hdr_ready);
    if (failed == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d outputs", failed);
    end
    $finish;
  end

endmodule
