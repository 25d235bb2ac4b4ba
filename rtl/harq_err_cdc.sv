// Error event crossing
module harq_err_cdc
  import harq_pkg::*;
(
  // Core side
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                err_beat_state,
  input  logic                err_beyond_e,
  input  logic                err_fill_state,
  input  logic                err_commit_busy,
  input  logic                err_layer_seq,

  // Fabric side
  input  logic                fab_clk,
  output logic [ERR_BITS-1:0] err_event
);

  logic [ERR_BITS-1:0] core_pulse;

  // Gather core events by flag bit
  always_comb begin
    core_pulse = '0;
    core_pulse[ERR_BEAT_STATE] = err_beat_state;
    core_pulse[ERR_BEYOND_E] = err_beyond_e;
    core_pulse[ERR_FILL_STATE] = err_fill_state;
    core_pulse[ERR_COMMIT_BUSY] = err_commit_busy;
    core_pulse[ERR_LAYER_SEQ] = err_layer_seq;
  end

  // Each flag crosses as a request level that the fabric side returns as its acknowledge.
  // A plain toggle would be flipped by a core reset alone and report a false event.
  for (genvar i = 0; i < ERR_BITS; i++) begin : g_flag
    if (i == ERR_STAGE_PENDING) begin : g_fabric
      assign err_event[i] = 1'b0;
    end else begin : g_core
      logic req_q;
      logic pending_q;
      logic ack;
      logic start;
      logic req_sync;
      logic seen_q;

      // Raise a request once the previous one is fully retired
      assign start = ~req_q & ~ack & (pending_q | core_pulse[i]);

      // Hold events that arrive while a request is out
      always_ff @(posedge core_clk) begin
        if (core_rst) begin
          req_q <= 1'b0;
          pending_q <= 1'b0;
        end else begin
          req_q <= start | (req_q & ~ack);
          pending_q <= (pending_q | core_pulse[i]) & ~start;
        end
      end

      harq_sync2 u_req_sync (
        .clk (fab_clk),
        .d   (req_q),
        .q   (req_sync)
      );

      harq_sync2 u_ack_sync (
        .clk (core_clk),
        .d   (req_sync),
        .q   (ack)
      );

      // Report the rising edge. No reset, so a fabric reset alone reports nothing.
      always_ff @(posedge fab_clk) begin
        seen_q <= req_sync;
      end

      assign err_event[i] = req_sync & ~seen_q;
    end
  end

endmodule
