// Core clock gate of the idle block
module harq_core_wake #(
  parameter int LINGER = 24
)
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Work that needs the core clock
  input  logic det_tvalid,
  input  logic fill_tvalid,
  input  logic commit_busy,
  input  logic slot_busy,
  input  logic err_event,

  output logic awake,
  output logic gclk
);

  localparam int LW = $clog2(LINGER + 1);

  logic          wake;
  logic [LW-1:0] linger;

  assign wake = rst | det_tvalid | fill_tvalid | commit_busy | slot_busy | err_event;

  // Keep the clock for LINGER cycles after the last request, so that the
  // pipelines and queues empty before it stops
  always_ff @(posedge clk) begin
    if (wake) begin
      linger <= LW'(LINGER);
    end else if (linger != '0) begin
      linger <= linger - LW'(1);
    end
  end

  assign awake = linger != '0;

  harq_clock_gate u_gate (
    .clk     (clk),
    .en      (awake | rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

endmodule
