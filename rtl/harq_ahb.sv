// AHB-Lite register slave
module harq_ahb
  import harq_pkg::*;
(
  input  logic                fab_clk,
  input  logic                fab_rst,
  input  logic                scan_en,

  // AHB-Lite slave
  input  logic                ahb_hsel,
  input  logic [7:0]          ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,

  // Staging words and commit handshake
  output logic [31:0]         stage0,
  output logic [31:0]         stage1,
  output logic [31:0]         stage2,
  output logic [31:0]         stage3,
  output logic [31:0]         stage4,
  output logic [4:0]          stage_slot,
  output logic                commit_req,
  input  logic                commit_ack,

  // Status from the core
  input  logic [ERR_BITS-1:0] err_event,
  input  logic [SLOTS-1:0]    slot_busy,
  input  logic [SLOTS-1:0]    slot_waiting,

  // Control to the core
  output logic                ingress_en
);

  // Word addresses
  localparam logic [5:0] ADDR_STAGE0 = 6'h00;
  localparam logic [5:0] ADDR_STAGE1 = 6'h01;
  localparam logic [5:0] ADDR_STAGE2 = 6'h02;
  localparam logic [5:0] ADDR_STAGE3 = 6'h03;
  localparam logic [5:0] ADDR_STAGE4 = 6'h04;
  localparam logic [5:0] ADDR_CMD = 6'h05;
  localparam logic [5:0] ADDR_STATUS = 6'h06;
  localparam logic [5:0] ADDR_ERR = 6'h07;
  localparam logic [5:0] ADDR_BUSY = 6'h08;
  localparam logic [5:0] ADDR_CTRL = 6'h09;
  localparam logic [5:0] ADDR_WAITING = 6'h0A;

  // Fabric cycles after a fabric reset before a request may rise. They cover the core
  // seeing the cut request fall, a late acknowledge pulse and its return through the
  // acknowledge synchronizer.
  localparam logic [2:0] QUIET_CYCLES = 3'd6;

  logic        access_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic        write;
  logic        read;
  logic        pending;
  logic        stage_access;
  logic        cmd_write;
  logic        commit_start;
  logic        pending_drop;
  logic [4:0]  stage_write;
  logic [4:0]  stage_clk;
  logic [30:0] x1_q;
  logic [30:0] x2_q;
  logic [30:0] word2_q;
  logic [12:0] ncb_m1_q;
  logic [12:0] filler_start_q;
  logic [20:0] word4_q;
  logic [4:0]  slot_q;
  logic        req_q;
  logic        wait_q;
  logic        done_q;
  logic        launch;
  logic [2:0]  quiet_q;
  logic [SLOTS-1:0] waiting_sync;
  logic [ERR_BITS-1:0] err_q;
  logic [ERR_BITS-1:0] err_set;
  logic [ERR_BITS-1:0] err_clear;
  logic        ingress_en_q;
  logic [SLOTS-1:0] busy_sync;
  logic [31:0] read_data;

  // Capture the address phase. No reset, so an access in the first cycle after the
  // pin reset is released is kept while the synchronized reset is still asserted.
  // Register writes in the following data phase take priority over the reset for
  // the same reason.
  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      access_q <= ahb_hsel & ahb_htrans[1];
      write_q <= ahb_hwrite;
      addr_q <= ahb_haddr[7:2];
    end
  end

  assign write = access_q & write_q;
  assign read = access_q & ~write_q;

  // Decode data-phase writes
  assign pending = wait_q | req_q | (done_q & commit_ack);
  assign stage_access = write & (addr_q <= ADDR_CMD);
  assign cmd_write = write & (addr_q == ADDR_CMD);
  assign commit_start = cmd_write & ~pending & ~fab_rst;
  assign pending_drop = stage_access & pending;

  for (genvar i = 0; i < 5; i++) begin : g_stage
    assign stage_write[i] = write & (addr_q == 6'(i)) & ~pending;

    harq_clock_gate u_gate (
      .clk     (fab_clk),
      .en      (stage_write[i]),
      .test_en (scan_en),
      .gclk    (stage_clk[i])
    );
  end

  // Staging words, held while a commit is pending. They have no reset, so a fabric
  // reset in the middle of a commit cannot change what the core copies.
  always_ff @(posedge stage_clk[0]) begin
    x1_q <= ahb_hwdata[30:0];
  end

  always_ff @(posedge stage_clk[1]) begin
    x2_q <= ahb_hwdata[30:0];
  end

  always_ff @(posedge stage_clk[2]) begin
    word2_q <= ahb_hwdata[30:0];
  end

  always_ff @(posedge stage_clk[3]) begin
    ncb_m1_q <= ahb_hwdata[12:0];
    filler_start_q <= ahb_hwdata[28:16];
  end

  always_ff @(posedge stage_clk[4]) begin
    word4_q <= ahb_hwdata[20:0];
  end

  always_ff @(posedge fab_clk) begin
    if (commit_start) begin
      slot_q <= ahb_hwdata[4:0];
    end
  end

  assign stage0 = {1'b0, x1_q};
  assign stage1 = {1'b0, x2_q};
  assign stage2 = {1'b0, word2_q};
  assign stage3 = {3'b000, filler_start_q, 3'b000, ncb_m1_q};
  assign stage4 = {11'd0, word4_q};
  assign stage_slot = slot_q;

  // Count the quiet time after a fabric reset
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      quiet_q <= QUIET_CYCLES;
    end else if (quiet_q != 3'd0) begin
      quiet_q <= quiet_q - 3'd1;
    end
  end

  // Step the four-phase handshake
  // A fabric reset clears pending but can leave the acknowledge of a cut handshake high
  // or still on its way. A command taken then waits, pending, for the quiet time and a
  // low acknowledge before it raises its request, so that acknowledge cannot complete it.
  assign launch = (commit_start | wait_q) & ~commit_ack & (quiet_q == 3'd0);

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      wait_q <= 1'b0;
      req_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      wait_q <= (commit_start | wait_q) & ~launch;
      req_q <= launch | (req_q & ~commit_ack);
      done_q <= (req_q | done_q) & commit_ack;
    end
  end

  assign commit_req = req_q;

  // Sticky error flags, a new event wins over a clear
  always_comb begin
    err_set = err_event;
    err_set[ERR_STAGE_PENDING] = pending_drop;
  end

  assign err_clear = (write & (addr_q == ADDR_ERR)) ? ahb_hwdata[ERR_BITS-1:0] : '0;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      err_q <= '0;
      err_q[ERR_STAGE_PENDING] <= pending_drop;
    end else begin
      err_q <= (err_q & ~err_clear) | err_set;
    end
  end

  // Control register
  always_ff @(posedge fab_clk) begin
    if (write & (addr_q == ADDR_CTRL)) begin
      ingress_en_q <= ahb_hwdata[0];
    end else if (fab_rst) begin
      ingress_en_q <= 1'b1;
    end
  end

  assign ingress_en = ingress_en_q;

  // Synchronize slot busy bits
  for (genvar i = 0; i < SLOTS; i++) begin : g_busy
    harq_sync2 u_sync (
      .clk (fab_clk),
      .d   (slot_busy[i]),
      .q   (busy_sync[i])
    );
  end

  // Synchronize slot waiting bits
  for (genvar i = 0; i < SLOTS; i++) begin : g_waiting
    harq_sync2 u_sync (
      .clk (fab_clk),
      .d   (slot_waiting[i]),
      .q   (waiting_sync[i])
    );
  end

  // Read data
  always_comb begin
    read_data = '0;
    case (addr_q)
      ADDR_STAGE0: read_data = stage0;
      ADDR_STAGE1: read_data = stage1;
      ADDR_STAGE2: read_data = stage2;
      ADDR_STAGE3: read_data = stage3;
      ADDR_STAGE4: read_data = stage4;
      ADDR_CMD: read_data[4:0] = slot_q;
      ADDR_STATUS: read_data[0] = pending;
      ADDR_ERR: read_data[ERR_BITS-1:0] = err_q;
      ADDR_BUSY: read_data = busy_sync;
      ADDR_CTRL: read_data[0] = ingress_en_q;
      ADDR_WAITING: read_data = waiting_sync;
      default: read_data = '0;
    endcase
  end

  assign ahb_hrdata = read ? read_data : '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
