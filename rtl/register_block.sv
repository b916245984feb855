// Core register block

module register_block (
  input  logic             clk_core,
  input  logic             rst_core,
  input  logic             rst_config,

  // access from the SPI slave
  input  logic             access_request,
  input  logic             access_write,
  input  logic [23:0]      access_address,
  input  logic [31:0]      access_write_data,
  input  logic [3:0]       access_request_epoch,
  output logic             access_acknowledge,
  output logic             access_refused,
  output logic [3:0]       access_acknowledge_epoch,
  output logic             access_bad_address,
  output logic [31:0]      access_read_data,
  output logic [3:0]       access_epoch,

  // settings
  output logic [11:0]      orbit_length,
  output logic [5:0]       align_delay,
  output logic [7:0]       seed_threshold,
  output logic [11:0]      ht_threshold,
  output logic [4:0]       central_band,
  output logic [11:0]      central_threshold,
  output logic             playback_enable,
  output logic             recorder_enable,
  output logic             recorder_freeze,
  output logic             output_enable,
  output logic             spy_arm,
  output logic [5:0]       playback_events,
  output logic [5:0]       spy_events,
  output logic [3:0]       retrain_request,
  output logic             bcr_error_clear,

  // run status
  input  logic             running,
  input  logic             bcr_error,
  input  logic             bcr_error_event,
  input  logic             spy_done,
  input  logic             record_tag_mismatch,
  input  logic [31:0]      record_count,
  input  logic             tx_phase_correct,
  input  logic             tx_phase_measured,
  input  logic [7:0]       tx_phase_corrections,

  // link status
  input  logic [3:0]       link_locked,
  input  logic [3:0]       link_zeroed,
  input  logic [3:0]       link_frame_found,
  input  logic [3:0]       link_lines_converged,
  input  logic [3:0][4:0]  link_lines_idle,
  input  logic [3:0][15:0] link_retrain_count,
  input  logic [3:0][15:0] link_parity_errors,
  input  logic [3:0][15:0] link_crc_errors,
  input  logic [3:0][7:0]  link_arrival_earliest,
  input  logic [3:0][7:0]  link_arrival_latest,
  input  logic [3:0]       link_arrival_valid,
  output logic [3:0]       link_arrival_clear,

  // calibration tables of all lanes
  output logic             table_write,
  output logic [7:0]       table_address,
  output logic [35:0]      table_data,

  // playback memories
  output logic [14:0]      playback_address,
  output logic [31:0]      playback_write_data,
  output logic             playback_write,
  output logic             playback_read,
  input  logic [31:0]      playback_read_data,
  input  logic             playback_ready,

  // input spy
  output logic [14:0]      input_spy_address,
  output logic             input_spy_read,
  input  logic [31:0]      input_spy_read_data,
  input  logic             input_spy_ready,

  // output spy
  output logic [7:0]       output_spy_address,
  output logic             output_spy_read,
  input  logic [31:0]      output_spy_read_data,
  input  logic             output_spy_ready,
  input  logic [3:0]       output_spy_pointer,

  // recorder
  input  logic [19:0]      recorder_pointer,
  input  logic [31:0]      recorder_wraps,
  output logic             sdram_address_write,
  output logic [23:0]      sdram_address_value,
  input  logic [23:0]      sdram_address,
  output logic             sdram_data_read,
  input  logic [15:0]      sdram_data,
  input  logic             sdram_data_ready,
  output logic             sdram_data_write,
  output logic [15:0]      sdram_data_write_value,
  input  logic             sdram_data_written,
  output logic             sdram_capture_write,
  output logic [4:0]       sdram_capture_phase,
  output logic [1:0]       sdram_capture_cycle,
  input  logic             sdram_capture_moving
);

  // receive accesses
  logic        start;
  logic        finish;
  logic        finish_bad_address;
  logic [31:0] finish_data;
  logic        request_write;
  logic [23:0] request_address;
  logic [31:0] request_data;

  cdc_handshake_receiver #(
    .REQUEST_WIDTH  (57),
    .RESPONSE_WIDTH (33),
    .EPOCH_WIDTH    (4)
  ) access_receiver (
    .clk                 (clk_core),
    .reset               (rst_core),
    .request             (access_request),
    .request_payload     ({access_write, access_address, access_write_data}),
    .request_epoch       (access_request_epoch),
    .acknowledge         (access_acknowledge),
    .acknowledge_refused (access_refused),
    .acknowledge_epoch   (access_acknowledge_epoch),
    .acknowledge_payload ({access_bad_address, access_read_data}),
    .epoch               (access_epoch),
    .start               (start),
    .payload             ({request_write, request_address, request_data}),
    .finish              (finish),
    .finish_payload      ({finish_bad_address, finish_data})
  );

  // sequence one access
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_FETCH,
    STATE_SETTLE,
    STATE_FINISH
  } state_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_REGISTER,
    TARGET_CALIBRATION,
    TARGET_PLAYBACK,
    TARGET_INPUT_SPY,
    TARGET_OUTPUT_SPY,
    TARGET_SDRAM_DATA
  } target_t;

  state_t      state;
  target_t     target;
  logic [7:0]  register_index;
  logic        bad_address;
  logic [31:0] read_value;
  logic [14:0] memory_address;
  logic [31:0] memory_write_data;
  logic [7:0]  entry;
  logic        entry_word;
  logic [35:0] shadow_word;
  logic [35:0] shadow_held;
  logic        held_valid;
  logic [7:0]  held_entry;
  logic [23:0] held_linear;
  logic [31:0] calibration_word;
  logic        calibration_commit;

  // decode the target
  target_t     decoded_target;
  logic [15:0] request_page;
  logic [14:0] request_block;
  logic [8:0]  request_bank;

  assign request_page  = request_address[23:8];
  assign request_block = request_address[23:9];
  assign request_bank  = request_address[23:15];

  always_comb
    if (request_address == 24'h000043)
      decoded_target = TARGET_SDRAM_DATA;
    else if (request_page == 16'h0000)
      decoded_target = TARGET_REGISTER;
    else if (request_block == 15'h0008)
      decoded_target = TARGET_CALIBRATION;
    else if (request_bank == 9'h002)
      decoded_target = TARGET_PLAYBACK;
    else if (request_bank == 9'h004)
      decoded_target = TARGET_INPUT_SPY;
    else if (request_page == 16'h0300)
      decoded_target = TARGET_OUTPUT_SPY;
    else
      decoded_target = TARGET_NONE;

  // count off-schedule BCRs
  logic [15:0] bcr_errors;

  always_ff @(posedge clk_core)
    if (rst_core)
      bcr_errors <= '0;
    else if (bcr_error_event && bcr_errors != 16'hFFFF)
      bcr_errors <= bcr_errors + 16'd1;

  // status inputs, registered once before the read select
  // They come from units all over the die, so each route from a unit ends in a register here,
  // and the read select works on these copies, a cycle after the units.
  logic             running_q;
  logic             bcr_error_q;
  logic             spy_done_q;
  logic             record_tag_mismatch_q;
  logic [31:0]      record_count_q;
  logic             tx_phase_correct_q;
  logic             tx_phase_measured_q;
  logic [7:0]       tx_phase_corrections_q;
  logic [3:0]       link_locked_q;
  logic [3:0]       link_zeroed_q;
  logic [3:0]       link_frame_found_q;
  logic [3:0]       link_lines_converged_q;
  logic [3:0][4:0]  link_lines_idle_q;
  logic [3:0][15:0] link_retrain_count_q;
  logic [3:0][15:0] link_parity_errors_q;
  logic [3:0][15:0] link_crc_errors_q;
  logic [3:0][7:0]  link_arrival_earliest_q;
  logic [3:0][7:0]  link_arrival_latest_q;
  logic [3:0]       link_arrival_valid_q;

  always_ff @(posedge clk_core) begin
    running_q <= running;
    bcr_error_q <= bcr_error;
    spy_done_q <= spy_done;
    record_tag_mismatch_q <= record_tag_mismatch;
    record_count_q <= record_count;
    tx_phase_correct_q <= tx_phase_correct;
    tx_phase_measured_q <= tx_phase_measured;
    tx_phase_corrections_q <= tx_phase_corrections;
    link_locked_q <= link_locked;
    link_zeroed_q <= link_zeroed;
    link_frame_found_q <= link_frame_found;
    link_lines_converged_q <= link_lines_converged;
    link_lines_idle_q <= link_lines_idle;
    link_retrain_count_q <= link_retrain_count;
    link_parity_errors_q <= link_parity_errors;
    link_crc_errors_q <= link_crc_errors;
    link_arrival_earliest_q <= link_arrival_earliest;
    link_arrival_latest_q <= link_arrival_latest;
    link_arrival_valid_q <= link_arrival_valid;
  end

  // read registers
  logic [31:0] register_value;
  logic        register_known;
  logic        register_writable;
  logic [1:0]  link;

  assign link = register_index[1:0];

  always_comb begin
    register_value    = '0;
    register_known    = 1'b1;
    register_writable = 1'b0;
    case (register_index)
      8'h10: begin
        register_value    = {27'd0, output_enable, 1'b0, recorder_freeze, recorder_enable, playback_enable};
        register_writable = 1'b1;
      end
      8'h11: begin
        register_value    = {19'd0, record_tag_mismatch_q, spy_done_q, tx_phase_correct_q, link_locked_q, link_zeroed_q, bcr_error_q, running_q};
        register_writable = 1'b1;
      end
      8'h12: begin
        register_value    = {20'd0, orbit_length};
        register_writable = 1'b1;
      end
      8'h13: begin
        register_value    = {26'd0, align_delay};
        register_writable = 1'b1;
      end
      8'h14: begin
        register_value    = {24'd0, seed_threshold};
        register_writable = 1'b1;
      end
      8'h15: begin
        register_value    = {20'd0, ht_threshold};
        register_writable = 1'b1;
      end
      8'h16: begin
        register_value    = {26'd0, playback_events};
        register_writable = 1'b1;
      end
      8'h17: begin
        register_value    = {26'd0, spy_events};
        register_writable = 1'b1;
      end
      8'h18:
        register_writable = 1'b1;
      8'h19:
        register_value = {16'd0, bcr_errors};
      8'h1A: begin
        register_value    = {27'd0, central_band};
        register_writable = 1'b1;
      end
      8'h1B: begin
        register_value    = {20'd0, central_threshold};
        register_writable = 1'b1;
      end
      8'h20, 8'h21, 8'h22, 8'h23:
        register_value = {link_retrain_count_q[link], 3'd0, link_lines_idle_q[link], 4'd0,
                          link_lines_converged_q[link], link_frame_found_q[link], link_zeroed_q[link],
                          link_locked_q[link]};
      8'h24, 8'h25, 8'h26, 8'h27:
        register_value = {16'd0, link_parity_errors_q[link]};
      8'h28, 8'h29, 8'h2A, 8'h2B:
        register_value = {16'd0, link_crc_errors_q[link]};
      8'h2C, 8'h2D, 8'h2E, 8'h2F: begin
        register_value    = {link_arrival_valid_q[link], 15'd0, link_arrival_latest_q[link],
                             link_arrival_earliest_q[link]};
        register_writable = 1'b1;
      end
      8'h30:
        register_value = record_count_q;
      8'h31:
        register_value = {16'd0, tx_phase_corrections_q, 6'd0, tx_phase_measured_q, tx_phase_correct_q};
      8'h40:
        register_value = {12'd0, recorder_pointer};
      8'h41:
        register_value = recorder_wraps;
      8'h42: begin
        register_value    = {8'd0, sdram_address};
        register_writable = 1'b1;
      end
      8'h44: begin
        register_value    = {sdram_capture_moving, 21'd0, sdram_capture_cycle, 3'd0, sdram_capture_phase};
        register_writable = 1'b1;
      end
      8'h50:
        register_value = {28'd0, output_spy_pointer};
      default:
        register_known = 1'b0;
    endcase
  end

  // hand accesses to memories
  logic memory_access;
  logic memory_ready;
  logic [31:0] memory_read_data;

  assign memory_access = state == STATE_EXECUTE && !rst_core;

  assign playback_address    = memory_address;
  assign playback_write_data = memory_write_data;
  assign playback_write      = memory_access && target == TARGET_PLAYBACK && request_write;
  assign playback_read       = memory_access && target == TARGET_PLAYBACK && !request_write;
  assign input_spy_address   = memory_address;
  assign input_spy_read      = memory_access && target == TARGET_INPUT_SPY;
  assign output_spy_address  = memory_address[7:0];
  assign output_spy_read     = memory_access && target == TARGET_OUTPUT_SPY;
  assign sdram_data_read     = memory_access && target == TARGET_SDRAM_DATA && !request_write;
  assign sdram_data_write    = memory_access && target == TARGET_SDRAM_DATA && request_write;
  assign sdram_data_write_value = memory_write_data[15:0];

  always_comb
    case (target)
      TARGET_PLAYBACK: begin
        memory_ready     = playback_ready;
        memory_read_data = request_write ? 32'd0 : playback_read_data;
      end
      TARGET_INPUT_SPY: begin
        memory_ready     = input_spy_ready;
        memory_read_data = input_spy_read_data;
      end
      TARGET_OUTPUT_SPY: begin
        memory_ready     = output_spy_ready;
        memory_read_data = output_spy_read_data;
      end
      TARGET_SDRAM_DATA: begin
        memory_ready     = request_write ? sdram_data_written : sdram_data_ready;
        memory_read_data = request_write ? 32'd0 : {16'd0, sdram_data};
      end
      default: begin
        memory_ready     = 1'b0;
        memory_read_data = '0;
      end
    endcase

  logic memory_target;
  assign memory_target = target == TARGET_PLAYBACK || target == TARGET_INPUT_SPY ||
                         target == TARGET_OUTPUT_SPY || target == TARGET_SDRAM_DATA;

  // A write takes effect in the cycle that finishes the access, so a core reset can never leave
  // a write done but reported as aborted.
  logic commit;
  assign commit = state == STATE_FINISH && request_write && !bad_address && !rst_core;

  always_comb begin
    finish             = 1'b0;
    finish_bad_address = bad_address;
    finish_data        = read_value;
    if (state == STATE_FINISH)
      finish = 1'b1;
    else if (memory_access && memory_target && memory_ready) begin
      finish             = 1'b1;
      finish_bad_address = 1'b0;
      finish_data        = memory_read_data;
    end
  end

  always_ff @(posedge clk_core)
    if (rst_core) begin
      state       <= STATE_IDLE;
      target      <= TARGET_NONE;
      bad_address <= 1'b0;
    end else
      case (state)
        STATE_IDLE:
          if (start)
            state <= STATE_DECODE;

        STATE_DECODE: begin
          target         <= decoded_target;
          register_index <= request_address[7:0];
          memory_address <= request_address[14:0];
          bad_address    <= decoded_target == TARGET_NONE ||
                            (request_write && (decoded_target == TARGET_INPUT_SPY ||
                                               decoded_target == TARGET_OUTPUT_SPY));
          memory_write_data <= request_data;
          read_value     <= '0;
          state          <= STATE_EXECUTE;
        end

        STATE_EXECUTE:
          if (bad_address)
            state <= STATE_FINISH;
          else if (target == TARGET_REGISTER) begin
            read_value  <= request_write ? 32'd0 : register_value;
            bad_address <= !register_known || (request_write && !register_writable);
            state       <= STATE_FINISH;
          end else if (target == TARGET_CALIBRATION)
            state <= STATE_FETCH;
          else if (memory_ready)
            state <= STATE_IDLE;

        STATE_FETCH:
          state <= STATE_SETTLE;

        STATE_SETTLE: begin
          read_value <= request_write ? 32'd0 : calibration_word;
          state      <= STATE_FINISH;
        end

        default:
          state <= STATE_IDLE;
      endcase

  // keep settings over a core reset
  always_ff @(posedge clk_core)
    if (rst_config) begin
      playback_enable <= 1'b0;
      recorder_enable <= 1'b1;
      recorder_freeze <= 1'b0;
      output_enable   <= 1'b1;
      orbit_length    <= mht_pkg::DEFAULT_ORBIT_LENGTH;
      align_delay     <= mht_pkg::DEFAULT_ALIGN_DELAY;
      seed_threshold  <= mht_pkg::DEFAULT_SEED_THRESHOLD;
      ht_threshold    <= mht_pkg::DEFAULT_HT_THRESHOLD;
      central_band    <= mht_pkg::DEFAULT_CENTRAL_BAND;
      central_threshold <= mht_pkg::DEFAULT_CENTRAL_THRESHOLD;
      playback_events <= 6'd32;
      spy_events      <= 6'd32;
      sdram_capture_phase <= 5'd8;
      sdram_capture_cycle <= 2'd1;
    end else if (commit && target == TARGET_REGISTER)
      case (register_index)
        8'h10: {output_enable, recorder_freeze, recorder_enable, playback_enable} <=
                 {request_data[4], request_data[2:0]};
        8'h12: orbit_length    <= request_data[11:0];
        8'h13: align_delay     <= request_data[5:0];
        8'h14: seed_threshold  <= request_data[7:0];
        8'h15: ht_threshold    <= request_data[11:0];
        8'h1A: central_band    <= request_data[4:0];
        8'h1B: central_threshold <= request_data[11:0];
        8'h16: playback_events <= request_data[5:0];
        8'h17: spy_events      <= request_data[5:0];
        8'h44: {sdram_capture_cycle, sdram_capture_phase} <= {request_data[9:8], request_data[4:0]};
        default: ;
      endcase

  // pulse commands
  logic register_commit;
  assign register_commit = commit && target == TARGET_REGISTER;

  assign spy_arm             = register_commit && register_index == 8'h10 && request_data[3];
  assign bcr_error_clear     = register_commit && register_index == 8'h11;
  assign retrain_request     = register_commit && register_index == 8'h18 ? request_data[3:0] : 4'd0;
  assign link_arrival_clear  = register_commit && register_index[7:2] == 6'h0B ? 4'(1 << link) : 4'd0;
  assign sdram_address_write = register_commit && register_index == 8'h42;
  assign sdram_capture_write = register_commit && register_index == 8'h44;
  assign sdram_address_value = request_data[23:0];

  // shadow the calibration table
  assign entry      = memory_address[8:1];
  assign entry_word = memory_address[0];

  assign calibration_word = entry_word ? {20'd0, shadow_held[35:24]} : {8'd0, shadow_held[23:0]};

  function automatic logic [35:0] default_entry(input int n);
    int row;
    int range;
    int slope;
    row   = n / 4;
    range = n % 4;
    slope = 2 * row - 43;
    if (slope < 0)
      slope = -slope;
    return {12'(-range), 12'(1024 + 4 * slope), 12'(4 * range)};
  endfunction

  (* no_rw_check *)
  logic [35:0] shadow [256];

  initial
    for (int n = 0; n < 256; n++)
      shadow[n] = default_entry(n);

  always_ff @(posedge clk_core)
    if (table_write)
      shadow[table_address] <= table_data;

  // The EBR output goes through a register with no other load, so that it can sit beside
  // the EBR, and a second one feeds the logic. The read is addressed from the request
  // itself, a cycle before the decode, so the word is still held by the settle state.
  logic [35:0] shadow_near;

  always_ff @(posedge clk_core) begin
    shadow_word <= shadow[request_address[8:1]];
    shadow_near <= shadow_word;
    shadow_held <= shadow_near;
  end

  // A pending c0, c1 pair is used only by the c2 write of the same entry.
  always_ff @(posedge clk_core)
    if (state == STATE_SETTLE) begin
      table_address <= entry;
      table_data    <= {request_data[11:0],
                        held_valid && held_entry == entry ? held_linear : shadow_held[23:0]};
    end

  assign calibration_commit = commit && target == TARGET_CALIBRATION;
  assign table_write        = calibration_commit && entry_word;

  always_ff @(posedge clk_core)
    if (rst_config)
      held_valid <= 1'b0;
    else if (calibration_commit)
      if (entry_word)
        held_valid <= 1'b0;
      else begin
        held_valid  <= 1'b1;
        held_entry  <= entry;
        held_linear <= request_data[23:0];
      end

endmodule
