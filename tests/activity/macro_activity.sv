// ============================================================================
// macro_activity.sv
// Macro port accesses over the measured workload
// ============================================================================

// A second top beside the testbench. It counts the core cycles of the
// workload's measured window, from the first measured packet's acceptance
// to the last one's, in which each macro port is enabled, and the rising
// edges at each macro clock pin in the same window.
module macro_activity;

  localparam int SLOTS     = 4;
  localparam int TPL_WORDS = 5;

  logic clk;
  logic in_window;
  logic counting;

  assign clk       = galliwasp_kgu_tb.dut.clk;
  assign in_window = galliwasp_kgu_tb.measure_start_ns > 0.0 && galliwasp_kgu_tb.measure_end_ns == 0.0;

  // Registered, so that an edge of clk and an edge of a gated pin in the
  // same instant see the same value
  initial counting = 1'b0;

  always @(posedge clk) begin
    counting <= in_window;
  end

  longint cycles;
  longint bank_reads    [SLOTS][2];
  longint bank_writes   [SLOTS][2];
  longint bank_both     [SLOTS][2];
  longint context_reads [2];
  longint context_writes[2];
  longint context_both  [2];
  longint template_reads [TPL_WORDS];
  longint template_writes[TPL_WORDS];
  longint bank_read_edges    [SLOTS][2];
  longint bank_write_edges   [SLOTS][2];
  longint context_read_edges [2][2];
  longint context_write_edges[2][2];
  longint template_edges     [TPL_WORDS];

  initial begin
    cycles = 0;
    foreach (bank_reads[s, m]) begin
      bank_reads[s][m]  = 0;
      bank_writes[s][m] = 0;
      bank_both[s][m]   = 0;
      bank_read_edges[s][m]  = 0;
      bank_write_edges[s][m] = 0;
    end
    foreach (context_read_edges[m, p]) begin
      context_read_edges[m][p]  = 0;
      context_write_edges[m][p] = 0;
    end
    foreach (context_reads[m]) begin
      context_reads[m]  = 0;
      context_writes[m] = 0;
      context_both[m]   = 0;
    end
    foreach (template_reads[k]) begin
      template_reads[k]  = 0;
      template_writes[k] = 0;
      template_edges[k]  = 0;
    end
  end

  always @(posedge clk) begin
    if (counting) begin
      cycles <= cycles + 1;
    end
  end

  // Result banks
  for (genvar s = 0; s < SLOTS; s++) begin : g_bank
    for (genvar m = 0; m < 2; m++) begin : g_half
      always @(posedge clk) begin
        if (counting) begin
          bank_reads[s][m]  <= bank_reads[s][m]  + galliwasp_kgu_tb.dut.u_join.g_bank[s].g_half[m].u_bank.read_enable;
          bank_writes[s][m] <= bank_writes[s][m] + galliwasp_kgu_tb.dut.u_join.g_bank[s].g_half[m].u_bank.write_enable;
          bank_both[s][m]   <= bank_both[s][m]
                               + (galliwasp_kgu_tb.dut.u_join.g_bank[s].g_half[m].u_bank.read_enable
                                  & galliwasp_kgu_tb.dut.u_join.g_bank[s].g_half[m].u_bank.write_enable);
        end
      end

      always @(posedge galliwasp_kgu_tb.dut.u_join.g_bank[s].g_half[m].u_bank.u_macro.rclk) begin
        if (counting) begin
          bank_read_edges[s][m] <= bank_read_edges[s][m] + 1;
        end
      end

      always @(posedge galliwasp_kgu_tb.dut.u_join.g_bank[s].g_half[m].u_bank.u_macro.wclk) begin
        if (counting) begin
          bank_write_edges[s][m] <= bank_write_edges[s][m] + 1;
        end
      end
    end
  end

  // Context store, both macros of a half share their enables
  for (genvar m = 0; m < 2; m++) begin : g_context
    always @(posedge clk) begin
      if (counting) begin
        context_reads[m]  <= context_reads[m]  + galliwasp_kgu_tb.dut.u_join.u_context.g_half[m].u_meta.read_enable;
        context_writes[m] <= context_writes[m] + galliwasp_kgu_tb.dut.u_join.u_context.g_half[m].u_meta.write_enable;
        context_both[m]   <= context_both[m]
                             + (galliwasp_kgu_tb.dut.u_join.u_context.g_half[m].u_meta.read_enable
                                & galliwasp_kgu_tb.dut.u_join.u_context.g_half[m].u_meta.write_enable);
      end
    end

    always @(posedge galliwasp_kgu_tb.dut.u_join.u_context.g_half[m].u_meta.u_macro.rclk) begin
      if (counting) begin
        context_read_edges[m][0] <= context_read_edges[m][0] + 1;
      end
    end

    always @(posedge galliwasp_kgu_tb.dut.u_join.u_context.g_half[m].u_meta.u_macro.wclk) begin
      if (counting) begin
        context_write_edges[m][0] <= context_write_edges[m][0] + 1;
      end
    end

    always @(posedge galliwasp_kgu_tb.dut.u_join.u_context.g_half[m].u_issue.u_macro.rclk) begin
      if (counting) begin
        context_read_edges[m][1] <= context_read_edges[m][1] + 1;
      end
    end

    always @(posedge galliwasp_kgu_tb.dut.u_join.u_context.g_half[m].u_issue.u_macro.wclk) begin
      if (counting) begin
        context_write_edges[m][1] <= context_write_edges[m][1] + 1;
      end
    end
  end

  // Template SRAMs
  for (genvar k = 0; k < TPL_WORDS; k++) begin : g_template
    always @(posedge clk) begin
      if (counting) begin
        template_reads[k]  <= template_reads[k]
                              + (galliwasp_kgu_tb.dut.u_template.g_ram[k].u_ram.chip_enable
                                 & ~galliwasp_kgu_tb.dut.u_template.g_ram[k].u_ram.write_enable);
        template_writes[k] <= template_writes[k] + galliwasp_kgu_tb.dut.u_template.g_ram[k].u_ram.write_enable;
      end
    end

    always @(posedge galliwasp_kgu_tb.dut.u_template.g_ram[k].u_ram.u_macro.clk) begin
      if (counting) begin
        template_edges[k] <= template_edges[k] + 1;
      end
    end
  end

  final begin
    $display("ACTIVITY cycles %0d", cycles);
    foreach (bank_reads[s, m]) begin
      $display("ACTIVITY result_bank_%0d_%0d read %0d write %0d both %0d", s, m,
               bank_reads[s][m], bank_writes[s][m], bank_both[s][m]);
      $display("EDGES result_bank_%0d_%0d rclk %0d wclk %0d", s, m, bank_read_edges[s][m], bank_write_edges[s][m]);
    end
    foreach (context_reads[m]) begin
      $display("ACTIVITY context_%0d read %0d write %0d both %0d", m,
               context_reads[m], context_writes[m], context_both[m]);
      $display("EDGES context_%0d_meta rclk %0d wclk %0d", m, context_read_edges[m][0], context_write_edges[m][0]);
      $display("EDGES context_%0d_issue rclk %0d wclk %0d", m, context_read_edges[m][1], context_write_edges[m][1]);
    end
    foreach (template_reads[k]) begin
      $display("ACTIVITY template_%0d read %0d write %0d both 0", k, template_reads[k], template_writes[k]);
      $display("EDGES template_%0d clk %0d", k, template_edges[k]);
    end
  end

endmodule
