// Cromarty-HARQ sizes and shared functions
package harq_pkg;

  localparam int LANES = 16;
  localparam int BANKS = 8;
  localparam int SLOTS = 32;
  localparam int LLR_W = 8;
  localparam int ADDR_W = 13;
  localparam int ROW_W = 7;
  localparam int ROWS = 128;
  localparam int UNITS = 32;

  // Write queue depth per bank, 3 to 6
  localparam int QDEPTH = 6;

  // Ingress ready drops when a bank queue has fewer free entries than this
  localparam int READY_FREE = 3;

  // Slot states
  localparam logic [2:0] SLOT_IDLE = 3'd0;
  localparam logic [2:0] SLOT_ARMING = 3'd1;
  localparam logic [2:0] SLOT_FILL = 3'd2;
  localparam logic [2:0] SLOT_ACTIVE = 3'd3;
  localparam logic [2:0] SLOT_DRAIN = 3'd4;
  localparam logic [2:0] SLOT_WAIT = 3'd5;

  // Modulation codes (Qm / 2)
  localparam logic [2:0] QM_QPSK = 3'd1;
  localparam logic [2:0] QM_16QAM = 3'd2;
  localparam logic [2:0] QM_64QAM = 3'd3;
  localparam logic [2:0] QM_256QAM = 3'd4;

  // Error flag bits
  localparam int ERR_BEAT_STATE = 0;
  localparam int ERR_BEYOND_E = 1;
  localparam int ERR_FILL_STATE = 2;
  localparam int ERR_COMMIT_BUSY = 3;
  localparam int ERR_STAGE_PENDING = 4;
  localparam int ERR_LAYER_SEQ = 5;
  localparam int ERR_BITS = 6;

  // Row fold applied to the low word bits to pick the bank
  function automatic logic [2:0] row_fold(input logic [6:0] row);
    row_fold[0] = row[4] ^ row[5] ^ row[6];
    row_fold[1] = row[0] ^ row[2] ^ row[4] ^ row[5] ^ row[6];
    row_fold[2] = row[4] ^ row[6];
  endfunction

  // Bank of a soft-buffer word
  function automatic logic [2:0] bank_of(input logic [9:0] word);
    bank_of = word[2:0] ^ row_fold(word[9:3]);
  endfunction

endpackage
