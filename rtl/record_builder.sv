// Record builder and output schedule

module record_builder
  import mht_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_core,
  input  logic [1:0]         pass,
  input  logic               bcr_error,
  input  logic               output_enable,
  input  logic               transmitter_ready,

  input  event_info_t        event_info,
  input  record_jet_t [11:0] leading,
  input  logic [6:0]         jet_count,
  input  logic [1:0]         sorter_tag,
  input  logic [7:0]         ht_code,
  input  logic [7:0]         mht_code,
  input  logic [7:0]         phi_code,
  input  logic [1:0]         sums_tag,
  input  logic [7:0]         central_ht_code,
  input  logic [7:0]         central_mht_code,
  input  logic [7:0]         central_phi_code,
  input  logic [1:0]         central_tag,

  output logic [23:0]        transmit_word,
  output logic               transmit_start,
  output logic [1:0]         transmit_pass,

  output logic               record_sent,
  output logic [RECORD_BITS-1:0] record,
  output logic               tag_mismatch,
  output logic [31:0]        record_count
);

  localparam int LATCH_BC = 17;
  localparam int START_BC = 17;
  localparam int LAST_BC = 23;
  localparam int CRC_STEP = 32;
  localparam int CRC_STEPS = 13;
  localparam int CENTRAL_FIRST = 47;

  // register the BCR error in this region
  // The bunch counter sits on the left side, and its flag reached the word
  // registers across the die in one cycle. A record is aborted one cycle later.
  logic abort;

  (* keep *)
  always_ff @(posedge clk_core)
    abort <= bcr_error;

  initial abort = 1'b0;

  // count BCs from the close of an event
  // Only a complete close opens a record. Two complete closes are at least 64 BC apart, since an
  // event is complete only when its 64 columns are read in turn, but a close that sends nothing
  // can follow a complete one within the 24 BC of its record after a schedule change, and it
  // must not cut or replace that record.
  logic              pending;
  logic [4:0]        bc_since_close;
  event_info_t       held_event;
  logic              sending;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pending <= 1'b0;
      bc_since_close <= 5'd0;
      held_event <= '0;
    end else if (abort) begin
      pending <= 1'b0;
    end else if (pass == 2'd0 && event_info.valid && event_info.complete) begin
      pending <= 1'b1;
      bc_since_close <= 5'd0;
      held_event <= event_info;
    end else if (pass == 2'd2 && pending) begin
      bc_since_close <= bc_since_close + 5'd1;
      if (bc_since_close == 5'(LAST_BC))
        pending <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_core)
    if (!rst_core && pass == 2'd0 && event_info.valid && event_info.complete && pending)
      $fatal(1, "record_builder: a complete close arrived while a record was pending");
`endif

  // assemble the fields
  logic [RECORD_BITS-1:0] fields;

  always_comb begin
    fields = '0;
    fields[11:0] = held_event.bunch;
    fields[18:12] = held_event.event_number;
    fields[22:19] = held_event.link_error;
    fields[30:23] = ht_code;
    fields[38:31] = mht_code;
    fields[46:39] = phi_code;
    fields[77:71] = jet_count;
    for (int jet = 0; jet < 12; jet++)
      fields[78 + 25*jet +: 25] = leading[jet];
    fields[378] = held_event.playback;
  end

  // latch the record and run the CRC over 32 bits per cycle
  logic [15:0]         crc;
  logic [4:0]          crc_step;
  logic                crc_busy;
  logic [CRC_STEP-1:0] crc_chunk;
  logic [415:0]        crc_data;

  function automatic logic [15:0] crc16_update(input logic [15:0] state, input logic [CRC_STEP-1:0] data);
    logic [15:0] next;
    logic feedback;
    next = state;
    for (int bit_index = 0; bit_index < CRC_STEP; bit_index++) begin
      feedback = next[15] ^ data[bit_index];
      next = {next[14:0], 1'b0};
      if (feedback)
        next = next ^ 16'h1021;
    end
    return next;
  endfunction

  assign crc_chunk = crc_data[CRC_STEP-1:0];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sending <= 1'b0;
      crc_busy <= 1'b0;
      tag_mismatch <= 1'b0;
      crc_step <= 5'd0;
      crc <= 16'hFFFF;
    end else begin
      // decide before the start word, since the results arrive with it
      if (pending && pass == 2'd2 && bc_since_close == 5'(START_BC - 1))
        sending <= held_event.complete && output_enable && transmitter_ready;

      if (pending && pass == 2'd0 && bc_since_close == 5'(LATCH_BC)) begin
        record <= fields;
        crc_data <= fields[415:0];
        crc <= 16'hFFFF;
        crc_step <= 5'd0;
        crc_busy <= 1'b1;
        if (held_event.complete && (sorter_tag != held_event.tag || sums_tag != held_event.tag))
          tag_mismatch <= 1'b1;
      end else if (crc_busy) begin
        crc <= crc16_update(crc, crc_chunk);
        crc_data <= crc_data >> CRC_STEP;

        // Take the central codes, which come one cycle after the full-grid
        // codes. The first CRC step covers bits 0 to 31 only, so they are
        // still in time for the second.
        if (crc_step == 5'd0) begin
          record[CENTRAL_FIRST +: 24] <= {central_phi_code, central_mht_code, central_ht_code};
          crc_data[CENTRAL_FIRST - CRC_STEP +: 24] <= {central_phi_code, central_mht_code, central_ht_code};
          if (held_event.complete && central_tag != held_event.tag)
            tag_mismatch <= 1'b1;
        end
        crc_step <= crc_step + 5'd1;
        if (crc_step == 5'(CRC_STEPS - 1))
          crc_busy <= 1'b0;
      end else if (crc_step == 5'(CRC_STEPS)) begin
        record[431:416] <= crc;
        crc_step <= 5'd0;
      end
      if (abort || !pending)
        sending <= 1'b0;
    end
  end

  // decode the following BC while this one runs
  // bc_since_close changes only at the pass 2 edge, or at the pass 0 edge that opens an event,
  // so these flags taken one cycle late still describe the BC that follows this one.
  logic       ahead_start;
  logic       ahead_record;
  logic [2:0] ahead_record_bc;

  always_ff @(posedge clk_core) begin
    ahead_start <= bc_since_close == 5'(START_BC - 1);
    ahead_record <= bc_since_close >= 5'(START_BC) && bc_since_close < 5'(LAST_BC);
    ahead_record_bc <= 3'(bc_since_close - 5'(START_BC));
  end

  // load the words of the next BC at the pass 2 edge
  // Every change of the schedule state outside that edge ends in idle words, so the other
  // edges only load idle. The CRC is in place two BCs before the select of the last record BC,
  // which sends it.
  logic              sending_next;
  logic [11:0]       bc_word [6];
  logic              bc_start;

  always_comb begin
    sending_next = sending;
    if (pending && ahead_start)
      sending_next = held_event.complete && output_enable && transmitter_ready;
    if (!pending)
      sending_next = 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core || abort || (pass == 2'd0 && event_info.valid && event_info.complete)) begin
      for (int pair = 0; pair < 6; pair++)
        bc_word[pair] <= IDLE_WORD;
      bc_start <= 1'b0;
    end else if (pass == 2'd2) begin
      for (int pair = 0; pair < 6; pair++) begin
        if (sending_next && ahead_start)
          bc_word[pair] <= START_WORD;
        else if (sending_next && ahead_record)
          bc_word[pair] <= record[72*ahead_record_bc + 12*pair +: 12];
        else
          bc_word[pair] <= IDLE_WORD;
      end
      bc_start <= sending_next && ahead_start;
    end
  end

  // choose the word for each pass
  always_ff @(posedge clk_core) begin
    for (int pair = 0; pair < 6; pair++)
      transmit_word[4*pair +: 4] <= bc_word[pair][4*pass +: 4];
    transmit_pass <= pass;
    transmit_start <= bc_start && pass == 2'd0;
  end

  // report the record once its CRC is in place
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      record_sent <= 1'b0;
      record_count <= 32'd0;
    end else begin
      record_sent <= sending && pending && pass == 2'd2 && bc_since_close == 5'(LAST_BC);
      if (record_sent)
        record_count <= record_count + 32'd1;
    end
  end

endmodule
