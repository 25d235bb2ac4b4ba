// HARQ fill port
module harq_fill
  import harq_pkg::*;
(
  input  logic                      clk,
  input  logic                      awake,
  input  logic                      rst,

  // HARQ DMA fill stream
  input  logic [127:0]              fill_tdata,
  input  logic [15:0]               fill_tkeep,
  input  logic [4:0]                fill_tuser,
  input  logic                      fill_tlast,
  input  logic                      fill_tvalid,
  output logic                      fill_tready,

  // Slot table and commits
  input  logic [SLOTS-1:0][2:0]     slot_state,
  input  logic [SLOTS-1:0][4:0]     slot_home,
  input  logic [SLOTS-1:0][4:0]     slot_units,
  input  logic                      cm_valid,
  input  logic [4:0]                cm_slot,

  // Unit lookups and requests to the pool
  output logic                      fill_ask,
  output logic [4:0]                fill_ask_slot,
  output logic [4:0]                fill_ask_logical,
  output logic [4:0]                fill_ask_home,
  input  logic                      fill_taken,
  input  logic                      fill_refused,
  input  logic                      answer_fill,
  output logic [4:0]                fill_slot,
  output logic [4:0]                fill_logical,
  input  logic                      fill_mapped,
  input  logic [4:0]                fill_unit,

  // Fill words to the banks
  input  logic [BANKS-1:0]          drain_rd,
  output logic [BANKS-1:0]          fill_req,
  output logic [BANKS-1:0]          fill_odd,
  output logic [ROW_W-1:0]          fill_row,
  output logic [63:0]               fill_word_even,
  output logic [63:0]               fill_word_odd,

  output logic                      fill_done,
  output logic [4:0]                fill_done_slot,
  output logic                      err_fill_state
);

  // Input register and skid register
  logic           head_valid;
  logic [127:0]   head_data;
  logic [15:0]    head_keep;
  logic [4:0]     head_slot;
  logic           head_last;
  logic           skid_valid;
  logic [127:0]   skid_data;
  logic [15:0]    skid_keep;
  logic [4:0]     skid_slot;
  logic           skid_last;
  logic           ready;
  logic           accept;
  logic           head_pop;
  logic           head_next_valid;
  logic           skid_next_valid;
  logic           load_from_skid;
  logic           load_from_port;
  logic           skid_from_port;

  assign fill_tready = ready & ~rst & awake;
  assign accept = fill_tvalid & fill_tready;

  always_comb begin
    load_from_skid = (~head_valid | head_pop) & skid_valid;
    load_from_port = (~head_valid | head_pop) & ~skid_valid & accept;
    skid_from_port = accept & ~load_from_port;
    head_next_valid = (head_valid & ~head_pop) | load_from_skid | load_from_port;
    skid_next_valid = (skid_valid & ~load_from_skid) | skid_from_port;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= head_next_valid;
      skid_valid <= skid_next_valid;
      ready <= ~(head_next_valid & skid_next_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_skid) begin
      head_data <= skid_data;
      head_keep <= skid_keep;
      head_slot <= skid_slot;
      head_last <= skid_last;
    end else if (load_from_port) begin
      head_data <= fill_tdata;
      head_keep <= fill_tkeep;
      head_slot <= fill_tuser;
      head_last <= fill_tlast;
    end
    if (skid_from_port) begin
      skid_data <= fill_tdata;
      skid_keep <= fill_tkeep;
      skid_slot <= fill_tuser;
      skid_last <= fill_tlast;
    end
  end

  // Check the slot of the head beat
  // A slot still arming or waiting for admission holds the beat, because the DMA may start as
  // soon as the commit is acknowledged.
  logic [2:0]   head_state;
  logic         head_closed;
  logic         head_filling;
  logic         head_within;
  logic         head_drop;
  logic         head_skip;
  logic         head_go;
  logic         issue_free;

  // Next beat of each slot, counted from position 0 at commit
  logic [SLOTS-1:0][8:0] next_beat;
  logic [SLOTS-1:0]      last_taken;
  logic [8:0]            beat_address;
  logic [9:0]            even_word_index;

  logic                  asked;

  assign head_state = slot_state[head_slot];
  assign beat_address = next_beat[head_slot];
  assign head_closed = last_taken[head_slot];
  assign head_filling = head_valid & (head_state == SLOT_FILL) & ~head_closed;
  assign head_within = beat_address[8:4] <= slot_units[head_slot];
  assign fill_slot = head_slot;
  assign fill_logical = beat_address[8:4];

  // Drop beats of other states with an error, and beats past the slot's last unit quietly
  // A skipped beat waits for the words in flight, so that its fill_done never meets another. A beat behind
  // the slot's fill_tlast is dropped with an error too, because the slot stays in FILL until the fill's last
  // words enter RD, and next_beat would wrap to unit 0 after 512 beats.
  assign head_drop = head_valid & ~head_filling & (head_state != SLOT_ARMING) & (head_state != SLOT_WAIT);
  assign head_skip = head_filling & ~head_within & ~|fill_req;
  assign head_go = head_filling & head_within & fill_mapped & issue_free;
  assign head_pop = head_drop | head_skip | head_go;

  // Ask for a unit that is not yet mapped
  // The granted unit is in the table by the cycle of the answer, where the lookup finds it.
  assign fill_ask = head_filling & head_within & ~fill_mapped & ~asked;
  assign fill_ask_slot = head_slot;
  assign fill_ask_logical = beat_address[8:4];
  assign fill_ask_home = slot_home[head_slot] + beat_address[8:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      asked <= 1'b0;
    end else begin
      asked <= (asked & ~answer_fill & ~fill_refused) | fill_taken;
    end
  end

  assign even_word_index = {fill_unit, beat_address[3:0], 1'b0};

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (cm_valid && cm_slot == 5'(s) && slot_state[s] == SLOT_IDLE) begin
        next_beat[s] <= '0;
      end else if (head_go && head_slot == 5'(s)) begin
        next_beat[s] <= next_beat[s] + 9'd1;
      end
    end
  end

  // Close the slot once its fill_tlast beat is taken
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (cm_valid && cm_slot == 5'(s) && slot_state[s] == SLOT_IDLE) begin
        last_taken[s] <= 1'b0;
      end else if ((head_go | head_skip) && head_last && head_slot == 5'(s)) begin
        last_taken[s] <= 1'b1;
      end
    end
  end

  // Clamp the values, zero the bytes not kept
  logic [127:0] values;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (!head_keep[i]) begin
        values[8*i +: 8] = 8'h00;
      end else if (head_data[8*i +: 8] == 8'h80) begin
        values[8*i +: 8] = 8'h81;
      end else begin
        values[8*i +: 8] = head_data[8*i +: 8];
      end
    end
  end

  // Hold both words until their banks take them
  logic [BANKS-1:0] take;
  logic [BANKS-1:0] banks;
  logic             issue_last;
  logic [4:0]       issue_slot;

  assign take = fill_req & ~drain_rd;
  assign issue_free = ~|(fill_req & ~take);
  assign banks = BANKS'(1 << bank_of(even_word_index)) | BANKS'(1 << (bank_of(even_word_index) ^ 3'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_req <= '0;
      fill_done <= 1'b0;
      err_fill_state <= 1'b0;
    end else begin
      if (head_go) begin
        fill_req <= banks;
      end else begin
        fill_req <= fill_req & ~take;
      end
      fill_done <= (issue_last & (|fill_req) & issue_free) | (head_skip & head_last);
      err_fill_state <= head_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_go) begin
      fill_row <= {fill_unit, beat_address[3:2]};
      fill_word_even <= values[63:0];
      fill_word_odd <= values[127:64];
      fill_odd <= BANKS'(1 << (bank_of(even_word_index) ^ 3'd1));
      issue_last <= head_last;
      issue_slot <= head_slot;
    end
    if (issue_last & (|fill_req) & issue_free) begin
      fill_done_slot <= issue_slot;
    end else if (head_skip) begin
      fill_done_slot <= head_slot;
    end
  end

endmodule
