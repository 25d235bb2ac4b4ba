// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_LENGTH = 8192;

  // Both clocks at the shift rate. fab_clk runs a quarter period behind, so
  // that a chain which crosses from one clock to the other loses a bit.
  real period_ns = 10.0;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 4.0);
    forever #(period_ns / 2.0) fab_clk = ~fab_clk;
  end

  // Functional inputs held quiet
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic [127:0] det_tdata = '0;
  logic [15:0] det_tkeep = '0;
  logic [6:0] det_tuser = '0;
  logic det_tvalid = 1'b0;
  logic det_tready;
  logic [127:0] ldpc_tdata;
  logic [15:0] ldpc_tkeep;
  logic [4:0] ldpc_tuser;
  logic ldpc_tlast;
  logic ldpc_tvalid;
  logic ldpc_tready = 1'b0;
  logic [127:0] fill_tdata = '0;
  logic [15:0] fill_tkeep = '0;
  logic [4:0] fill_tuser = '0;
  logic fill_tlast = 1'b0;
  logic fill_tvalid = 1'b0;
  logic fill_tready;
  logic [127:0] spill_tdata;
  logic [15:0] spill_tkeep;
  logic [4:0] spill_tuser;
  logic spill_tlast;
  logic spill_tvalid;
  logic spill_tready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // Scan mode
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int longest;
  int cycles;
  int errors;

  // Read the traced chains
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("ERROR chain %0d: no +length%0d or +invert%0d", chain, chain, chain);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("ERROR chain %0d: length %0d", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + EXTRA_BITS;
  end

  // Stop a hung run
  initial begin
    #(period_ns * (MAX_LENGTH + 2 * EXTRA_BITS));
    $display("ERROR watchdog after %0.0f ns", $realtime);
    $display("SCAN SHIFT FAIL");
    $fatal(1);
  end

  // Shift a random pattern and compare each chain once it has passed through
  initial begin
    int seed;
    logic [CHAINS-1:0] bits;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    $display("phase: shifting %0d bits into %0d chains at %0.1f ns", cycles, CHAINS, period_ns);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ invert[chain]);
          end
        end
      end
      bits = CHAINS'($urandom);
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[chain].push_back(bits[chain]);
      scan_in = bits;
      if (cycle % 1000 == 0)
        $display("phase: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d mismatches", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0)
        errors++;
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("%0d chains fail", errors);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
