// Register access testbench

`timescale 1ps/1ps

module tb_control_access;

  `include "spi_host.svh"

  // core clock, drifting, can stop low
  logic clk_core = 1'b0;
  logic core_clock_run = 1'b1;
  int   core_half = 4167;

  always begin
    #(core_half);
    if (core_clock_run || clk_core)
      clk_core = !clk_core;
  end

  always begin
    #1000000;
    core_half = core_half + $urandom_range(40, 0) - 20;
    if (core_half < 4000)
      core_half = 4000;
    if (core_half > 4400)
      core_half = 4400;
  end

  // resets
  logic board_reset = 1'b0;
  logic spi_reset = 1'b0;
  logic core_reset_request = 1'b0;
  logic pll_locked = 1'b1;
  logic rst_core;
  logic rst_config;
  logic hold_core_reset;
  logic hold_tx_reset;
  logic [3:0] hold_capture_reset;
  logic rst_tx;
  logic [3:0] rst_capture;

  cdc_reset_sync core_reset (
    .clk       (clk_core),
    .async_reset (board_reset || core_reset_request || hold_core_reset || !pll_locked),
    .sync_reset  (rst_core)
  );

  cdc_reset_sync config_reset (
    .clk       (clk_core),
    .async_reset (board_reset),
    .sync_reset  (rst_config)
  );

  assign rst_tx      = board_reset || hold_tx_reset || !pll_locked;
  assign rst_capture = {4{board_reset || !pll_locked}} | hold_capture_reset;

  // PLL loss count
  logic [15:0] pll_losses_gray;

  pll_loss_counter loss_counter (
    .clk_core    (clk_core),
    .rst_config  (rst_config),
    .pll_lock    (pll_locked),
    .losses_gray (pll_losses_gray)
  );

  // handshake wires
  logic        access_request;
  logic        access_write;
  logic [23:0] access_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_request_epoch;
  logic        access_acknowledge;
  logic        access_refused;
  logic [3:0]  access_acknowledge_epoch;
  logic        access_bad_address;
  logic [31:0] access_read_data;
  logic [3:0]  access_epoch;

  spi_slave slave (
    .spi_sck                  (spi_sck),
    .spi_cs_n                 (spi_cs_n),
    .spi_mosi                 (spi_mosi),
    .spi_miso                 (spi_miso),
    .spi_miso_enable          (spi_miso_enable),
    .board_reset              (board_reset || spi_reset),
    .pll_locked               (pll_locked),
    .rst_core                 (rst_core),
    .rst_tx                   (rst_tx),
    .rst_capture              (rst_capture),
    .pll_losses_gray          (pll_losses_gray),
    .hold_core_reset          (hold_core_reset),
    .hold_tx_reset            (hold_tx_reset),
    .hold_capture_reset       (hold_capture_reset),
    .access_request           (access_request),
    .access_write             (access_write),
    .access_address           (access_address),
    .access_write_data        (access_write_data),
    .access_request_epoch     (access_request_epoch),
    .access_acknowledge       (access_acknowledge),
    .access_refused           (access_refused),
    .access_acknowledge_epoch (access_acknowledge_epoch),
    .access_bad_address       (access_bad_address),
    .access_read_data         (access_read_data),
    .access_epoch             (access_epoch)
  );

  // register block
  logic [11:0] orbit_length;
  logic [5:0]  align_delay;
  logic [7:0]  seed_threshold;
  logic [11:0] ht_threshold;
  logic [4:0]  central_band;
  logic [11:0] central_threshold;
  logic        playback_enable;
  logic        recorder_enable;
  logic        recorder_freeze;
  logic        output_enable;
  logic        spy_arm;
  logic [5:0]  playback_events;
  logic [5:0]  spy_events;
  logic [3:0]  retrain_request;
  logic        bcr_error_clear;

  logic        running = 1'b0;
  logic        bcr_error = 1'b0;
  logic        spy_done = 1'b0;
  logic [31:0] record_count = '0;
  logic        tx_phase_correct = 1'b0;
  logic        tx_phase_measured = 1'b0;
  logic [7:0]  tx_phase_corrections = '0;
  logic [3:0]       link_locked = '0;
  logic [3:0]       link_zeroed = '0;
  logic [3:0]       link_frame_found = '0;
  logic [3:0]       link_lines_converged = '0;
  logic [3:0][4:0]  link_lines_idle = '0;
  logic [3:0][15:0] link_retrain_count = '0;
  logic [3:0][15:0] link_parity_errors = '0;
  logic [3:0][15:0] link_crc_errors = '0;
  logic             bcr_error_event = 1'b0;
  logic [3:0][7:0]  link_arrival_earliest = '0;
  logic [3:0][7:0]  link_arrival_latest = '0;
  logic [3:0]       link_arrival_valid = '0;
  logic [3:0]       link_arrival_clear;

  logic        table_write;
  logic [7:0]  table_address;
  logic [35:0] table_data;

  logic [14:0] playback_address;
  logic [31:0] playback_write_data;
  logic        playback_write;
  logic        playback_read;
  logic [31:0] playback_read_data;
  logic        playback_ready = 1'b0;

  logic [14:0] input_spy_address;
  logic        input_spy_read;
  logic [31:0] input_spy_read_data;
  logic        input_spy_ready = 1'b0;

  logic [7:0]  output_spy_address;
  logic        output_spy_read;
  logic [31:0] output_spy_read_data;
  logic        output_spy_ready;
  logic [3:0]  output_spy_pointer;

  logic [19:0] recorder_pointer = 20'h12345;
  logic [31:0] recorder_wraps = 32'h00000007;
  logic        sdram_address_write;
  logic [23:0] sdram_address_value;
  logic [23:0] sdram_address = '0;
  logic        sdram_data_read;
  logic [15:0] sdram_data;
  logic        sdram_data_ready = 1'b0;
  logic        sdram_data_write;
  logic [15:0] sdram_data_write_value;
  logic        sdram_data_written = 1'b0;
  logic        sdram_capture_write;
  logic [4:0]  sdram_capture_phase;
  logic [1:0]  sdram_capture_cycle;

  register_block registers (
    .clk_core                 (clk_core),
    .rst_core                 (rst_core),
    .rst_config               (rst_config),
    .access_request           (access_request),
    .access_write             (access_write),
    .access_address           (access_address),
    .access_write_data        (access_write_data),
    .access_request_epoch     (access_request_epoch),
    .access_acknowledge       (access_acknowledge),
    .access_refused           (access_refused),
    .access_acknowledge_epoch (access_acknowledge_epoch),
    .access_bad_address       (access_bad_address),
    .access_read_data         (access_read_data),
    .access_epoch             (access_epoch),
    .orbit_length             (orbit_length),
    .align_delay              (align_delay),
    .seed_threshold           (seed_threshold),
    .ht_threshold             (ht_threshold),
    .central_band             (central_band),
    .central_threshold        (central_threshold),
    .playback_enable          (playback_enable),
    .recorder_enable          (recorder_enable),
    .recorder_freeze          (recorder_freeze),
    .output_enable            (output_enable),
    .spy_arm                  (spy_arm),
    .playback_events          (playback_events),
    .spy_events               (spy_events),
    .retrain_request          (retrain_request),
    .bcr_error_clear          (bcr_error_clear),
    .running                  (running),
    .bcr_error                (bcr_error),
    .bcr_error_event          (bcr_error_event),
    .spy_done                 (spy_done),
    .record_tag_mismatch      (1'b0),
    .record_count             (record_count),
    .tx_phase_correct         (tx_phase_correct),
    .tx_phase_measured        (tx_phase_measured),
    .tx_phase_corrections     (tx_phase_corrections),
    .link_locked              (link_locked),
    .link_zeroed              (link_zeroed),
    .link_frame_found         (link_frame_found),
    .link_lines_converged     (link_lines_converged),
    .link_lines_idle          (link_lines_idle),
    .link_retrain_count       (link_retrain_count),
    .link_parity_errors       (link_parity_errors),
    .link_crc_errors          (link_crc_errors),
    .link_arrival_earliest    (link_arrival_earliest),
    .link_arrival_latest      (link_arrival_latest),
    .link_arrival_valid       (link_arrival_valid),
    .link_arrival_clear       (link_arrival_clear),
    .table_write              (table_write),
    .table_address            (table_address),
    .table_data               (table_data),
    .playback_address         (playback_address),
    .playback_write_data      (playback_write_data),
    .playback_write           (playback_write),
    .playback_read            (playback_read),
    .playback_read_data       (playback_read_data),
    .playback_ready           (playback_ready),
    .input_spy_address        (input_spy_address),
    .input_spy_read           (input_spy_read),
    .input_spy_read_data      (input_spy_read_data),
    .input_spy_ready          (input_spy_ready),
    .output_spy_address       (output_spy_address),
    .output_spy_read          (output_spy_read),
    .output_spy_read_data     (output_spy_read_data),
    .output_spy_ready         (output_spy_ready),
    .output_spy_pointer       (output_spy_pointer),
    .recorder_pointer         (recorder_pointer),
    .recorder_wraps           (recorder_wraps),
    .sdram_address_write      (sdram_address_write),
    .sdram_address_value      (sdram_address_value),
    .sdram_address            (sdram_address),
    .sdram_data_read          (sdram_data_read),
    .sdram_data               (sdram_data),
    .sdram_data_ready         (sdram_data_ready),
    .sdram_data_write         (sdram_data_write),
    .sdram_data_write_value   (sdram_data_write_value),
    .sdram_data_written       (sdram_data_written),
    .sdram_capture_write      (sdram_capture_write),
    .sdram_capture_phase      (sdram_capture_phase),
    .sdram_capture_cycle      (sdram_capture_cycle),
    .sdram_capture_moving     (1'b0)
  );

  // output spy
  logic         record_valid = 1'b0;
  logic [431:0] record = '0;

  output_spy spy (
    .clk_core     (clk_core),
    .rst_config   (rst_config),
    .record_valid (record_valid),
    .record       (record),
    .hold         (1'b0),
    .pointer      (output_spy_pointer),
    .read         (output_spy_read),
    .read_address (output_spy_address),
    .read_data    (output_spy_read_data),
    .ready        (output_spy_ready)
  );

  // playback memory, commits a write in its ready cycle
  logic [31:0] playback_memory [32768];
  int          playback_latency = 2;
  int          playback_wait = 0;
  int          write_count [4096];
  int          foreign_writes = 0;

  initial begin
    for (int n = 0; n < 32768; n++)
      playback_memory[n] = 32'(n) ^ 32'h5A5A0000;
    for (int n = 0; n < 4096; n++)
      write_count[n] = 0;
  end

  assign playback_read_data = playback_memory[playback_address];

  always @(posedge clk_core) begin
    if (playback_write && playback_ready) begin
      playback_memory[playback_address] <= playback_write_data;
      if (playback_write_data[31:28] == 4'hC)
        write_count[playback_write_data[11:0]] = write_count[playback_write_data[11:0]] + 1;
    end
    if ((playback_write || playback_read) && !playback_ready) begin
      if (playback_wait >= playback_latency - 1)
        playback_ready <= 1'b1;
      else
        playback_wait <= playback_wait + 1;
    end else begin
      playback_ready <= 1'b0;
      playback_wait  <= 0;
    end
  end

  // input spy memory
  assign input_spy_read_data = {17'h1ABCD, input_spy_address};

  always @(posedge clk_core)
    input_spy_ready <= input_spy_read && !input_spy_ready;

  // SDRAM host port
  int sdram_reads = 0;
  logic [15:0] sdram_written_word;

  assign sdram_data = sdram_address[15:0] ^ 16'hBEEF;

  always @(posedge clk_core) begin
    if (sdram_address_write)
      sdram_address <= sdram_address_value;
    if (sdram_data_read && sdram_data_ready) begin
      sdram_address <= sdram_address + 1'b1;
      sdram_reads   <= sdram_reads + 1;
    end
    sdram_data_ready <= sdram_data_read && !sdram_data_ready;
    if (sdram_data_write && sdram_data_written) begin
      sdram_address      <= sdram_address + 1'b1;
      sdram_written_word <= sdram_data_write_value;
    end
    sdram_data_written <= sdram_data_write && !sdram_data_written;
  end

  // calibration and pulse monitors
  int          table_writes = 0;
  logic [7:0]  last_table_address;
  logic [35:0] last_table_data;
  int          spy_arms = 0;
  int          bcr_clears = 0;
  int          retrains [4];
  int          arrival_clears [4];

  initial
    for (int l = 0; l < 4; l++) begin
      retrains[l] = 0;
      arrival_clears[l] = 0;
    end

  always @(posedge clk_core) begin
    if (table_write) begin
      table_writes       <= table_writes + 1;
      last_table_address <= table_address;
      last_table_data    <= table_data;
    end
    if (spy_arm)
      spy_arms <= spy_arms + 1;
    if (bcr_error_clear)
      bcr_clears <= bcr_clears + 1;
    for (int l = 0; l < 4; l++) begin
      if (retrain_request[l])
        retrains[l] <= retrains[l] + 1;
      if (link_arrival_clear[l])
        arrival_clears[l] <= arrival_clears[l] + 1;
    end
  end

  // PLL losses since the last board reset, as the tb makes them
  int expected_losses = 0;

  always @(negedge pll_locked or posedge board_reset)
    if (board_reset)
      expected_losses <= 0;
    else
      expected_losses <= expected_losses + 1;

  // Every access started in the core must match the last launch of the slave, once.
  int          launches = 0;
  int          launch_target = 0;
  int          core_starts = 0;
  int          phantom_starts = 0;
  logic [56:0] launched_payload;
  logic        launch_open = 1'b0;

  always @(posedge spi_sck)
    if (slave.access_start) begin
      launches         <= launches + 1;
      launched_payload <= {slave.launch_write, slave.launch_address,
                           slave.launch_write ? slave.launch_data : 32'd0};
      launch_open      <= 1'b1;
    end

  always @(posedge clk_core)
    if (registers.start) begin
      core_starts <= core_starts + 1;
      if (!launch_open || registers.access_receiver.request_payload != launched_payload) begin
        phantom_starts <= phantom_starts + 1;
        $display("phantom access at %0t ns: payload %015x", $time / 1000,
                 registers.access_receiver.request_payload);
      end
      launch_open <= 1'b0;
    end

  // helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic full_board_reset();
    board_reset = 1'b1;
    #200000;
    board_reset = 1'b0;
    wait_core(10);
  endtask

  task automatic send_record(input logic [431:0] value);
    @(posedge clk_core);
    record       <= value;
    record_valid <= 1'b1;
    @(posedge clk_core);
    record_valid <= 1'b0;
    wait_core(40);
  endtask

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

  // tests
  task automatic test_local();
    logic [31:0] data;
    logic [7:0]  status;
    $display("local registers");
    expect_read(24'h000000, 32'h544D4801, "ID");
    expect_read(24'h000001, 32'h00000001, "STATUS after reset");
    expect_write(24'h000002, 32'h0000003E, "RESET_CONTROL write");
    expect_read(24'h000002, 32'h0000003E, "RESET_CONTROL read");
    wait_core(4);
    expect_read(24'h000001, 32'h0000007D, "STATUS with tx and capture held");
    expect_write(24'h000002, 32'h00000000, "RESET_CONTROL clear");
    spi_write(24'h000000, 32'h1, status);
    expect_status(status, STATUS_BAD_ADDRESS, "write to ID");
    spi_frame(8'h40, 24'h000000, 32'd0, 80, data, status);
    expect_status(status, STATUS_BAD_COMMAND, "unknown command");
    spi_frame(8'hFF, 24'h000010, 32'd0, 80, data, status);
    expect_status(status, STATUS_BAD_COMMAND, "command 0xFF");
    check_local_decode("core running", 1'b1);
  endtask

  // Check the slave's own decode of 0x000000 to 0x00000F. Reads of 0x0 to 0x4 answer OK, the
  // others BAD_ADDRESS with data 0, and writes other than to RESET_CONTROL answer BAD_ADDRESS and
  // change nothing. None of them reaches the core or changes the last core status in STATUS.
  // With the core live every address is tried, otherwise 0x5, 0xA and 0xF.
  task automatic check_local_decode(input string condition, input logic core_live);
    logic [31:0] data;
    logic [31:0] reset_before;
    logic [7:0]  status;
    logic [7:0]  last;
    logic [5:0]  holds;
    int          starts;
    int          launched;
    int          step;
    $display("local decode, %s", condition);
    step = core_live ? 1 : 5;

    // Leave a core status that an OK answer would overwrite
    if (core_live) begin
      spi_read(24'h00001C, data, status);
      expect_status(status, STATUS_BAD_ADDRESS, {condition, ": core read of 0x00001C"});
    end else begin
      spi_read(24'h000010, data, status);
      expect_status(status, STATUS_IN_RESET, {condition, ": core read of 0x000010"});
    end
    last = status;
    spi_read(24'h000002, reset_before, status);
    expect_status(status, STATUS_OK, {condition, ": RESET_CONTROL before"});
    holds = {hold_capture_reset, hold_tx_reset, hold_core_reset};
    starts = core_starts;
    launched = launches;

    // Read the five registers, then VERSION alone with its value
    for (int address = 0; address < 5; address++) begin
      spi_read(24'(address), data, status);
      expect_status(status, STATUS_OK, $sformatf("%s: read 0x%06x", condition, address));
    end
    expect_read(24'h000004, 32'h00000106, {condition, ": VERSION"});
    spi_read(24'h000001, data, status);
    expect_status(status, STATUS_OK, {condition, ": STATUS after OK local reads"});
    check_equal({24'd0, data[15:8]}, {24'd0, last}, {condition, ": last core status after OK local reads"});

    // An OK core access, so that a local BAD_ADDRESS would show
    if (core_live) begin
      spi_read(24'h000010, data, status);
      expect_status(status, STATUS_OK, {condition, ": core read of CONTROL"});
      check(core_starts == starts + 1 && launches == launched + 1, {condition, ": CONTROL read reaches the core"});
      last = status;
      starts = core_starts;
      launched = launches;
    end

    // Refused reads and writes
    for (int address = 5; address < 16; address += step) begin
      spi_read(24'(address), data, status);
      expect_status(status, STATUS_BAD_ADDRESS, $sformatf("%s: read 0x%06x", condition, address));
      check_equal(data, 32'd0, $sformatf("%s: data of the read of 0x%06x", condition, address));
    end
    for (int address = 0; address < 16; address++) begin
      if (address == 2 || (!core_live && address != 4 && address != 7))
        continue;
      spi_write(24'(address), reset_before ^ 32'hFFFFFFFF, status);
      expect_status(status, STATUS_BAD_ADDRESS, $sformatf("%s: write 0x%06x", condition, address));
    end
    spi_read(24'h000001, data, status);
    expect_status(status, STATUS_OK, {condition, ": STATUS after refused local accesses"});
    check_equal({24'd0, data[15:8]}, {24'd0, last}, {condition, ": last core status after refused local accesses"});

    // Nothing changed and nothing crossed
    expect_read(24'h000002, reset_before, {condition, ": RESET_CONTROL after the refused writes"});
    check({hold_capture_reset, hold_tx_reset, hold_core_reset} == holds, {condition, ": reset holds unchanged"});
    expect_read(24'h000004, 32'h00000106, {condition, ": VERSION after the refused writes"});
    check(core_starts == starts && launches == launched, {condition, ": no local access reaches the core"});

    // Addresses from 0x000010 on still go to the core, the top bits included
    if (core_live) begin
      spi_read(24'h000014, data, status);
      expect_status(status, STATUS_OK, {condition, ": read of SEED_THRESHOLD"});
      check_equal(data, {24'd0, seed_threshold}, {condition, ": SEED_THRESHOLD, not VERSION"});
      spi_read(24'h100004, data, status);
      expect_status(status, STATUS_BAD_ADDRESS, {condition, ": read of 0x100004"});
      check(core_starts == starts + 2 && launches == launched + 2, {condition, ": 0x000014 and 0x100004 reach the core"});
    end else begin
      spi_read(24'h000010, data, status);
      expect_status(status, STATUS_IN_RESET, {condition, ": read of 0x000010"});
      spi_read(24'h100004, data, status);
      expect_status(status, STATUS_IN_RESET, {condition, ": read of 0x100004"});
    end
  endtask

  task automatic test_defaults();
    $display("core register defaults");
    expect_read(24'h000010, 32'h12, "CONTROL default");
    expect_read(24'h000012, 32'd3564, "ORBIT_LENGTH default");
    expect_read(24'h000013, 32'd10, "ALIGN_DELAY default");
    expect_read(24'h000014, 32'd4, "SEED_THRESHOLD default");
    expect_read(24'h000015, 32'd30, "HT_THRESHOLD default");
    expect_read(24'h000016, 32'd32, "PLAYBACK_EVENTS default");
    expect_read(24'h000017, 32'd32, "SPY_EVENTS default");
    expect_read(24'h00001A, 32'd22, "CENTRAL_BAND default");
    expect_read(24'h00001B, 32'd30, "CENTRAL_THRESHOLD default");
    expect_read(24'h000011, 32'd0, "RUN_STATUS default");
    expect_read(24'h000042, 32'd0, "SDRAM_ADDRESS default");
    check(orbit_length == 12'd3564 && align_delay == 6'd10 && seed_threshold == 8'd4 &&
          ht_threshold == 12'd30 && playback_events == 6'd32 && spy_events == 6'd32 &&
          recorder_enable && output_enable && !recorder_freeze && !playback_enable, "default outputs");
    check(central_band == 5'd22 && central_threshold == 12'd30, "central band and threshold default outputs");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0]  status;
    $display("core registers");
    for (int pass = 0; pass < 3; pass++) begin
      value = $urandom;
      expect_write(24'h000012, value, "ORBIT_LENGTH write");
      expect_read(24'h000012, value & 32'hFFF, "ORBIT_LENGTH read");
      check(orbit_length == value[11:0], "orbit_length output");
      value = $urandom;
      expect_write(24'h000013, value, "ALIGN_DELAY write");
      expect_read(24'h000013, value & 32'h3F, "ALIGN_DELAY read");
      check(align_delay == value[5:0], "align_delay output");
      value = $urandom;
      expect_write(24'h000014, value, "SEED_THRESHOLD write");
      expect_read(24'h000014, value & 32'hFF, "SEED_THRESHOLD read");
      check(seed_threshold == value[7:0], "seed_threshold output");
      value = $urandom;
      expect_write(24'h000015, value, "HT_THRESHOLD write");
      expect_read(24'h000015, value & 32'hFFF, "HT_THRESHOLD read");
      check(ht_threshold == value[11:0], "ht_threshold output");
      value = $urandom;
      expect_write(24'h00001A, value, "CENTRAL_BAND write");
      expect_read(24'h00001A, value & 32'h1F, "CENTRAL_BAND read");
      check(central_band == value[4:0], "central_band output");
      value = $urandom;
      expect_write(24'h00001B, value, "CENTRAL_THRESHOLD write");
      expect_read(24'h00001B, value & 32'hFFF, "CENTRAL_THRESHOLD read");
      check(central_threshold == value[11:0], "central_threshold output");
      value = $urandom;
      expect_write(24'h000016, value, "PLAYBACK_EVENTS write");
      expect_read(24'h000016, value & 32'h3F, "PLAYBACK_EVENTS read");
      value = $urandom;
      expect_write(24'h000017, value, "SPY_EVENTS write");
      expect_read(24'h000017, value & 32'h3F, "SPY_EVENTS read");
      check(spy_events == value[5:0], "spy_events output");
      value = $urandom;
      expect_write(24'h000010, value, "CONTROL write");
      expect_read(24'h000010, value & 32'h17, "CONTROL read, spy arm reads 0");
      check({output_enable, recorder_freeze, recorder_enable, playback_enable} ==
            {value[4], value[2:0]}, "control outputs");
    end

    // status inputs
    running = 1'b1;
    bcr_error = 1'b1;
    link_zeroed = 4'b1010;
    link_locked = 4'b0110;
    tx_phase_correct = 1'b1;
    spy_done = 1'b1;
    expect_read(24'h000011, 32'b1_1_0110_1010_1_1, "RUN_STATUS");
    for (int l = 0; l < 4; l++) begin
      link_frame_found[l] = 1'(l);
      link_lines_converged[l] = 1'(l >> 1);
      link_lines_idle[l] = 5'(3 * l + 1);
      link_retrain_count[l] = 16'(1000 + l);
      link_parity_errors[l] = 16'(17 * l + 5);
      link_crc_errors[l] = 16'(65535 - l);
    end
    for (int l = 0; l < 4; l++) begin
      expect_read(24'h000020 + 24'(l),
                  {link_retrain_count[l], 3'd0, link_lines_idle[l], 4'd0, link_lines_converged[l],
                   link_frame_found[l], link_zeroed[l], link_locked[l]}, "LINK_STATUS");
      expect_read(24'h000024 + 24'(l), {16'd0, link_parity_errors[l]}, "LINK_PARITY_ERRORS");
      expect_read(24'h000028 + 24'(l), {16'd0, link_crc_errors[l]}, "LINK_CRC_ERRORS");
    end
    record_count = 32'hDEADBEEF;
    tx_phase_measured = 1'b1;
    tx_phase_corrections = 8'h5C;
    expect_read(24'h000030, 32'hDEADBEEF, "RECORD_COUNT");
    expect_read(24'h000031, 32'h00005C03, "TX_PHASE");
    expect_read(24'h000040, 32'h00012345, "RECORDER_POINTER");
    expect_read(24'h000041, 32'h00000007, "RECORDER_WRAPS");
    expect_read(24'h000050, {28'd0, output_spy_pointer}, "OUTPUT_SPY_POINTER");

    for (int l = 0; l < 4; l++) begin
      link_arrival_earliest[l] = 8'(7 + 3 * l);
      link_arrival_latest[l] = 8'(250 - l);
      link_arrival_valid[l] = 1'(l != 2);
      expect_read(24'h00002C + 24'(l), {link_arrival_valid[l], 15'd0, link_arrival_latest[l],
                                        link_arrival_earliest[l]}, "LINK_ARRIVAL");
    end
    expect_read(24'h000019, 32'd0, "BCR_ERRORS after reset");
    expect_read(24'h000003, 32'd0, "PLL_LOSSES after reset");

    // refusals
    spi_read(24'h00001C, value, status);
    expect_status(status, STATUS_BAD_ADDRESS, "read 0x00001C");
    spi_write(24'h000003, 32'h1, status);
    expect_status(status, STATUS_BAD_ADDRESS, "write PLL_LOSSES");
    spi_write(24'h000019, 32'h1, status);
    expect_status(status, STATUS_BAD_ADDRESS, "write BCR_ERRORS");
    spi_read(24'h123456, value, status);
    expect_status(status, STATUS_BAD_ADDRESS, "read 0x123456");
    spi_write(24'h000020, 32'h1, status);
    expect_status(status, STATUS_BAD_ADDRESS, "write LINK_STATUS");
    spi_write(24'h020000, 32'h1, status);
    expect_status(status, STATUS_BAD_ADDRESS, "write INPUT_SPY");
    spi_write(24'h030000, 32'h1, status);
    expect_status(status, STATUS_BAD_ADDRESS, "write OUTPUT_SPY");
    expect_read(24'h000018, 32'd0, "LINK_RETRAIN reads 0");
  endtask

  task automatic test_pulses();
    int prior_arms;
    int prior_clears;
    int prior_retrains [4];
    int prior_arrival_clears [4];
    $display("command pulses");
    prior_arms = spy_arms;
    prior_clears = bcr_clears;
    for (int l = 0; l < 4; l++)
      prior_retrains[l] = retrains[l];
    expect_write(24'h000010, 32'h1A, "CONTROL with spy arm");
    wait_core(2);
    check(spy_arms == prior_arms + 1, "spy arm pulse once");
    expect_write(24'h000011, 32'h0, "RUN_STATUS write");
    wait_core(2);
    check(bcr_clears == prior_clears + 1, "BCR error clear pulse once");
    expect_write(24'h000018, 32'h5, "LINK_RETRAIN 0 and 2");
    wait_core(2);
    check(retrains[0] == prior_retrains[0] + 1 && retrains[1] == prior_retrains[1] &&
          retrains[2] == prior_retrains[2] + 1 && retrains[3] == prior_retrains[3], "retrain pulses");

    // a write to one link's LINK_ARRIVAL clears that link only
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++)
        prior_arrival_clears[k] = arrival_clears[k];
      expect_write(24'h00002C + 24'(l), $urandom, "LINK_ARRIVAL write");
      wait_core(2);
      check(arrival_clears[l] == prior_arrival_clears[l] + 1, $sformatf("LINK_ARRIVAL %0d clear pulse once", l));
      for (int k = 0; k < 4; k++)
        if (k != l)
          check(arrival_clears[k] == prior_arrival_clears[k],
                $sformatf("LINK_ARRIVAL %0d write clears link %0d", l, k));
    end
  endtask

  // BCR_ERRORS counts the off-schedule BCR pulses, saturates, and restarts at a core reset
  task automatic test_bcr_errors();
    $display("BCR error count");
    expect_read(24'h000019, 32'd0, "BCR_ERRORS before the pulses");
    repeat (3) begin
      @(posedge clk_core) bcr_error_event <= 1'b1;
      @(posedge clk_core) bcr_error_event <= 1'b0;
      wait_core(5);
    end
    expect_read(24'h000019, 32'd3, "BCR_ERRORS after three pulses");
    @(posedge clk_core) bcr_error_event <= 1'b1;
    wait_core(65540);
    @(posedge clk_core) bcr_error_event <= 1'b0;
    expect_read(24'h000019, 32'hFFFF, "BCR_ERRORS saturated");
    core_reset_request = 1'b1;
    wait_core(4);
    core_reset_request = 1'b0;
    wait_core(10);
    expect_read(24'h000019, 32'd0, "BCR_ERRORS after a core reset");
  endtask

  // PLL_LOSSES counts every loss of lock since the board reset, and saturates
  task automatic test_pll_losses();
    int losses_before;
    $display("PLL loss count");
    losses_before = expected_losses;
    expect_read(24'h000003, 32'(losses_before), "PLL_LOSSES before the losses");
    repeat (5) begin
      pll_locked = 1'b0;
      wait_core(3);
      pll_locked = 1'b1;
      wait_core(8);
    end
    check(expected_losses == losses_before + 5, $sformatf("%0d losses made, expected %0d", expected_losses, losses_before + 5));
    expect_read(24'h000003, 32'(losses_before + 5), "PLL_LOSSES after five short losses");
    repeat (65535) begin
      pll_locked = 1'b0;
      wait_core(2);
      pll_locked = 1'b1;
      wait_core(6);
    end
    expect_read(24'h000003, 32'hFFFF, "PLL_LOSSES saturated");
    full_board_reset();
    wait_core(40);
    expect_read(24'h000003, 32'd0, "PLL_LOSSES after a board reset");
  endtask

  task automatic test_calibration();
    logic [7:0] status;
    int         prior;
    logic [35:0] entry;
    $display("calibration");
    for (int n = 0; n < 256; n += 37) begin
      entry = default_entry(n);
      expect_read(24'h001000 + 24'(2 * n), {8'd0, entry[23:0]}, "calibration c0 c1 default");
      expect_read(24'h001001 + 24'(2 * n), {20'd0, entry[35:24]}, "calibration c2 default");
    end
    prior = table_writes;
    expect_write(24'h001000 + 24'(2 * 77), 32'hFF_ABC_123, "calibration c0 c1 write");
    wait_core(2);
    check(table_writes == prior, "no lane write before c2");
    entry = default_entry(77);
    expect_read(24'h001000 + 24'(2 * 77), {8'd0, entry[23:0]}, "c0 c1 pending until c2");
    expect_write(24'h001001 + 24'(2 * 77), 32'hFFFFF_F9E, "calibration c2 write");
    wait_core(2);
    check(table_writes == prior + 1, "one lane write at c2");
    check(last_table_address == 8'd77 && last_table_data == 36'hF9E_ABC_123, "lane write entry and data");
    expect_read(24'h001000 + 24'(2 * 77), 32'h00ABC123, "calibration c0 c1 read back");
    expect_read(24'h001001 + 24'(2 * 77), 32'h00000F9E, "calibration c2 read back");

    // c2 alone keeps c0 and c1
    expect_write(24'h001001 + 24'(2 * 3), 32'h123, "calibration c2 alone");
    wait_core(2);
    entry = default_entry(3);
    check(last_table_address == 8'd3 && last_table_data == {12'h123, entry[23:0]},
          "c2 alone keeps c0 c1");
    spi_write(24'h001200, 32'h0, status);
    expect_status(status, STATUS_BAD_ADDRESS, "calibration out of range");
  endtask

  task automatic test_memories();
    logic [31:0] data;
    $display("memories");
    for (int latency = 1; latency <= 12; latency += 5) begin
      playback_latency = latency;
      expect_write(24'h010000 + 24'(latency * 301), 32'h0BAD_F00D + 32'(latency), "PLAYBACK write");
      expect_read(24'h010000 + 24'(latency * 301), 32'h0BAD_F00D + 32'(latency), "PLAYBACK read");
    end
    playback_latency = 2;
    expect_read(24'h017FFF, 32'h5A5A7FFF, "PLAYBACK last word");
    expect_read(24'h020000 + 24'h1234, {17'h1ABCD, 15'h1234}, "INPUT_SPY read");
    expect_write(24'h000042, 32'hFF123456, "SDRAM_ADDRESS write");
    expect_read(24'h000042, 32'h00123456, "SDRAM_ADDRESS read");
    expect_read(24'h000043, {16'd0, 16'h3456 ^ 16'hBEEF}, "SDRAM_DATA read");
    expect_read(24'h000043, {16'd0, 16'h3457 ^ 16'hBEEF}, "SDRAM_DATA increments");
    expect_read(24'h000042, 32'h00123458, "SDRAM_ADDRESS after two reads");
    expect_write(24'h000043, 32'hFFFF_A5C3, "SDRAM_DATA write");
    check_equal({16'd0, sdram_written_word}, 32'h0000_A5C3, "SDRAM_DATA write passes bits 15:0");
    expect_read(24'h000042, 32'h00123459, "SDRAM_ADDRESS after a write");
    expect_read(24'h000044, 32'h0000_0108, "SDRAM_CAPTURE reset value");
    expect_write(24'h000044, 32'hFFFF_FFFF, "SDRAM_CAPTURE write");
    expect_read(24'h000044, 32'h0000_031F, "SDRAM_CAPTURE keeps bits 9:8 and 4:0");
    check_equal({25'd0, sdram_capture_cycle, sdram_capture_phase}, 32'h7F, "SDRAM_CAPTURE outputs");
    data = 0;
  endtask

  task automatic test_output_spy();
    logic [431:0] records [20];
    logic [3:0]   slot;
    $display("output spy");
    for (int r = 0; r < 20; r++) begin
      for (int w = 0; w < 14; w++)
        records[r][32 * w +: 32] = $urandom;
      send_record(records[r]);
    end
    expect_read(24'h000050, 32'd4, "OUTPUT_SPY_POINTER after 20 records");
    for (int r = 4; r < 20; r++) begin
      slot = 4'(r);
      for (int w = 0; w < 14; w += (r == 19 ? 1 : 5))
        expect_read(24'h030000 + {16'd0, slot, 4'(w)},
                    w == 13 ? {16'd0, records[r][431:416]} : records[r][32 * w +: 32], "OUTPUT_SPY word");
    end
    expect_read(24'h03000E, 32'd0, "OUTPUT_SPY word 14 reads 0");
  endtask

  task automatic test_in_reset();
    logic [31:0] data;
    logic [7:0]  status;
    int          starts;
    $display("IN_RESET and reset effects");
    expect_write(24'h000014, 32'd99, "SEED_THRESHOLD before core reset");
    expect_write(24'h00001A, 32'd9, "CENTRAL_BAND before core reset");
    expect_write(24'h00001B, 32'd250, "CENTRAL_THRESHOLD before core reset");

    // held by RESET_CONTROL
    expect_write(24'h000002, 32'h1, "hold core reset");
    starts = core_starts;
    expect_read(24'h000001, 32'h00000003 | (32'(slave.last_status) << 8), "STATUS core in reset");
    spi_read(24'h000014, data, status);
    expect_status(status, STATUS_IN_RESET, "read in core reset");
    spi_write(24'h000014, 32'd7, status);
    expect_status(status, STATUS_IN_RESET, "write in core reset");
    spi_write(24'h00001A, 32'd3, status);
    expect_status(status, STATUS_IN_RESET, "CENTRAL_BAND write in core reset");
    spi_write(24'h00001B, 32'd77, status);
    expect_status(status, STATUS_IN_RESET, "CENTRAL_THRESHOLD write in core reset");
    expect_read(24'h000001, 32'h00000203, "STATUS last access IN_RESET");
    check(core_starts == starts, "no access performed in reset");
    check_local_decode("core held in reset", 1'b0);
    expect_write(24'h000002, 32'h0, "release core reset");
    expect_read(24'h000014, 32'd99, "SEED_THRESHOLD kept over core reset");
    check(seed_threshold == 8'd99, "seed_threshold output kept");
    expect_read(24'h00001A, 32'd9, "CENTRAL_BAND kept over core reset");
    expect_read(24'h00001B, 32'd250, "CENTRAL_THRESHOLD kept over core reset");
    check(central_band == 5'd9 && central_threshold == 12'd250, "central outputs kept");

    // board reset restores defaults
    full_board_reset();
    expect_read(24'h000014, 32'd4, "SEED_THRESHOLD after board reset");
    expect_read(24'h00001A, 32'd22, "CENTRAL_BAND after board reset");
    expect_read(24'h00001B, 32'd30, "CENTRAL_THRESHOLD after board reset");
    expect_read(24'h000002, 32'd0, "RESET_CONTROL after board reset");
  endtask

  task automatic test_timeout();
    logic [31:0] data;
    logic [7:0]  status;
    $display("TIMEOUT and BUSY with clk_core stopped");
    write_count[1] = 0;
    @(negedge clk_core);
    core_clock_run = 1'b0;
    #100000;
    spi_write(24'h010100, 32'hC0000001, status);
    expect_status(status, STATUS_TIMEOUT, "write with clk_core stopped");
    expect_read(24'h000000, 32'h544D4801, "ID with clk_core stopped");
    expect_read(24'h000001, 32'h00000301, "STATUS shows TIMEOUT");
    spi_read(24'h000010, data, status);
    expect_status(status, STATUS_BUSY, "access while outstanding");
    spi_write(24'h010101, 32'hC0000002, status);
    expect_status(status, STATUS_BUSY, "second access while outstanding");
    expect_read(24'h000001, 32'h00000301, "STATUS still TIMEOUT after BUSY");
    core_clock_run = 1'b1;
    #2000000;
    expect_read(24'h000001, 32'h00000101, "STATUS OK once acknowledged");
    check(write_count[1] == 1, "timed out write performed once");
    check(write_count[2] == 0, "refused write not performed");
    expect_read(24'h010100, 32'hC0000001, "timed out write landed");
  endtask

  task automatic test_aborted();
    logic [7:0] status;
    $display("ABORTED by a core reset in mid-access");
    write_count[3] = 0;
    write_count[4] = 0;

    // short reset, answered within the frame
    playback_latency = 25;
    fork
      spi_write(24'h010200, 32'hC0000003, status);
      begin
        @(posedge playback_write);
        wait_core(5);
        core_reset_request = 1'b1;
        wait_core(3);
        core_reset_request = 1'b0;
      end
    join
    expect_status(status, STATUS_ABORTED, "short core reset in mid-access");
    wait_core(100);
    check(write_count[3] == 0, "aborted write not performed");
    expect_read(24'h000001, 32'h00000401, "STATUS shows ABORTED");

    // long reset, timed out first
    fork
      spi_write(24'h010201, 32'hC0000004, status);
      begin
        @(posedge playback_write);
        wait_core(5);
        core_reset_request = 1'b1;
        #3000000;
        core_reset_request = 1'b0;
      end
    join
    expect_status(status, STATUS_TIMEOUT, "long core reset in mid-access times out");
    #3000000;
    expect_read(24'h000001, 32'h00000401, "STATUS ABORTED after release");
    check(write_count[4] == 0, "write overlapped by a long reset not performed");
    playback_latency = 2;
    expect_read(24'h010201, 32'h5A5A0201, "memory unchanged");
  endtask

  task automatic test_dr6();
    logic [31:0] data;
    logic [7:0]  status;
    int          starts;
    int          count;
    $display("DR-6 handshake resets");

    // three accesses leave the request toggle at 1
    if (access_request == 1'b1)
      expect_read(24'h000014, {24'd0, seed_threshold}, "align toggle");
    expect_write(24'h000014, 32'd11, "access 1");
    expect_write(24'h000014, 32'd12, "access 2");
    expect_write(24'h000014, 32'd13, "access 3");
    check(access_request == 1'b1, "request toggle at 1 after three accesses");
    starts = core_starts;

    // SPI side alone: board reset of the slave, then chip select pulses
    spi_reset = 1'b1;
    #500000;
    spi_reset = 1'b0;
    for (int i = 0; i < 3; i++) begin
      spi_cs_n = 1'b0;
      #100000;
      spi_cs_n = 1'b1;
      #100000;
    end
    wait_core(200);
    check(core_starts == starts, "SPI reset after three accesses makes no access");
    check(seed_threshold == 8'd13, "no phantom write to the core");
    check(access_request == 1'b1, "request toggle kept over the SPI reset");
    expect_read(24'h000014, 32'd13, "access after the SPI reset");

    // a frame cut right after its launch, then the SPI side reset
    starts = core_starts;
    spi_frame(8'h80, 24'h000014, 32'd21, 64, data, status);
    spi_reset = 1'b1;
    #100000;
    spi_reset = 1'b0;
    wait_core(200);
    check(core_starts == starts + 1, "cut frame performed exactly once");
    expect_read(24'h000014, 32'd21, "cut frame wrote its value");

    // board reset of the SPI side in mid-access, after the launch
    starts = core_starts;
    launch_target = launches + 1;
    playback_latency = 20;
    write_count[6] = 0;
    fork
      spi_write(24'h010301, 32'hC0000006, status);
      begin
        wait (launches == launch_target);
        #(4 * spi_half);
        spi_reset = 1'b1;
        #(4 * spi_half);
        spi_reset = 1'b0;
      end
    join
    playback_latency = 2;
    wait_core(200);
    check(status != STATUS_OK, "SPI reset in mid-access loses the status");
    check(core_starts == starts + 1 && write_count[6] == 1, "SPI reset in mid-access performs it once");
    expect_read(24'h000001, 32'h00000001, "STATUS after an SPI reset in mid-access");

    // cut before the launch
    starts = core_starts;
    spi_frame(8'h80, 24'h000014, 32'd22, 63, data, status);
    wait_core(200);
    check(core_starts == starts, "frame cut before launch makes no access");

    // core reset after an access does not repeat it
    write_count[5] = 0;
    count = retrains[1];
    expect_write(24'h010300, 32'hC0000005, "write before core reset");
    expect_write(24'h000018, 32'h2, "retrain before core reset");
    starts = core_starts;
    core_reset_request = 1'b1;
    wait_core(20);
    core_reset_request = 1'b0;
    wait_core(200);
    check(core_starts == starts, "core reset after an access repeats nothing");
    check(write_count[5] == 1, "write performed once over a core reset");
    check(retrains[1] == count + 1, "retrain pulse once over a core reset");

    // sender reset with the request toggle at 1, whole board
    if (access_request == 1'b1)
      expect_read(24'h000015, {20'd0, ht_threshold}, "align toggle");
    expect_write(24'h000015, 32'd40, "access before board reset");
    check(access_request == 1'b1, "request toggle at 1 before board reset");
    starts = core_starts;
    full_board_reset();
    wait_core(200);
    check(core_starts == starts, "board reset with toggle at 1 makes no access");
    check(access_request == 1'b1, "request toggle kept over board reset");
    expect_read(24'h000015, 32'd30, "HT_THRESHOLD default after board reset");
  endtask

  task automatic test_first_cycle();
    logic [31:0] data;
    logic [7:0]  status;
    int          saved_setup;
    int          outcomes [8];
    $display("first cycle after each reset");
    for (int c = 0; c < 8; c++)
      outcomes[c] = 0;

    // chip select: the first rising edge 2 ns after chip select falls
    saved_setup = spi_setup;
    spi_setup = 2000;
    expect_read(24'h000000, 32'h544D4801, "frame right after chip select");
    expect_write(24'h000014, 32'd55, "core write right after chip select");
    spi_setup = saved_setup;

    // SPI side board reset released just before the frame
    spi_reset = 1'b1;
    #100000;
    spi_reset = 1'b0;
    spi_setup = 2000;
    expect_read(24'h000014, 32'd55, "frame right after SPI reset");
    spi_setup = saved_setup;

    // core reset released close to the launch, swept over the clock
    for (int offset = 0; offset < 80; offset++) begin
      write_count[100 + offset] = 0;
      fork
        spi_write(24'h010400 + 24'(offset), 32'hC0000064 + 32'(offset), status);
        begin
          core_reset_request = 1'b1;
          #(62 * 2 * spi_half + spi_setup - 400000 + offset * 2 * core_half);
          core_reset_request = 1'b0;
        end
      join
      wait_core(100);
      outcomes[status[2:0]]++;
      if (status == STATUS_OK)
        check(write_count[100 + offset] == 1, "write OK after core reset performed once");
      else begin
        check(status == STATUS_IN_RESET || status == STATUS_ABORTED, "write near core release refused");
        check(write_count[100 + offset] == 0, "refused write near core release not performed");
      end
    end
    $display("release sweep: IN_RESET %0d, ABORTED %0d, OK %0d", outcomes[2], outcomes[4], outcomes[1]);
    check(outcomes[1] != 0 && outcomes[2] != 0, "sweep reaches both sides of the release");
    expect_write(24'h010400, 32'hC00000C8, "write after the sweep");
    check(write_count[200] == 1, "write after the sweep performed");
  endtask

  // cycles since the register block's core reset ended, and the nearest start to it
  int since_release = 0;
  int nearest_start = 1000000;

  always @(posedge clk_core) begin
    if (rst_core)
      since_release <= 0;
    else
      since_release <= since_release + 1;
    if (registers.start && since_release < nearest_start)
      nearest_start <= since_release;
  end

  // Write a central register with the core reset released close to the launch, swept over the
  // clock as for the memories. Every write is performed once or refused with no effect.
  task automatic sweep_central_write(input logic [23:0] address, input logic [11:0] mask);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] readback;
    logic [7:0]  status;
    int          outcomes [8];
    for (int c = 0; c < 8; c++)
      outcomes[c] = 0;
    nearest_start = 1000000;
    for (int offset = 0; offset < 80; offset++) begin
      spi_read(address, previous, status);
      expect_status(status, STATUS_OK, "read before the release sweep");
      value = 32'(offset * 37 + 1) & 32'(mask);
      if (value == previous)
        value = value ^ 32'd1;
      fork
        spi_write(address, value, status);
        begin
          core_reset_request = 1'b1;
          #(62 * 2 * spi_half + spi_setup - 400000 + offset * 2 * core_half);
          core_reset_request = 1'b0;
        end
      join
      wait_core(100);
      outcomes[status[2:0]]++;
      spi_read(address, readback, data[7:0]);
      expect_status(data[7:0], STATUS_OK, "read after the release sweep");
      if (status == STATUS_OK)
        check_equal(readback, value, $sformatf("write OK at release offset %0d performed", offset));
      else begin
        check(status == STATUS_IN_RESET || status == STATUS_ABORTED,
              $sformatf("write at release offset %0d refused", offset));
        check_equal(readback, previous, $sformatf("refused write at release offset %0d has no effect", offset));
      end
      check(address == 24'h00001A ? central_band == 5'(readback) : central_threshold == 12'(readback),
            "central output follows the register");
    end
    $display("release sweep of %06x: IN_RESET %0d, ABORTED %0d, OK %0d, nearest start %0d cycles after the release",
             address, outcomes[2], outcomes[4], outcomes[1], nearest_start);
    check(outcomes[1] != 0 && outcomes[2] != 0, "sweep reaches both sides of the release");
  endtask

  task automatic test_central_first_cycle();
    $display("central registers in the first cycle after a core reset");
    sweep_central_write(24'h00001A, 12'h01F);
    sweep_central_write(24'h00001B, 12'hFFF);
  endtask

  // Assert the core reset in each cycle of a register write and just after it. The write must
  // show OK and take effect, or show ABORTED and have none, also with a reset that starts in
  // the cycle that finishes the access.
  task automatic test_reset_in_write();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  status;
    int          prior;
    int          outcomes [8];
    $display("core reset in each cycle of a register write");
    for (int c = 0; c < 8; c++)
      outcomes[c] = 0;
    for (int band = 0; band < 2; band++)
      for (int cycle = 0; cycle < 6; cycle++)
        for (int part = 1; part < 8; part += 3) begin
          prior = retrains[2];
          value = band ? 32'(central_band == 5'd4 ? 5 : 4) : 32'h4;
          fork
            spi_write(band ? 24'h00001A : 24'h000018, value, status);
            begin
              @(posedge registers.start);
              wait_core(cycle);
              #(part * core_half / 4);
              core_reset_request = 1'b1;
              wait_core(3);
              core_reset_request = 1'b0;
            end
          join
          wait_core(100);
          outcomes[status[2:0]]++;
          if (status == STATUS_OK)
            check(band ? central_band == 5'(value) : retrains[2] == prior + 1,
                  $sformatf("write OK with a reset %0d.%0d cycles after the start performed", cycle, part));
          else begin
            check(status == STATUS_ABORTED,
                  $sformatf("write with a reset %0d.%0d cycles after the start aborted", cycle, part));
            check(band ? central_band != 5'(value) : retrains[2] == prior,
                  $sformatf("aborted write %0d.%0d cycles after the start not performed", cycle, part));
          end
        end
    $display("reset in a register write: ABORTED %0d, OK %0d", outcomes[4], outcomes[1]);
    check(outcomes[1] != 0 && outcomes[4] != 0, "reset sweep reaches both outcomes");
  endtask

  task automatic test_dr7();
    logic [31:0] data;
    logic [7:0]  status;
    $display("DR-7 PLL loss and relock");

    // bunch clock lost: PLL unlocked and clk_core stopped
    expect_read(24'h000003, 32'(expected_losses), "PLL_LOSSES before the loss");
    pll_locked = 1'b0;
    @(negedge clk_core);
    core_clock_run = 1'b0;
    #500000;
    expect_read(24'h000001, 32'h0000007E | (32'(slave.last_status) << 8), "STATUS while clk_core stopped");
    expect_read(24'h000003, 32'(expected_losses - 1), "PLL_LOSSES while clk_core is stopped");
    expect_read(24'h000000, 32'h544D4801, "ID while clk_core stopped");
    spi_read(24'h000010, data, status);
    expect_status(status, STATUS_IN_RESET, "core access while unlocked");
    check_local_decode("PLL unlocked and clk_core stopped", 1'b0);

    // relock, then a full frame in the first SPI clock
    core_clock_run = 1'b1;
    pll_locked = 1'b1;
    spi_setup = 2000;
    expect_write(24'h000002, 32'h00000015, "frame in the first cycle after relock");
    spi_setup = 25000;
    expect_read(24'h000002, 32'h00000015, "RESET_CONTROL written after relock");
    expect_write(24'h000002, 32'h0, "RESET_CONTROL cleared");
    wait_core(10);
    expect_read(24'h000001, 32'h00000201, "STATUS after relock");
    expect_read(24'h000013, {26'd0, align_delay}, "core access after relock");
    expect_read(24'h000003, 32'(expected_losses), "PLL_LOSSES after relock");
  endtask

  // random traffic under random resets, clock stops and cut frames
  int stress_frames = 1000;
  logic trace = 1'b0;

  // event trace with +trace
  always @(rst_core)
    if (trace)
      $display("%0t ns: rst_core %0d", $time / 1000, rst_core);

  always @(core_clock_run or spi_reset)
    if (trace)
      $display("%0t ns: core clock run %0d, spi reset %0d", $time / 1000, core_clock_run, spi_reset);

  always @(posedge spi_sck)
    if (trace && slave.access_start)
      $display("%0t ns: launch %06x", $time / 1000, slave.launch_address);

  always @(posedge clk_core)
    if (trace && registers.finish)
      $display("%0t ns: core finish", $time / 1000);

  always @(access_acknowledge)
    if (trace)
      $display("%0t ns: acknowledge %0d, refused %0d, epoch %0d", $time / 1000, access_acknowledge,
               access_refused, access_acknowledge_epoch);

  logic [7:0] frame_status [4096];
  int         frame_cut [4096];
  logic       stress_done = 1'b0;
  logic       reset_in_frame = 1'b0;

  always @(posedge spi_reset)
    reset_in_frame = 1'b1;

  task automatic test_stress();
    logic [31:0] data;
    logic [7:0]  status;
    int          length;
    int          wrong;
    $display("random traffic with resets");
    for (int n = 0; n < 4096; n++)
      write_count[n] = 0;
    stress_done = 1'b0;
    fork
      begin
        for (int f = 64; f < 64 + stress_frames; f++) begin
          spi_half = 25000 + $urandom_range(20000, 0);
          playback_latency = $urandom_range(40, 1);
          length = $urandom_range(9, 0) == 0 ? $urandom_range(80, 1) : 80;
          frame_cut[f] = length;
          reset_in_frame = 1'b0;
          spi_frame(8'h80, 24'h011000 + 24'(f), 32'hC0000000 + 32'(f), length, data, status);

          // A board reset that lands in the status field cuts it short, so its code is lost.
          frame_status[f] = length == 80 && !reset_in_frame ? status : 8'h00;
          if (trace)
            $display("%0t ns: frame %0d, %0d bits, status %0d", $time / 1000, f, length, status);
          if ($urandom_range(3, 0) == 0) begin
            spi_read(24'h011000 + 24'(f), data, status);
            if (status == STATUS_OK)
              check(data == 32'hC0000000 + 32'(f) || data == 32'h5A5A1000 + 32'(f),
                    "stress read returns old or new word");
          end
        end
        stress_done = 1'b1;
      end
      begin
        while (!stress_done) begin
          #($urandom_range(40000, 1000) * 100);
          case ($urandom_range(5, 0))
            0, 1: begin
              core_reset_request = 1'b1;
              #($urandom_range(3000, 20) * 10000 / 100);
              core_reset_request = 1'b0;
            end
            2: begin
              @(negedge clk_core);
              core_clock_run = 1'b0;
              #($urandom_range(8000, 100) * 1000);
              core_clock_run = 1'b1;
            end
            3: begin
              spi_reset = 1'b1;
              #($urandom_range(1000, 10) * 100);
              spi_reset = 1'b0;
            end
            default: begin
              pll_locked = 1'b0;
              @(negedge clk_core);
              core_clock_run = 1'b0;
              #($urandom_range(5000, 100) * 1000);
              core_clock_run = 1'b1;
              pll_locked = 1'b1;
            end
          endcase
        end
      end
    join
    spi_half = 25000;
    playback_latency = 2;
    #5000000;

    // every outcome against the writes the memory saw
    wrong = 0;
    for (int f = 64; f < 64 + stress_frames; f++)
      if ((frame_cut[f] < 64 && write_count[f] != 0) ||
          (frame_status[f] == STATUS_OK && write_count[f] != 1) ||
          ((frame_status[f] == STATUS_IN_RESET || frame_status[f] == STATUS_ABORTED ||
            frame_status[f] == STATUS_BUSY) && write_count[f] != 0) ||
          write_count[f] > 1) begin
        wrong++;
        $display("frame %0d cut at %0d, status %0d, writes %0d", f, frame_cut[f], frame_status[f],
                 write_count[f]);
      end
    check(wrong == 0, "every stress outcome matches the memory writes");
    check(phantom_starts == 0, "no phantom or repeated access in the core");
    expect_read(24'h000000, 32'h544D4801, "slave answers after the stress");
  endtask

  task automatic count_outcomes();
    int counts [8];
    for (int c = 0; c < 8; c++)
      counts[c] = 0;
    for (int f = 64; f < 64 + stress_frames; f++)
      if (frame_status[f] < 8)
        counts[frame_status[f]]++;
    $display("stress outcomes: cut %0d, OK %0d, IN_RESET %0d, TIMEOUT %0d, ABORTED %0d, BUSY %0d",
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[7]);
  endtask

  initial begin
    if ($test$plusargs("trace"))
      trace = 1'b1;
    if ($value$plusargs("frames=%d", stress_frames) && stress_frames > 4000)
      stress_frames = 4000;
    if (stress_frames != 1000)
      $display("stress frames %0d", stress_frames);
    // power-up: board reset with chip select low, so every asynchronous reset sees an edge
    spi_cs_n = 1'b0;
    #1000;
    board_reset = 1'b1;
    #1000;
    spi_cs_n = 1'b1;
    #300000;
    board_reset = 1'b0;
    wait_core(20);

    test_local();
    test_defaults();
    test_registers();
    test_pulses();
    test_calibration();
    test_memories();
    test_output_spy();
    test_in_reset();
    test_timeout();
    test_aborted();
    test_dr6();
    test_first_cycle();
    test_central_first_cycle();
    test_reset_in_write();
    test_dr7();
    test_stress();
    count_outcomes();
    check(phantom_starts == 0, "no phantom access over the whole run");
    expect_read(24'h000003, 32'(expected_losses), "PLL_LOSSES after the stress");
    test_bcr_errors();
    test_pll_losses();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_control_access failed");
    $finish;
  end

  initial begin
    #1;
    #(64'd10_000_000_000 + 64'(stress_frames) * 64'd20_000_000);
    $display("FAIL: time-out of the testbench");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_control_access timed out");
  end

endmodule
