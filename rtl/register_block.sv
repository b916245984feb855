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
  output logic             calibration_restoring,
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

  // name a select for every register
  typedef struct packed {
    logic       control;
    logic       run_status;
    logic       orbit_length;
    logic       align_delay;
    logic       seed_threshold;
    logic       ht_threshold;
    logic       playback_events;
    logic       spy_events;
    logic       bcr_errors;
    logic       central_band;
    logic       central_threshold;
    logic [3:0] link_status;
    logic [3:0] link_parity_errors;
    logic [3:0] link_crc_errors;
    logic [3:0] link_arrival;
    logic       record_count;
    logic       tx_phase;
    logic       recorder_pointer;
    logic       recorder_wraps;
    logic       sdram_address;
    logic       sdram_capture;
    logic       output_spy_pointer;
  } read_select_t;

  typedef struct packed {
    logic       control;
    logic       run_status;
    logic       orbit_length;
    logic       align_delay;
    logic       seed_threshold;
    logic       ht_threshold;
    logic       playback_events;
    logic       spy_events;
    logic       link_retrain;
    logic       central_band;
    logic       central_threshold;
    logic [3:0] link_arrival;
    logic       sdram_address;
    logic       sdram_capture;
  } write_select_t;

  // find the register of an index
  function automatic read_select_t select_read(input logic [7:0] index);
    read_select_t select = '0;
    case (index)
      8'h10: select.control = 1'b1;
      8'h11: select.run_status = 1'b1;
      8'h12: select.orbit_length = 1'b1;
      8'h13: select.align_delay = 1'b1;
      8'h14: select.seed_threshold = 1'b1;
      8'h15: select.ht_threshold = 1'b1;
      8'h16: select.playback_events = 1'b1;
      8'h17: select.spy_events = 1'b1;
      8'h19: select.bcr_errors = 1'b1;
      8'h1A: select.central_band = 1'b1;
      8'h1B: select.central_threshold = 1'b1;
      8'h20, 8'h21, 8'h22, 8'h23: select.link_status = 4'(1 << index[1:0]);
      8'h24, 8'h25, 8'h26, 8'h27: select.link_parity_errors = 4'(1 << index[1:0]);
      8'h28, 8'h29, 8'h2A, 8'h2B: select.link_crc_errors = 4'(1 << index[1:0]);
      8'h2C, 8'h2D, 8'h2E, 8'h2F: select.link_arrival = 4'(1 << index[1:0]);
      8'h30: select.record_count = 1'b1;
      8'h31: select.tx_phase = 1'b1;
      8'h40: select.recorder_pointer = 1'b1;
      8'h41: select.recorder_wraps = 1'b1;
      8'h42: select.sdram_address = 1'b1;
      8'h44: select.sdram_capture = 1'b1;
      8'h50: select.output_spy_pointer = 1'b1;
      default: ;
    endcase
    return select;
  endfunction

  function automatic write_select_t select_write(input logic [7:0] index);
    write_select_t select = '0;
    case (index)
      8'h10: select.control = 1'b1;
      8'h11: select.run_status = 1'b1;
      8'h12: select.orbit_length = 1'b1;
      8'h13: select.align_delay = 1'b1;
      8'h14: select.seed_threshold = 1'b1;
      8'h15: select.ht_threshold = 1'b1;
      8'h16: select.playback_events = 1'b1;
      8'h17: select.spy_events = 1'b1;
      8'h18: select.link_retrain = 1'b1;
      8'h1A: select.central_band = 1'b1;
      8'h1B: select.central_threshold = 1'b1;
      8'h2C, 8'h2D, 8'h2E, 8'h2F: select.link_arrival = 4'(1 << index[1:0]);
      8'h42: select.sdram_address = 1'b1;
      8'h44: select.sdram_capture = 1'b1;
      default: ;
    endcase
    return select;
  endfunction

  // decode the request every cycle
  // The payload holds still from the start of an access to its finish, so these flags are
  // ready in the decode state and stay valid until the access finishes.
  logic          request_register;
  logic [7:0]    request_index;
  logic          register_target;
  logic          calibration_target;
  logic          playback_target;
  logic          input_spy_target;
  logic          output_spy_target;
  logic          sdram_data_target;
  logic          register_known;
  logic          register_writable;
  read_select_t  read_select;
  write_select_t write_select;

  assign request_register = request_address[23:8] == 16'h0000 && request_address[7:0] != 8'h43;
  assign request_index    = request_address[7:0];

  always_ff @(posedge clk_core) begin
    register_target    <= request_register;
    calibration_target <= request_address[23:9] == 15'h0008;
    playback_target    <= request_address[23:15] == 9'h002;
    input_spy_target   <= request_address[23:15] == 9'h004;
    output_spy_target  <= request_address[23:8] == 16'h0300;
    sdram_data_target  <= request_address == 24'h000043;
    register_known     <= select_read(request_index) != '0 || request_index == 8'h18;
    register_writable  <= select_write(request_index) != '0;
    read_select        <= request_register && !request_write ? select_read(request_index) : '0;
    write_select       <= request_register && request_write ? select_write(request_index) : '0;
  end

  // sequence one access
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_FETCH,
    STATE_SETTLE,
    STATE_FINISH
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        executing;
  logic        finishing;
  logic        settle_read;
  logic        bad_address;
  logic [31:0] read_value;
  logic [14:0] memory_address;
  logic [31:0] memory_write_data;
  logic        memory_ready;
  logic [31:0] memory_read_data;
  logic [7:0]  entry;
  logic        entry_word;
  logic [35:0] shadow_word;
  logic [35:0] shadow_held;
  logic        held_valid;
  logic [7:0]  held_entry;
  logic [23:0] held_linear;
  logic [31:0] calibration_word;
  logic        calibration_commit;

  // step through the states
  always_comb begin
    next_state = state;
    case (state)
      STATE_IDLE:
        if (start)
          next_state = STATE_DECODE;
      STATE_DECODE:
        next_state = STATE_EXECUTE;
      STATE_EXECUTE:
        if (bad_address || register_target)
          next_state = STATE_FINISH;
        else if (calibration_target)
          next_state = STATE_FETCH;
        else if (memory_ready)
          next_state = STATE_IDLE;
      STATE_FETCH:
        next_state = STATE_SETTLE;
      STATE_SETTLE:
        next_state = STATE_FINISH;
      default:
        next_state = STATE_IDLE;
    endcase
    if (rst_core)
      next_state = STATE_IDLE;
  end

  // register the state with its flags
  always_ff @(posedge clk_core) begin
    state       <= next_state;
    executing   <= next_state == STATE_EXECUTE;
    finishing   <= next_state == STATE_FINISH;
    settle_read <= next_state == STATE_SETTLE && !request_write;
  end

  // latch the access
  always_ff @(posedge clk_core)
    if (state == STATE_DECODE && !rst_core) begin
      memory_address    <= request_address[14:0];
      memory_write_data <= request_data;
      bad_address       <= !(register_target || calibration_target || playback_target ||
                             input_spy_target || output_spy_target || sdram_data_target) ||
                           (request_write && (input_spy_target || output_spy_target)) ||
                           (register_target && (!register_known || (request_write && !register_writable)));
    end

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

  // select the settings a cycle early
  // Only a write of this block or a board reset changes a setting, and neither can fall
  // between the decode and the execute state of an access, so the early copy reads the same.
  logic [31:0] setting_value;
  logic [31:0] setting_read;

  assign setting_value =
      {32{read_select.control}} &
        {27'd0, output_enable, 1'b0, recorder_freeze, recorder_enable, playback_enable}
    | {32{read_select.orbit_length}}      & {20'd0, orbit_length}
    | {32{read_select.align_delay}}       & {26'd0, align_delay}
    | {32{read_select.seed_threshold}}    & {24'd0, seed_threshold}
    | {32{read_select.ht_threshold}}      & {20'd0, ht_threshold}
    | {32{read_select.playback_events}}   & {26'd0, playback_events}
    | {32{read_select.spy_events}}        & {26'd0, spy_events}
    | {32{read_select.central_band}}      & {27'd0, central_band}
    | {32{read_select.central_threshold}} & {20'd0, central_threshold}
    | {32{read_select.sdram_capture}}     & {22'd0, sdram_capture_cycle, 3'd0, sdram_capture_phase};

  always_ff @(posedge clk_core)
    setting_read <= setting_value;

  // select the status in the execute state
  logic [3:0][31:0] link_value;
  logic [31:0]      status_value;

  for (genvar l = 0; l < 4; l++) begin : gen_link_value
    assign link_value[l] =
        {32{read_select.link_status[l]}} &
          {link_retrain_count_q[l], 3'd0, link_lines_idle_q[l], 4'd0, link_lines_converged_q[l],
           link_frame_found_q[l], link_zeroed_q[l], link_locked_q[l]}
      | {32{read_select.link_parity_errors[l]}} & {16'd0, link_parity_errors_q[l]}
      | {32{read_select.link_crc_errors[l]}}    & {16'd0, link_crc_errors_q[l]}
      | {32{read_select.link_arrival[l]}} &
          {link_arrival_valid_q[l], 15'd0, link_arrival_latest_q[l], link_arrival_earliest_q[l]};
  end

  assign status_value =
      {32{read_select.run_status}} &
        {19'd0, record_tag_mismatch_q, spy_done_q, tx_phase_correct_q, link_locked_q, link_zeroed_q,
         bcr_error_q, running_q}
    | {32{read_select.bcr_errors}}         & {16'd0, bcr_errors}
    | {32{read_select.record_count}}       & record_count_q
    | {32{read_select.tx_phase}}           &
        {16'd0, tx_phase_corrections_q, 6'd0, tx_phase_measured_q, tx_phase_correct_q}
    | {32{read_select.recorder_pointer}}   & {12'd0, recorder_pointer}
    | {32{read_select.recorder_wraps}}     & recorder_wraps
    | {32{read_select.sdram_address}}      & {8'd0, sdram_address}
    | {32{read_select.sdram_capture}}      & {sdram_capture_moving, 31'd0}
    | {32{read_select.output_spy_pointer}} & {28'd0, output_spy_pointer}
    | link_value[0] | link_value[1] | link_value[2] | link_value[3];

  // Load the read value in every cycle. Only the value loaded in the execute or settle state
  // reaches the finish, and every select is clear for a write or another target.
  always_ff @(posedge clk_core)
    read_value <= setting_read | status_value | ({32{settle_read}} & calibration_word);

  // hand accesses to memories
  logic memory_access;

  assign memory_access = executing && !rst_core;

  assign playback_address    = memory_address;
  assign playback_write_data = memory_write_data;
  assign playback_write      = memory_access && playback_target && request_write;
  assign playback_read       = memory_access && playback_target && !request_write;
  assign input_spy_address   = memory_address;
  assign input_spy_read      = memory_access && input_spy_target;
  assign output_spy_address  = memory_address[7:0];
  assign output_spy_read     = memory_access && output_spy_target;
  assign sdram_data_read     = memory_access && sdram_data_target && !request_write;
  assign sdram_data_write    = memory_access && sdram_data_target && request_write;
  assign sdram_data_write_value = memory_write_data[15:0];

  assign memory_ready = (playback_target && playback_ready) ||
                        (input_spy_target && input_spy_ready) ||
                        (output_spy_target && output_spy_ready) ||
                        (sdram_data_target && (request_write ? sdram_data_written : sdram_data_ready));

  assign memory_read_data = {32{playback_target && !request_write}} & playback_read_data
                          | {32{input_spy_target}} & input_spy_read_data
                          | {32{output_spy_target}} & output_spy_read_data
                          | {32{sdram_data_target && !request_write}} & {16'd0, sdram_data};

  // finish the access
  // The receiver drops a finish in reset, so the memory finish needs no reset term.
  assign finish             = finishing || (executing && memory_ready);
  assign finish_bad_address = finishing && bad_address;
  assign finish_data        = finishing ? read_value : memory_read_data;

  // A write takes effect in the cycle that finishes the access, so a core reset can never leave
  // a write done but reported as aborted. The reset asserts on a clock edge, so the commit, the
  // memory pulses and the receiver's answer see it in the same cycle.
  logic commit;
  assign commit = finishing && !rst_core;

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
    end else if (commit) begin
      if (write_select.control)
        {output_enable, recorder_freeze, recorder_enable, playback_enable} <=
          {request_data[4], request_data[2:0]};
      if (write_select.orbit_length)
        orbit_length <= request_data[11:0];
      if (write_select.align_delay)
        align_delay <= request_data[5:0];
      if (write_select.seed_threshold)
        seed_threshold <= request_data[7:0];
      if (write_select.ht_threshold)
        ht_threshold <= request_data[11:0];
      if (write_select.central_band)
        central_band <= request_data[4:0];
      if (write_select.central_threshold)
        central_threshold <= request_data[11:0];
      if (write_select.playback_events)
        playback_events <= request_data[5:0];
      if (write_select.spy_events)
        spy_events <= request_data[5:0];
      if (write_select.sdram_capture)
        {sdram_capture_cycle, sdram_capture_phase} <= {request_data[9:8], request_data[4:0]};
    end

  // pulse commands
  assign spy_arm             = commit && write_select.control && request_data[3];
  assign bcr_error_clear     = commit && write_select.run_status;
  assign retrain_request     = commit && write_select.link_retrain ? request_data[3:0] : 4'd0;
  assign link_arrival_clear  = commit ? write_select.link_arrival : 4'd0;
  assign sdram_address_write = commit && write_select.sdram_address;
  assign sdram_capture_write = commit && write_select.sdram_capture;
  assign sdram_address_value = request_data[23:0];

  // shadow the calibration table
  assign entry      = memory_address[8:1];
  assign entry_word = memory_address[0];

  assign calibration_word = entry_word ? {20'd0, shadow_held[35:24]} : {8'd0, shadow_held[23:0]};

  function automatic logic [35:0] default_entry(input logic [7:0] n);
    logic [6:0]  twice_row;
    logic [6:0]  slope;
    logic [11:0] range;
    twice_row = {n[7:2], 1'b0};
    slope     = twice_row >= 7'd43 ? twice_row - 7'd43 : 7'd43 - twice_row;
    range     = {10'd0, n[1:0]};
    return {-range, 12'd1024 + {3'd0, slope, 2'd0}, range << 2};
  endfunction

  (* no_rw_check *)
  logic [35:0] shadow [256];

  initial
    for (int n = 0; n < 256; n++)
      shadow[n] = default_entry(8'(n));

  // restore the default table after a board reset
  // The tables are loaded at configuration only, so a board reset writes every entry again
  // and holds the core in reset until the last one is written.
  logic [8:0] restore_entry;
  logic       restore_write;

  always_ff @(posedge clk_core)
    if (rst_config) begin
      restore_entry         <= 9'd0;
      restore_write         <= 1'b0;
      calibration_restoring <= 1'b1;
    end else begin
      if (!restore_entry[8])
        restore_entry <= restore_entry + 9'd1;
      restore_write         <= !restore_entry[8];
      calibration_restoring <= !restore_entry[8] || restore_write;
    end

  initial begin
    restore_entry         = 9'h100;
    restore_write         = 1'b0;
    calibration_restoring = 1'b1;
  end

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
    if (!restore_entry[8]) begin
      table_address <= restore_entry[7:0];
      table_data    <= default_entry(restore_entry[7:0]);
    end else if (state == STATE_SETTLE) begin
      table_address <= entry;
      table_data    <= {request_data[11:0],
                        held_valid && held_entry == entry ? held_linear : shadow_held[23:0]};
    end

  assign calibration_commit = commit && calibration_target && request_write;
  assign table_write        = restore_write || (calibration_commit && entry_word);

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
