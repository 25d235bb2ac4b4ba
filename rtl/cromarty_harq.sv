// Cromarty-HARQ top
module cromarty_harq
  import harq_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // Detector ingress
  input  logic [127:0] det_tdata,
  input  logic [15:0]  det_tkeep,
  input  logic [6:0]   det_tuser,
  input  logic         det_tvalid,
  output logic         det_tready,

  // LDPC egress
  output logic [127:0] ldpc_tdata,
  output logic [15:0]  ldpc_tkeep,
  output logic [4:0]   ldpc_tuser,
  output logic         ldpc_tlast,
  output logic         ldpc_tvalid,
  input  logic         ldpc_tready,

  // HARQ DMA fill
  input  logic [127:0] fill_tdata,
  input  logic [15:0]  fill_tkeep,
  input  logic [4:0]   fill_tuser,
  input  logic         fill_tlast,
  input  logic         fill_tvalid,
  output logic         fill_tready,

  // HARQ DMA spill
  output logic [127:0] spill_tdata,
  output logic [15:0]  spill_tkeep,
  output logic [4:0]   spill_tuser,
  output logic         spill_tlast,
  output logic         spill_tvalid,
  input  logic         spill_tready,

  // AHB-Lite slave on fab_clk
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Scan: chains 0 to 7 on core_clk, chain 8 on fab_clk
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

endmodule
