`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 8.0;
  localparam realtime AXI_PERIOD = 16.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  logic slope_out_valid;
  logic slope_out_first;
  logic slope_out_last;
  logic cmd_out_valid;
  logic cmd_out_first;
  logic cmd_out_last;
  logic axi_awready;
  logic axi_wready;
  logic axi_arready;
  logic axi_bvalid;
  logic axi_rvalid;

  // axi_clk rises on every second rising edge of clk
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      axi_clk = 1'b1;
      #(AXI_PERIOD / 2);
      axi_clk = 1'b0;
      #(AXI_PERIOD / 2);
    end
  end

  // func mode with every input idle
  lqg_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .slope_in_valid  (1'b0),
    .slope_in_first  (1'b0),
    .slope_in_last   (1'b0),
    .slope_in_data   (16'h0),
    .slope_out_valid (slope_out_valid),
    .slope_out_first (slope_out_first),
    .slope_out_last  (slope_out_last),
    .slope_out_data  (),
    .cmd_in_valid    (1'b0),
    .cmd_in_first    (1'b0),
    .cmd_in_last     (1'b0),
    .cmd_in_data     (64'h0),
    .cmd_out_valid   (cmd_out_valid),
    .cmd_out_first   (cmd_out_first),
    .cmd_out_last    (cmd_out_last),
    .cmd_out_data    (),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_awaddr      (16'h0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_wdata       (32'h0),
    .axi_wstrb       (4'h0),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b0),
    .axi_bresp       (),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_araddr      (16'h0),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b0),
    .axi_rdata       (),
    .axi_rresp       (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0),
    .scan_out        ()
  );

  logic [0:10] controls;
  assign controls = {slope_out_valid, slope_out_first, slope_out_last,
                     cmd_out_valid, cmd_out_first, cmd_out_last,
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
  string names [11] = '{"slope_out_valid", "slope_out_first", "slope_out_last",
                        "cmd_out_valid", "cmd_out_first", "cmd_out_last",
                        "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid"};

  // with idle inputs after reset the readies are high and every valid low
  localparam logic [0:10] IDLE = 11'b000_000_111_00;

  int core_reset_cycles = 4;
  int axi_reset_cycles = 2;
  int check_cycles = 400;
  int unknown [11];
  int unknown_before;
  int failures;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("rst_n %0d clk cycles, axi_rst_n %0d axi_clk cycles, %0d cycles checked",
             core_reset_cycles, axi_reset_cycles, check_cycles);

    // every flop starts unknown and the clocks run a while before the resets
    repeat (3) @(posedge axi_clk);
    #1;
    unknown_before = 0;
    for (int index = 0; index < 11; index++) unknown_before += $isunknown(controls[index]);
    $display("unknown control outputs before the resets: %0d of 11", unknown_before);
    if (unknown_before == 0) $display("no control output starts unknown, so the check would prove nothing");

    // both resets asserted together, off the clock edges, each for its length
    #2;
    fork
      if (core_reset_cycles > 0) begin
        rst_n = 1'b0;
        #(core_reset_cycles * CLK_PERIOD);
        rst_n = 1'b1;
      end
      if (axi_reset_cycles > 0) begin
        axi_rst_n = 1'b0;
        #(axi_reset_cycles * AXI_PERIOD);
        axi_rst_n = 1'b1;
      end
    join

    // control outputs sampled in the middle of every clk cycle
    repeat (check_cycles) begin
      @(negedge clk);
      for (int index = 0; index < 11; index++) begin
        if ($isunknown(controls[index])) begin
          unknown[index]++;
          if (unknown[index] == 1) $display("%0.1f ns: %s is %b", $realtime, names[index], controls[index]);
        end
      end
    end

    // results
    failures = unknown_before == 0;
    for (int index = 0; index < 11; index++) begin
      $display("OUTPUT %s unknown_cycles %0d final %b", names[index], unknown[index], controls[index]);
      if (unknown[index] != 0) failures++;
    end
    if (controls !== IDLE) begin
      $display("idle outputs are %b, expected %b", controls, IDLE);
      failures++;
    end
    if (failures != 0) begin
      $error("XCHECK FAIL: %0d faults", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
