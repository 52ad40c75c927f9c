`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // both clocks at the shift period, rising together
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) axi_clk = ~axi_clk;

  // test_mode hands rst_n and axi_rst_n straight to the flops, so both stay high
  lqg_slice dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .axi_clk         (axi_clk),
    .axi_rst_n       (1'b1),
    .slope_in_valid  (1'b0),
    .slope_in_first  (1'b0),
    .slope_in_last   (1'b0),
    .slope_in_data   (16'h0),
    .slope_out_valid (),
    .slope_out_first (),
    .slope_out_last  (),
    .slope_out_data  (),
    .cmd_in_valid    (1'b0),
    .cmd_in_first    (1'b0),
    .cmd_in_last     (1'b0),
    .cmd_in_data     (64'h0),
    .cmd_out_valid   (),
    .cmd_out_first   (),
    .cmd_out_last    (),
    .cmd_out_data    (),
    .axi_awvalid     (1'b0),
    .axi_awready     (),
    .axi_awaddr      (16'h0),
    .axi_wvalid      (1'b0),
    .axi_wready      (),
    .axi_wdata       (32'h0),
    .axi_wstrb       (4'h0),
    .axi_bvalid      (),
    .axi_bready      (1'b0),
    .axi_bresp       (),
    .axi_arvalid     (1'b0),
    .axi_arready     (),
    .axi_araddr      (16'h0),
    .axi_rvalid      (),
    .axi_rready      (1'b0),
    .axi_rdata       (),
    .axi_rresp       (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int latency [CHAINS];
  bit inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  bit history [CHAINS][$];
  int margin = 100;
  int seed = 1;
  int cycles;
  int failures;
  logic [31:0] pattern;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("latency_%0d=%%d", chain), latency[chain])) begin
        $fatal(1, "SCAN FAIL: no +latency_%0d", chain);
      end
      if (latency[chain] < 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has latency %0d", chain, latency[chain]);
      end
      value = 0;
      void'($value$plusargs($sformatf("inverted_%0d=%%d", chain), value));
      inverted[chain] = value[0];
    end
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    pattern = 32'h9e37_79b9 ^ seed;
    if (pattern == 0) pattern = 1;

    cycles = 0;
    foreach (latency[chain]) cycles = latency[chain] > cycles ? latency[chain] : cycles;
    cycles += margin;
    $display("shifting %0d cycles, margin %0d, seed %0d", cycles, margin, seed);

    // Every flop starts unknown. A bit driven a quarter cycle after rising
    // edge k is expected at scan_out an eighth of a cycle after edge k + latency.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < latency[chain] && $isunknown(scan_out[chain])) unknown[chain]++;
        if (cycle >= latency[chain]) begin
          logic expected;
          expected = history[chain][cycle - latency[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end

      #(PERIOD / 8);
      pattern ^= pattern << 13;
      pattern ^= pattern >> 17;
      pattern ^= pattern << 5;
      scan_in = pattern[15:0];
      for (int chain = 0; chain < CHAINS; chain++) history[chain].push_back(scan_in[chain]);
    end

    // results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d latency %0d compared %0d mismatches %0d unknown_before %0d",
               chain, latency[chain], compared[chain], mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || compared[chain] < margin) failures++;
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
