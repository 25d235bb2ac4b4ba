// Reset X testbench
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_FAB_CYCLES = 12;
  localparam int AFTER_CYCLES = 200;

  // Clocks
  real core_period_ns = 0.9042;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.377;
    forever #1.0 fab_clk = ~fab_clk;
  end

  // Data inputs stay unknown while their valid is low
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [127:0] det_tdata = 'x;
  logic [15:0] det_tkeep = 'x;
  logic [6:0] det_tuser = 'x;
  logic det_tvalid = 1'b0;
  logic det_tready;
  logic [127:0] ldpc_tdata;
  logic [15:0] ldpc_tkeep;
  logic [4:0] ldpc_tuser;
  logic ldpc_tlast;
  logic ldpc_tvalid;
  logic ldpc_tready = 1'b1;
  logic [127:0] fill_tdata = 'x;
  logic [15:0] fill_tkeep = 'x;
  logic [4:0] fill_tuser = 'x;
  logic fill_tlast = 'x;
  logic fill_tvalid = 1'b0;
  logic fill_tready;
  logic [127:0] spill_tdata;
  logic [15:0] spill_tkeep;
  logic [4:0] spill_tuser;
  logic spill_tlast;
  logic spill_tvalid;
  logic spill_tready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  cromarty_harq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .det_tdata     (det_tdata),
    .det_tkeep     (det_tkeep),
    .det_tuser     (det_tuser),
    .det_tvalid    (det_tvalid),
    .det_tready    (det_tready),
    .ldpc_tdata    (ldpc_tdata),
    .ldpc_tkeep    (ldpc_tkeep),
    .ldpc_tuser    (ldpc_tuser),
    .ldpc_tlast    (ldpc_tlast),
    .ldpc_tvalid   (ldpc_tvalid),
    .ldpc_tready   (ldpc_tready),
    .fill_tdata    (fill_tdata),
    .fill_tkeep    (fill_tkeep),
    .fill_tuser    (fill_tuser),
    .fill_tlast    (fill_tlast),
    .fill_tvalid   (fill_tvalid),
    .fill_tready   (fill_tready),
    .spill_tdata   (spill_tdata),
    .spill_tkeep   (spill_tkeep),
    .spill_tuser   (spill_tuser),
    .spill_tlast   (spill_tlast),
    .spill_tvalid  (spill_tvalid),
    .spill_tready  (spill_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Checking starts once a domain's synchronized reset is asserted
  bit core_checking = 1'b0;
  bit fab_checking = 1'b0;
  int core_checks = 0;
  int fab_checks = 0;
  int unknown = 0;

  always @(posedge core_clk)
    if (dut.core_rst === 1'b1 && !core_checking) begin
      core_checking <= 1'b1;
      $display("phase: core reset acted at %0.3f ns", $realtime);
    end

  always @(posedge fab_clk)
    if (dut.fab_rst === 1'b1 && !fab_checking) begin
      fab_checking <= 1'b1;
      $display("phase: fabric reset acted at %0.3f ns", $realtime);
    end

  // Report an unknown output, three times each at most
  int reported [8];

  function automatic void expect_known(int index, string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      reported[index]++;
      if (reported[index] <= 3)
        $display("ERROR %s is %b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  // Sample in the middle of each cycle, where combinational outputs have settled
  always @(negedge core_clk)
    if (core_checking) begin
      core_checks++;
      expect_known(0, "det_tready", det_tready);
      expect_known(1, "ldpc_tvalid", ldpc_tvalid);
      expect_known(2, "ldpc_tlast", ldpc_tlast);
      expect_known(3, "spill_tvalid", spill_tvalid);
      expect_known(4, "spill_tlast", spill_tlast);
      expect_known(5, "fill_tready", fill_tready);
    end

  always @(negedge fab_clk)
    if (fab_checking) begin
      fab_checks++;
      expect_known(6, "ahb_hreadyout", ahb_hreadyout);
      expect_known(7, "ahb_hresp", ahb_hresp);
    end

  // Stop a hung run
  initial begin
    #5000;
    $display("ERROR watchdog at %0.3f ns", $realtime);
    $display("RESET X FAIL");
    $fatal(1);
  end

  // Hold both resets, release the fabric first, then the core
  initial begin
    $display("phase: both resets held for %0d fabric cycles", RESET_FAB_CYCLES);
    repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
    if (!core_checking || !fab_checking) begin
      $display("ERROR a reset synchronizer never acted (core %0b, fabric %0b)", core_checking, fab_checking);
      unknown++;
    end
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    $display("phase: fabric reset released at %0.3f ns", $realtime);
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("phase: core reset released at %0.3f ns", $realtime);
    repeat (AFTER_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    $display("checked %0d core and %0d fabric cycles, %0d unknown values", core_checks, fab_checks, unknown);
    if (unknown == 0 && core_checks > AFTER_CYCLES && fab_checks > RESET_FAB_CYCLES / 2) begin
      $display("RESET X PASS");
    end else begin
      $error("unknown control outputs after reset");
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
