// Link framing, checks and buffer writes

module link_frame (
  input  logic        clk_capture,
  input  logic        rst_capture,
  input  logic [24:0] line_bit,
  input  logic [11:0] orbit_length,
  input  logic        host_retrain,
  input  logic        trained,
  input  logic        recentered,
  output logic        recenter,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [35:0] write_data,
  output logic        column_written,
  output logic [11:0] column_send,
  output logic        locked,
  output logic        frame_found,
  output logic [15:0] parity_errors,
  output logic [15:0] crc_errors,
  output logic [15:0] retrain_count
);

  /* verilator lint_off PROCASSINIT */ // registers take their value at configuration, several on purpose never reset

  // CRC-8, polynomial 0x07
  function automatic logic [7:0] crc_step(input logic [7:0] register, input logic data);
    return {register[6:0], 1'b0} ^ ((register[7] ^ data) ? 8'h07 : 8'h00);
  endfunction

  // register after 96 bits of a one-hot column, from zero, 8 bits per column bit
  function automatic logic [767:0] data_weights();
    logic [767:0] weights;
    logic [7:0]   register;
    for (int j = 0; j < 96; j++) begin
      register = 8'h00;
      for (int i = 0; i < 96; i++)
        register = crc_step(register, i == j);
      weights[8 * j +: 8] = register;
    end
    return weights;
  endfunction

  // register after 96 zero bits, from a one-hot register
  function automatic logic [63:0] state_weights();
    logic [63:0] weights;
    logic [7:0]  register;
    for (int j = 0; j < 8; j++) begin
      register = 8'(1 << j);
      for (int i = 0; i < 96; i++)
        register = crc_step(register, 1'b0);
      weights[8 * j +: 8] = register;
    end
    return weights;
  endfunction

  // Feeding a CRC byte R after a register R gives a fixed function of R, so the last
  // column is checked with the same 96-bit update as the others.
  function automatic logic [63:0] check_weights();
    logic [63:0] weights;
    logic [7:0]  register;
    for (int j = 0; j < 8; j++) begin
      register = 8'(1 << j);
      for (int i = 0; i < 8; i++)
        register = crc_step(register, i == j);
      weights[8 * j +: 8] = register;
    end
    return weights;
  endfunction

  localparam logic [95:0]  WIRE_MASK = {24'hFFFFFF, 24'h000000, 24'hFFFFFF, 24'h000000};
  localparam logic [767:0] DATA_WEIGHT = data_weights();
  localparam logic [63:0]  STATE_WEIGHT = state_weights();
  localparam logic [63:0]  CHECK_WEIGHT = check_weights();

  function automatic logic [7:0] data_crc(input logic [95:0] data);
    logic [7:0] sum = '0;
    for (int j = 0; j < 96; j++)
      if (data[j])
        sum ^= DATA_WEIGHT[8 * j +: 8];
    return sum;
  endfunction

  function automatic logic [7:0] state_crc(input logic [7:0] register);
    logic [7:0] sum = '0;
    for (int j = 0; j < 8; j++)
      if (register[j])
        sum ^= STATE_WEIGHT[8 * j +: 8];
    return sum;
  endfunction

  function automatic logic [7:0] check_crc(input logic [7:0] received);
    logic [7:0] sum = '0;
    for (int j = 0; j < 8; j++)
      if (received[j])
        sum ^= CHECK_WEIGHT[8 * j +: 8];
    return sum;
  endfunction

  localparam logic [7:0] MASK_CRC = data_crc(WIRE_MASK);
  localparam logic [7:0] START_CRC = state_crc(8'hFF);

  typedef enum logic [2:0] {
    TRAIN,
    ALIGN,
    FRAME,
    BLOCK,
    LOCKED
  } link_state_t;

  link_state_t state = TRAIN;

  // The frame search is mirrored in a flag of its own, so that the strobe and the frame count
  // take it from one register instead of decoding the state.
  logic searching = 1'b0;

  // last four words, newest first
  logic [24:0] window [4];
  logic [2:0]  window_parity = '0;
  logic [95:0] wire_column;

  always_ff @(posedge clk_capture) begin
    window[0]     <= line_bit;
    window[1]     <= window[0];
    window[2]     <= window[1];
    window[3]     <= window[2];
    window_parity <= {window_parity[1:0], ^window[0]};
  end

  assign wire_column = {window[0][23:0], window[1][23:0], window[2][23:0], window[3][23:0]};

  // BC boundary and frame pattern, one cycle ahead
  // The pattern is taken from the window a word early and registered, so it has the timing
  // of a match on the three oldest words, and the strobe without it is a register of its own.
  logic [1:0] phase = '0;
  logic [1:0] frame_position = '0;
  logic [6:0] frame_count = '0;
  logic       frame_idle = 1'b1;
  logic       strobe = 1'b0;
  logic       match = 1'b0;
  logic       strobe_miss = 1'b0;
  logic       strobe_next;
  logic       match_next;
  logic       frame_move;

  assign strobe_next = !frame_move && phase + 2'd1 == frame_position;
  assign match_next  = window[2][24] && window[1][24] && !window[0][24];

  always_ff @(posedge clk_capture) begin
    phase       <= phase + 2'd1;
    strobe      <= strobe_next;
    match       <= match_next;
    strobe_miss <= strobe_next && !match_next;
  end

  // take the column at the BC boundary
  logic [87:0] column = '0;
  logic [87:0] hold1 = '0;
  logic [87:0] hold2 = '0;
  logic [87:0] hold3 = '0;
  logic [31:0] hold4 = '0;
  logic [7:0]  column_control = '0;
  logic [7:0]  column_crc = '0;
  logic [7:0]  column_check = '0;
  logic        column_parity = 1'b0;
  logic        column_frame = 1'b0;
  logic [1:0]  position = '0;
  logic [1:0]  column_position = '0;
  logic        stage1 = 1'b0;
  logic        stage2 = 1'b0;

  always_ff @(posedge clk_capture) begin
    stage1 <= strobe;
    stage2 <= stage1;
    if (strobe) begin
      column          <= wire_column[87:0];
      hold1           <= column;
      hold2           <= hold1;
      hold3           <= hold2;
      hold4           <= hold3[31:0];
      column_control  <= ~wire_column[95:88];
      column_crc      <= data_crc(wire_column) ^ MASK_CRC;
      column_check    <= check_crc(~wire_column[95:88]);
      column_parity   <= ^{window[0], window_parity};
      column_frame    <= match;
      column_position <= position;
    end
  end

  // block fields
  logic [2:0][7:0] block_byte = '0;
  logic        block_start;
  logic [11:0] block_bunch;
  logic [3:0]  block_index;
  logic [6:0]  block_event;
  logic        previous_valid = 1'b0;
  logic [11:0] previous_bunch = '0;
  logic [3:0]  previous_index = '0;
  logic [6:0]  previous_event = '0;
  logic        fields_ok;

  assign block_start = block_byte[0][0];
  assign block_bunch = {block_byte[1][4:0], block_byte[0][7:1]};
  assign block_index = {block_byte[2][0], block_byte[1][7:5]};
  assign block_event = block_byte[2][7:1];

  // Check the fields a cycle ahead of their use. The three bytes are written at least three
  // cycles before the last column's stage1, and the previous block's fields a cycle after
  // its end, so the registered checks are always those of the current bytes.
  logic own_ok = 1'b0;
  logic sequence_ok = 1'b0;
  logic same_event_ok = 1'b0;

  always_ff @(posedge clk_capture) begin
    own_ok        <= block_start == (block_index == 4'd0) && block_bunch < orbit_length;
    sequence_ok   <= block_index == previous_index + 4'd1;
    same_event_ok <= block_index == 4'd0 || (block_bunch == previous_bunch && block_event == previous_event);
  end

  assign fields_ok = own_ok && (!previous_valid || (sequence_ok && same_event_ok));

  // update the CRC once per column, with the register's share worked out in advance
  logic [7:0] crc = 8'hFF;
  logic [7:0] crc_share = START_CRC;
  logic [7:0] crc_next;
  logic       crc_match = 1'b0;
  logic       fields_good = 1'b0;
  logic       block_parity = 1'b0;
  logic       bc_good = 1'b0;
  logic [1:0] position_q = '0;

  assign crc_next = (column_position == 2'd0 ? START_CRC : crc_share) ^ column_crc;

  always_ff @(posedge clk_capture) begin
    crc_share <= state_crc(crc);
    if (stage1) begin
      crc          <= crc_next;
      crc_match    <= crc_next == column_check;
      fields_good  <= fields_ok;
      block_parity <= (column_position == 2'd0 || block_parity) && column_parity && column_frame;
      bc_good      <= column_parity && column_frame;
      position_q   <= column_position;
      if (column_position != 2'd3)
        block_byte[column_position] <= column_control;
    end
  end

  // block result
  logic partial = 1'b0;
  logic block_end;
  logic block_good;
  logic synced = 1'b0;
  logic in_event = 1'b0;
  logic slip;

  assign block_end  = stage2 && position_q == 2'd3 && !partial;
  assign block_good = crc_match && fields_good && block_parity;

  // The lock sequence takes the block result a cycle later.
  logic       result = 1'b0;
  logic       result_good = 1'b0;
  logic       result_crc = 1'b0;
  logic       result_first = 1'b0;
  logic       result_last = 1'b0;

  always_ff @(posedge clk_capture) begin
    result       <= block_end;
    result_good  <= block_good;
    result_crc   <= crc_match;
    result_first <= block_index == 4'd0;
    result_last  <= block_index == 4'd15;
  end

  assign slip = state == BLOCK && result && !result_crc && !synced;

  // A failed block during the search takes the next column as the last of a dummy
  // block, which moves the block boundary by one BC.
  always_ff @(posedge clk_capture) begin
    if (strobe)
      position <= position + 2'd1;
    if (slip) begin
      position <= 2'd3;
      partial  <= 1'b1;
    end else if (stage1 && column_position == 2'd0)
      partial <= 1'b0;
  end

  // Go back to recentring when the frame or block search runs for 1,024 BCs, because a
  // drift of more than half a bit may have left a line without a usable sample.
  logic [10:0] search_count = '0;

  always_ff @(posedge clk_capture)
    if (state != FRAME && state != BLOCK)
      search_count <= '0;
    else if (strobe)
      search_count <= search_count + 11'd1;

  // lock sequence
  logic count_parity;
  logic count_crc;
  logic count_retrain;

  assign count_parity  = stage2 && (state == BLOCK || state == LOCKED) && !bc_good;
  assign count_crc     = result && !result_crc && (state == LOCKED || (state == BLOCK && synced));
  assign count_retrain = host_retrain || (state == LOCKED && result && !result_good);

  always_ff @(posedge clk_capture) begin
    if (block_end && crc_match) begin
      previous_valid <= 1'b1;
      previous_bunch <= block_bunch;
      previous_index <= block_index;
      previous_event <= block_event;
    end

    case (state)
      TRAIN:
        if (trained)
          state <= ALIGN;

      ALIGN:
        if (recentered) begin
          state     <= FRAME;
          searching <= 1'b1;
        end

      // The count runs to 64 over as many BCs, each of them showing the pattern at the
      // same position.
      FRAME:
        if (search_count[10]) begin
          state     <= ALIGN;
          searching <= 1'b0;
        end else if (frame_count[6]) begin
          state          <= BLOCK;
          searching      <= 1'b0;
          synced         <= 1'b0;
          in_event       <= 1'b0;
          previous_valid <= 1'b0;
        end else if (frame_idle && match)
          frame_position <= phase;

      BLOCK:
        if (search_count[10])
          state <= ALIGN;
        else if (strobe_miss) begin
          state     <= FRAME;
          searching <= 1'b1;
        end else if (result) begin
          if (!result_crc) begin
            synced   <= 1'b0;
            in_event <= 1'b0;
          end else begin
            synced <= 1'b1;
            if (!result_good)
              in_event <= 1'b0;
            else if (result_first)
              in_event <= 1'b1;
            else if (result_last && in_event) begin
              state    <= LOCKED;
              in_event <= 1'b0;
            end
          end
        end

      LOCKED:
        if (result && !result_good) begin
          state     <= FRAME;
          searching <= 1'b1;
        end

      default: begin
        state     <= TRAIN;
        searching <= 1'b0;
      end
    endcase

    if (rst_capture || host_retrain) begin
      state     <= TRAIN;
      searching <= 1'b0;
      synced    <= 1'b0;
      in_event  <= 1'b0;
    end
  end

  // count the BCs that show the pattern
  // The count starts from zero in every search, so it is cleared in every other state, and
  // its clear comes from two registers instead of the pattern's gates.
  logic frame_clear;

  assign frame_clear = !searching || strobe_miss;

  always_ff @(posedge clk_capture)
    if (frame_clear) begin
      frame_count <= '0;
      frame_idle  <= 1'b1;
    end else if (match && (frame_idle || strobe)) begin
      frame_count <= frame_count + 7'd1;
      frame_idle  <= 1'b0;
    end

  assign frame_move  = searching && frame_idle && match;
  assign recenter    = state == ALIGN;
  assign locked      = state == LOCKED;
  assign frame_found = state == BLOCK || state == LOCKED;

  // error counters, saturating
  // The count enables are registered first, since the counters are status only and their
  // enables come from the whole lock state machine.
  logic [15:0] parity_count = '0;
  logic [15:0] crc_count = '0;
  logic [15:0] retrain_total = '0;
  logic        parity_event = 1'b0;
  logic        crc_event = 1'b0;
  logic        retrain_event = 1'b0;

  always_ff @(posedge clk_capture) begin
    parity_event  <= count_parity;
    crc_event     <= count_crc;
    retrain_event <= count_retrain;
  end

  always_ff @(posedge clk_capture)
    if (rst_capture) begin
      parity_count  <= '0;
      crc_count     <= '0;
      retrain_total <= '0;
    end else begin
      if (parity_event && parity_count != 16'hFFFF)
        parity_count <= parity_count + 16'd1;
      if (crc_event && crc_count != 16'hFFFF)
        crc_count <= crc_count + 16'd1;
      if (retrain_event && retrain_total != 16'hFFFF)
        retrain_total <= retrain_total + 16'd1;
    end

  assign parity_errors = parity_count;
  assign crc_errors    = crc_count;
  assign retrain_count = retrain_total;

  // Write each column four BCs after it arrives, when its block is known. Per BC the
  // slots are: clear the good mark of the next column, word 0 of the column in hold4,
  // then words 1 and 2 of the column in hold3. Word 0 goes last and the next entry is
  // cleared a BC ahead, so a read that overlaps a write never pairs an old good mark
  // with new words.
  logic [1:0]  slot = '0;
  logic [11:0] send_count = '0;
  logic [11:0] send_step = '0;
  logic [11:0] send_next = '0;
  logic [1:0]  write_position = '0;
  logic        write_good = 1'b0;
  logic [11:0] write_bunch = '0;
  logic [3:0]  write_index = '0;
  logic [6:0]  write_event = '0;
  logic [5:0]  write_column;
  logic        event_bit;
  logic        resync;

  assign resync       = block_end && crc_match && fields_good && block_index == 4'd0;
  assign write_column = {write_index, write_position};
  assign event_bit    = write_column < 6'd7 ? write_event[write_column[2:0]] : 1'b0;

  always_ff @(posedge clk_capture) begin
    slot      <= strobe ? 2'd0 : slot == 2'd3 ? 2'd3 : slot + 2'd1;
    send_step <= send_count + 12'd1;
    send_next <= send_step == orbit_length ? '0 : send_step;

    if (stage2) begin
      send_count     <= resync ? block_bunch : send_next;
      write_position <= position_q + 2'd1;
    end

    if (block_end) begin
      write_good  <= state == LOCKED && block_good;
      write_bunch <= block_bunch;
      write_index <= block_index;
      write_event <= block_event;
    end

    if (rst_capture)
      write_good <= 1'b0;
  end

  // register the write port, and drop a write in the first cycle of a reset
  logic        write_pending = 1'b0;
  logic [8:0]  write_address_q = '0;
  logic [35:0] write_data_q = '0;
  logic        written_q = 1'b0;
  logic [11:0] written_send_q = '0;

  always_ff @(posedge clk_capture) begin
    write_pending  <= !rst_capture;
    written_q      <= slot == 2'd1 && write_good;
    written_send_q <= send_count;
    case (slot)
      2'd0: begin
        write_address_q <= {send_next[6:0], 2'd0};
        write_data_q    <= {1'b0, write_column[2:0], ~hold4[31:24], hold4[23:0]};
      end
      2'd1: begin
        write_address_q <= {send_count[6:0], 2'd0};
        write_data_q    <= {write_good, write_column[2:0], ~hold4[31:24], hold4[23:0]};
      end
      2'd2: begin
        write_address_q <= {send_count[6:0], 2'd1};
        write_data_q    <= {write_column[5:3], event_bit, hold3[63:48], ~hold3[47:32]};
      end
      default: begin
        write_address_q <= {send_count[6:0], 2'd2};
        write_data_q    <= {write_bunch, ~hold3[87:72], hold3[71:64]};
      end
    endcase
  end

  assign write_enable  = write_pending && !rst_capture;
  assign write_address = write_address_q;
  assign write_data    = write_data_q;

  // a column made good by the write of its word 0
  assign column_written = write_enable && written_q;
  assign column_send    = written_send_q;

  /* verilator lint_on PROCASSINIT */

endmodule
