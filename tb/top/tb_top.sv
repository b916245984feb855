// Board testbench

`timescale 1ps/1ps

module tb_top;

  // SPI status codes
  localparam logic [7:0] OK          = 8'h01;
  localparam logic [7:0] IN_RESET    = 8'h02;
  localparam logic [7:0] TIMEOUT     = 8'h03;
  localparam logic [7:0] ABORTED     = 8'h04;
  localparam logic [7:0] BAD_ADDRESS = 8'h05;
  localparam logic [7:0] BAD_COMMAND = 8'h06;
  localparam logic [7:0] BUSY        = 8'h07;

  // Register map
  localparam logic [23:0] ID_REGISTER        = 24'h000000;
  localparam logic [23:0] STATUS             = 24'h000001;
  localparam logic [23:0] RESET_CONTROL      = 24'h000002;
  localparam logic [23:0] PLL_LOSSES         = 24'h000003;
  localparam logic [23:0] VERSION            = 24'h000004;
  localparam logic [23:0] LAST_LOCAL         = 24'h00000F;
  localparam logic [23:0] CONTROL            = 24'h000010;
  localparam logic [23:0] RUN_STATUS         = 24'h000011;
  localparam logic [23:0] ORBIT_LENGTH       = 24'h000012;
  localparam logic [23:0] ALIGN_DELAY        = 24'h000013;
  localparam logic [23:0] SEED_THRESHOLD     = 24'h000014;
  localparam logic [23:0] HT_THRESHOLD       = 24'h000015;
  localparam logic [23:0] PLAYBACK_EVENTS    = 24'h000016;
  localparam logic [23:0] SPY_EVENTS         = 24'h000017;
  localparam logic [23:0] BCR_ERRORS         = 24'h000019;
  localparam logic [23:0] CENTRAL_BAND       = 24'h00001A;
  localparam logic [23:0] CENTRAL_THRESHOLD  = 24'h00001B;
  localparam logic [23:0] LINK_STATUS        = 24'h000020;
  localparam logic [23:0] LINK_PARITY_ERRORS = 24'h000024;
  localparam logic [23:0] LINK_CRC_ERRORS    = 24'h000028;
  localparam logic [23:0] LINK_ARRIVAL       = 24'h00002C;
  localparam logic [23:0] RECORD_COUNT       = 24'h000030;
  localparam logic [23:0] TX_PHASE           = 24'h000031;
  localparam logic [23:0] RECORDER_POINTER   = 24'h000040;
  localparam logic [23:0] RECORDER_WRAPS     = 24'h000041;
  localparam logic [23:0] SDRAM_ADDRESS      = 24'h000042;
  localparam logic [23:0] SDRAM_DATA         = 24'h000043;
  localparam logic [23:0] SDRAM_CAPTURE      = 24'h000044;
  localparam logic [23:0] OUTPUT_SPY_POINTER = 24'h000050;
  localparam logic [23:0] CALIBRATION        = 24'h001000;
  localparam logic [23:0] PLAYBACK           = 24'h010000;
  localparam logic [23:0] INPUT_SPY          = 24'h020000;
  localparam logic [23:0] OUTPUT_SPY         = 24'h030000;
  localparam logic [31:0] BOARD_ID           = 32'h544D4801;
  localparam logic [31:0] RELEASE_VERSION    = 32'h00000106;

  // CONTROL bits
  localparam logic [31:0] PLAYBACK_BIT  = 32'h01;
  localparam logic [31:0] RECORDER_BIT  = 32'h02;
  localparam logic [31:0] FREEZE_BIT    = 32'h04;
  localparam logic [31:0] SPY_ARM_BIT   = 32'h08;
  localparam logic [31:0] OUTPUT_BIT    = 32'h10;

  // Timing
  localparam real BC_PS = 25000.0;
  localparam real TX_CYCLE_PS = BC_PS / 3.0;
  // The first record bit leaves 20.8 ns into its BC, which is 2.5 clk_tx cycles or 10 bits
  localparam real FIRST_BIT_CYCLES = 2.5;
  localparam real FIRST_BIT_TOLERANCE = 0.125;
  localparam real ORIGIN_PS = 10000.0;
  localparam int  MAX_EVENTS = 2048;
  localparam int  MAX_WRITES = 64;

  // Record classes
  localparam int DONT_CARE = 0;
  localparam int REQUIRED  = 1;
  localparam int OPTIONAL  = 2;
  localparam int FORBIDDEN = 3;
  localparam int LOOSE     = 4;
  localparam int CUT       = 5;
  localparam int RENUMBERED = 6;
  localparam int ZEROED    = 7;
  localparam int CHAINED   = 8;

  // Results
  int passed = 0;
  int failed = 0;
  int records_matched = 0;
  int records_failed = 0;

  task automatic pass_check();
    passed++;
  endtask

  task automatic fail(input string message);
    failed++;
    $display("%0t ns: FAIL %s", longint'($realtime / 1000.0), message);
  endtask

  task automatic check(input logic condition, input string message);
    if (condition === 1'b1)
      passed++;
    else
      fail(message);
  endtask

  // Text when a condition holds, empty otherwise
  function automatic string text_if(input logic condition, input string text);
    if (condition)
      return text;
    return "";
  endfunction

  function automatic string status_name(input logic [7:0] status);
    case (status)
      OK:          return "OK";
      IN_RESET:    return "IN_RESET";
      TIMEOUT:     return "TIMEOUT";
      ABORTED:     return "ABORTED";
      BAD_ADDRESS: return "BAD_ADDRESS";
      BAD_COMMAND: return "BAD_COMMAND";
      BUSY:        return "BUSY";
      default:     return $sformatf("0x%02x", status);
    endcase
  endfunction

  // Run settings
  string case_dir;
  string case_name = "";
  string scenario = "case";
  string calibration_file = "default";
  int    align_delay = 10;
  int    orbit = 3564;
  int    seed_threshold = 4;
  int    ht_threshold = 30;
  int    central_band = -1;
  int    central_threshold = -1;
  int    warm_up = 12;
  int    tail = 2;
  int    case_events = 0;
  int    stimulus_bcs = 0;
  int    first_send_count = 0;
  int    playback_case = 0;
  int    trigger_event = 4;
  int    capture_link = 2;
  int    loss_bcs = 560;
  int    recover_events = 90;
  int    quick = 0;
  int    xcheck = 0;
  int    playback_sparse = 0;
  int    timeout_us = 0;
  int    latency = 0;
  int    divider_slip_relock = 0;
  int    orbit_bcrs_setting = 1;
  int    allow_unlinked = 0;
  int    bcr_advance = 0;
  int    stop_us = 0;
  int    monitor_expect_shift = 0;
  int    corrupt_ring = -1;
  int    ring_step = 50;
  string default_capture = "";
  int    arrival_expect_shift = 0;
  int    align_delay_adjust = 0;
  int    clear_link = 1;
  int    cut_record_bc = 2;
  int    cut_slices_shift = 0;
  string align_values = "11,9,20,48";
  string align_write_ps = "13000,21000,5000";
  int    back_column = 44;
  int    forward_column = 10;
  string reread_delays = "22,44";
  int    reread_column = 1;
  int    orbit_launch = 3;
  int    orbit_write_ps = 13000;
  int    orbit_change_bcs = -1;
  int    orbit_change_length = 0;
  string restart_holds = "";
  string restart_losses = "";
  string restart_phases = "";

  // Divider knob state, written by divider_knob
  logic  divider_slip = 1'b0;
  int    divider_slips = 0;
  int    divider_starts = 0;
  real   divider_start_ps = 0.0;

  // Pins
  logic        bunch_clk = 1'b0;
  logic        bcr = 1'b0;
  wire  [23:0] link_data [0:3];
  wire  [3:0]  link_frame;
  wire  [5:0]  tx_data;
  wire         tx_clk;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;
  wire         spi_sck, spi_cs_n, spi_mosi, spi_miso;
  logic        board_rst_n = 1'b0;
  wire  [2:0]  status_led;

  mht_top dut (
    .bunch_clk   (bunch_clk),
    .bcr         (bcr),
    .link0_data  (link_data[0]),
    .link0_frame (link_frame[0]),
    .link1_data  (link_data[1]),
    .link1_frame (link_frame[1]),
    .link2_data  (link_data[2]),
    .link2_frame (link_frame[2]),
    .link3_data  (link_data[3]),
    .link3_frame (link_frame[3]),
    .tx_data     (tx_data),
    .tx_clk      (tx_clk),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .board_rst_n (board_rst_n),
    .status_led  (status_led)
  );

  // SDRAM behind board delays
  // The board delay is the same each way and set with +board_delay_ps (2.5 ns by default). Each
  // direction is a transport delay, so the model's invalid data between tOH and tAC reaches the
  // capture registers however short it is. The data bus is split into an FPGA side and a memory
  // side, driven across by whichever side the memory says is driving.
  int  board_delay_ps = 2500;

  initial
    void'($value$plusargs("board_delay_ps=%d", board_delay_ps));

  logic        board_clk = 1'b0;
  logic        board_cke = 1'b0;
  logic        board_cs_n = 1'b1;
  logic        board_ras_n = 1'b1;
  logic        board_cas_n = 1'b1;
  logic        board_we_n = 1'b1;
  logic [1:0]  board_ba = '0;
  logic [12:0] board_a = '0;
  logic [1:0]  board_dqm = '0;
  wire  [15:0] board_dq;
  wire         memory_drives;
  logic        memory_drove = 1'b0;
  // Start the delayed copies at 0, not z, because Verilator then ignores later assignments to them
  logic [15:0] fpga_seen = '0;
  logic [15:0] memory_seen = '0;

  wire  [15:0] fpga_level;
  wire  [15:0] memory_level;

  assign memory_drives = |sdram.dq_enable;
  assign fpga_level = sdram_dq;
  assign memory_level = board_dq;
  assign board_dq = memory_drives ? 16'bz : fpga_seen;
  assign sdram_dq = memory_drove ? memory_seen : 16'bz;

  // Move one value across the board after the board delay
  task automatic board_commands(input logic [22:0] value);
    #(board_delay_ps);
    {board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_a, board_dqm} = value;
  endtask

  task automatic board_direction(input logic value);
    #(board_delay_ps);
    memory_drove = value;
  endtask

  task automatic board_to_memory(input logic [15:0] value);
    #(board_delay_ps);
    fpga_seen = value;
  endtask

  task automatic board_to_fpga(input logic [15:0] value);
    #(board_delay_ps);
    memory_seen = value;
  endtask

  // Launch one delayed copy per change. Verilator turns an intra-assignment delay into an
  // inertial one, so each change gets its own process instead.
  initial
    forever begin
      @(sdram_clk or sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a or
        sdram_dqm);
      fork
        board_commands({sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
                        sdram_dqm});
      join_none
    end

  initial
    forever begin
      @(memory_drives);
      fork
        board_direction(memory_drives);
      join_none
    end

  initial
    forever begin
      @(fpga_level);
      fork
        board_to_memory(fpga_level);
      join_none
    end

  initial
    forever begin
      @(memory_level);
      fork
        board_to_fpga(memory_level);
      join_none
    end

  sdram_model sdram (
    .clk   (board_clk),
    .cke   (board_cke),
    .cs_n  (board_cs_n),
    .ras_n (board_ras_n),
    .cas_n (board_cas_n),
    .we_n  (board_we_n),
    .ba    (board_ba),
    .addr  (board_a),
    .dqm   (board_dqm),
    .dq    (board_dq)
  );

  // LOAD MODE REGISTER at the SDRAM pins
  int  load_modes = 0;
  real load_mode_ps [$];

  always @(posedge sdram_clk)
    if (sdram_cke === 1'b1 && {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === 4'b0000) begin
      load_modes++;
      load_mode_ps.push_back($realtime);
      $display("%0t ns: LOAD MODE REGISTER at the SDRAM pins", longint'($realtime / 1000.0));
    end

`ifdef VERILATOR
  bind CLKDIVF divider_knob knob (.CLKI(CLKI), .RST(RST), .CDIVX(CDIVX));
`endif

  // Bunch clock and BCR
  longint abs_bc = -1;
  longint abs_zero = -1;
  // BC of the BCR that starts the first orbit of orbit_change_length, -1 when the orbit keeps its length
  longint orbit_change_at = -1;
  longint board_release_bc = -1;
  longint extra_bcr_at = -1;
  logic   bunch_enable = 1'b1;
  logic   orbit_bcrs = 1'b1;
  // The TTC holds back its BCRs while bcr_holding is set, and sends none before bcr_resume
  logic   bcr_holding = 1'b0;
  longint bcr_resume = -1;

  function automatic real bc_time(input longint bc);
    return ORIGIN_PS + real'(bc) * BC_PS;
  endfunction

  function automatic longint bc_at(input real time_ps);
    return longint'($floor((time_ps - ORIGIN_PS) / BC_PS));
  endfunction

  // Source count of a BC from source count 0 on, on an orbit that can change its length once
  function automatic longint source_count(input longint bc);
    if (orbit_change_at >= 0 && bc >= orbit_change_at)
      return (bc - orbit_change_at) % orbit_change_length;
    return ((bc - abs_zero) % orbit + orbit) % orbit;
  endfunction

  // BCR is asserted in source BC 0, or in the BC before it with +bcr_advance=1
  function automatic logic bcr_due(input longint bc);
    longint source;
    if (bc == extra_bcr_at)
      return 1'b1;
    source = bc + bcr_advance;
    if (bcr_holding || source < bcr_resume)
      return 1'b0;
    if (abs_zero < 0 || source < abs_zero)
      return 1'b0;
    if (source == abs_zero)
      return 1'b1;
    return orbit_bcrs && source_count(source) == 0;
  endfunction

  // Return the first orbit BCR at or after a BC
  function automatic longint next_bcr(input longint bc);
    longint k;
    if (orbit_change_at >= 0 && bc > orbit_change_at) begin
      k = (bc - orbit_change_at + orbit_change_length - 1) / orbit_change_length;
      return orbit_change_at + k * orbit_change_length;
    end
    k = (bc - abs_zero + orbit - 1) / orbit;
    return abs_zero + k * orbit;
  endfunction

  initial begin : bunch_clock
    #(ORIGIN_PS);
    forever begin
      abs_bc++;
      if (bunch_enable)
        bunch_clk = 1'b1;
      #1000;
      bcr = bcr_due(abs_bc);
      #11500;
      bunch_clk = 1'b0;
      #12500;
    end
  end

  task automatic wait_bc(input longint bc);
    if (bc_time(bc) > $realtime)
      #(bc_time(bc) - $realtime);
  endtask

  // Backplane links
  logic links_start = 1'b0;
  real  links_start_ps = 0.0;

  // Cable delay from 0 to 1.5 BC, drift of up to 200 ps over the stimulus
  real drift_rate [0:3];

  link_source #(.LINK(0), .CABLE_PS(2100.0)) link0 (
    .start(links_start), .start_ps(links_start_ps), .drift_ps_per_us(drift_rate[0]), .data(link_data[0]),
    .frame(link_frame[0]));
  link_source #(.LINK(1), .CABLE_PS(13700.0)) link1 (
    .start(links_start), .start_ps(links_start_ps), .drift_ps_per_us(drift_rate[1]), .data(link_data[1]),
    .frame(link_frame[1]));
  link_source #(.LINK(2), .CABLE_PS(26300.0)) link2 (
    .start(links_start), .start_ps(links_start_ps), .drift_ps_per_us(drift_rate[2]), .data(link_data[2]),
    .frame(link_frame[2]));
  link_source #(.LINK(3), .CABLE_PS(37400.0)) link3 (
    .start(links_start), .start_ps(links_start_ps), .drift_ps_per_us(drift_rate[3]), .data(link_data[3]),
    .frame(link_frame[3]));

  // SPI host
  spi_host spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  task automatic spi_read(input logic [23:0] address, output logic [31:0] data, output logic [7:0] status);
    spi.transfer(8'h00, address, 32'h0, data, status);
  endtask

  task automatic spi_write(input logic [23:0] address, input logic [31:0] data, output logic [7:0] status);
    logic [31:0] unused;
    spi.transfer(8'h80, address, data, unused, status);
  endtask

  task automatic read_expect(input logic [23:0] address, input logic [7:0] expected, output logic [31:0] data,
                             input string what);
    logic [7:0] status;
    spi_read(address, data, status);
    check(status === expected, $sformatf("%s: read 0x%06x returned %s, expected %s", what, address,
                                         status_name(status), status_name(expected)));
  endtask

  task automatic write_expect(input logic [23:0] address, input logic [31:0] data, input logic [7:0] expected,
                              input string what);
    logic [7:0] status;
    spi_write(address, data, status);
    check(status === expected, $sformatf("%s: write 0x%06x returned %s, expected %s", what, address,
                                         status_name(status), status_name(expected)));
  endtask

  task automatic write_ok(input logic [23:0] address, input logic [31:0] data, input string what);
    write_expect(address, data, OK, what);
  endtask

  task automatic read_ok(input logic [23:0] address, output logic [31:0] data, input string what);
    read_expect(address, OK, data, what);
  endtask

  // Start a write so that its launch falls in a given BC
  task automatic write_launch_at(input longint bc, input logic [23:0] address, input logic [31:0] data,
                                 input logic [7:0] expected, input string what, input real into_bc_ps = 5000.0);
    real start;
    start = bc_time(bc) + into_bc_ps - spi.launch_offset_ps();
    check(start >= $realtime, $sformatf("%s launches %0d BC after the planned BC %0d", what,
                                        bc_at($realtime + spi.launch_offset_ps()) - bc, bc));
    if (start > $realtime)
      #(start - $realtime);
    write_expect(address, data, expected, what);
  endtask

  // Output link
  logic         monitor_mute = 1'b0;
  int           monitor_records;
  logic [431:0] monitor_record;
  real          monitor_record_ps;
  logic         monitor_framed;
  real          monitor_idle_ps;
  int           monitor_errors;
  int           monitor_dropped;

  // Delay the output pins on their way to the monitor with +tx_shift_cycles and +tx_shift_bits
  // Each change gets its own process, because Verilator turns an intra-assignment delay into an
  // inertial one. The delay moves clock and data alike, so only the latency check can see it.
  int         tx_shift_cycles = 0;
  int         tx_shift_bits = 0;
  real        tx_shift_ps = 0.0;
  logic [5:0] monitor_data;
  logic       monitor_clk;

  initial begin
    void'($value$plusargs("tx_shift_cycles=%d", tx_shift_cycles));
    void'($value$plusargs("tx_shift_bits=%d", tx_shift_bits));
    if (tx_shift_cycles < 0 || tx_shift_bits < 0)
      $fatal(1, "+tx_shift_cycles=%0d +tx_shift_bits=%0d: the pins can only be delayed", tx_shift_cycles,
             tx_shift_bits);
    tx_shift_ps = real'(tx_shift_cycles) * TX_CYCLE_PS + real'(tx_shift_bits) * TX_CYCLE_PS / 4.0;
    if (tx_shift_ps > 0.0)
      $display("tb_top: output pins delayed by %0.2f ns into the monitor", tx_shift_ps / 1000.0);
  end

  task automatic shift_pins(input logic [6:0] value);
    #(tx_shift_ps);
    {monitor_clk, monitor_data} = value;
  endtask

  initial
    forever begin
      @(tx_data or tx_clk);
      if (tx_shift_ps == 0.0)
        {monitor_clk, monitor_data} = {tx_clk, tx_data};
      else
        fork
          shift_pins({tx_clk, tx_data});
        join_none
    end

  output_monitor monitor (
    .tx_clk          (monitor_clk),
    .tx_data         (monitor_data),
    .mute            (monitor_mute),
    .records         (monitor_records),
    .record          (monitor_record),
    .record_start_ps (monitor_record_ps),
    .framed          (monitor_framed),
    .idle_start_ps   (monitor_idle_ps),
    .protocol_errors (monitor_errors),
    .dropped         (monitor_dropped)
  );

  // Word boundary within the BC, in ps
  function automatic real word_position(input real time_ps);
    real offset;
    offset = time_ps - ORIGIN_PS;
    return offset - BC_PS * $floor(offset / BC_PS);
  endfunction

  // Expected records
  int           event_count = 0;
  int           exp_bunch [0:MAX_EVENTS-1];
  int           exp_index [0:MAX_EVENTS-1];
  logic [431:0] exp_record [0:MAX_EVENTS-1];
  longint       exp_start [0:MAX_EVENTS-1];
  int           exp_latency [0:MAX_EVENTS-1];
  int           exp_class [0:MAX_EVENTS-1];
  logic         exp_must [0:MAX_EVENTS-1];
  logic [3:0]   exp_free_flags [0:MAX_EVENTS-1];
  logic [3:0]   exp_set_flags [0:MAX_EVENTS-1];
  logic         exp_seen [0:MAX_EVENTS-1];
  logic         exp_missed [0:MAX_EVENTS-1];
  int           exp_wire [0:MAX_EVENTS-1];
  logic         exp_by_time [0:MAX_EVENTS-1];
  logic         exp_matched [0:MAX_EVENTS-1];
  int           exp_cut_slices [0:MAX_EVENTS-1];
  int           exp_new_bunch [0:MAX_EVENTS-1];

  // Records as received, in order, with the time of their first bit
  logic [431:0] wire_records [$];
  real          wire_times [$];
  real          wire_starts [$];
  logic         scoreboard_open = 1'b0;
  // Keep the records without matching them, for a scenario that checks them itself
  logic         scoreboard_free = 1'b0;
  longint       tolerate_from = -1;
  longint       tolerate_to = -1;
  int           ignored_records = 0;
  int           tolerated_records = 0;
  longint       first_latency = -1;
  longint       latency_low = 0;
  longint       latency_high = 0;
  int           latency_checks = 0;
  real          first_latency_offset = -1.0;
  longint       cycle_low = 0;
  longint       cycle_high = 0;
  real          phase_low = 0.0;
  real          phase_high = 0.0;

  function automatic logic [15:0] record_crc(input logic [431:0] bits);
    logic [15:0] r;
    logic f;
    r = 16'hFFFF;
    for (int i = 0; i < 416; i++) begin
      f = r[15] ^ bits[i];
      r = {r[14:0], 1'b0};
      if (f)
        r = r ^ 16'h1021;
    end
    return r;
  endfunction

  function automatic string describe(input logic [431:0] r);
    string text;
    text = {$sformatf("bunch %0d event %0d links %04b HT %0d MHT %0d phi %0d", r[11:0], r[18:12], r[22:19],
                      r[30:23], r[38:31], r[46:39]),
            $sformatf(" central HT %0d MHT %0d phi %0d jets %0d playback %0d crc %04x", r[54:47], r[62:55],
                      r[70:63], r[77:71], r[378], r[431:416])};
    for (int n = 0; n < 12; n++)
      if (r[78 + 25 * n +: 25] != 0)
        text = {text, $sformatf("\n      jet %0d: E %0d row %0d col %0d flag %0d", n, r[78 + 25 * n +: 12],
                                r[90 + 25 * n +: 6], r[96 + 25 * n +: 6], r[102 + 25 * n])};
    return text;
  endfunction

  task automatic report_difference(input logic [431:0] got, input logic [431:0] expected);
    int shown;
    string text;
    logic [431:0] difference;
    difference = got ^ expected;
    $display("      got      %s", describe(got));
    $display("      expected %s", describe(expected));
    shown = 0;
    for (int i = 0; i < 432 && shown < 12; i++)
      if (difference[i]) begin
        $display("      bit %0d: got %0d expected %0d", i, got[i], expected[i]);
        shown++;
      end

    // List every differing bit on one line
    text = "";
    for (int i = 0; i < 432; i++)
      if (difference[i])
        text = {text, $sformatf(" %0d", i)};
    $display("      differing bits:%s", text);
  endtask

  function automatic string class_name(input int value);
    case (value)
      DONT_CARE: return "warm-up";
      REQUIRED:  return "required";
      OPTIONAL:  return "optional";
      FORBIDDEN: return "suppressed";
      ZEROED:    return "zeroed";
      CHAINED:   return "chained";
      default:   return "loose";
    endcase
  endfunction

  // Mark the required records before a given entry as missing
  task automatic check_order(input int index);
    for (int j = 0; j < index; j++)
      if (exp_must[j] && !exp_seen[j] && !exp_missed[j]) begin
        exp_missed[j] = 1'b1;
        records_failed++;
        fail($sformatf("event %0d (bunch %0d) has no record, a later event's record arrived first",
                       exp_index[j], exp_bunch[j]));
      end
  endtask

  // Match each received record against the expected list
  always @(monitor_records) begin : score
    logic [431:0] got;
    longint bc, measured;
    real offset;
    logic latency_good;
    int bunch, best, nearest;
    longint best_distance, distance, nearest_distance;
    if (monitor_records == 0)
      disable score;
    got = monitor_record;
    bc = bc_at(monitor_record_ps);
    offset = monitor_record_ps - bc_time(bc);
    bunch = got[11:0];
    nearest = -1;
    nearest_distance = 0;
    wire_records.push_back(got);
    wire_times.push_back($realtime);
    wire_starts.push_back(monitor_record_ps);
    if (scoreboard_free) begin
      $display("%0t ns: record bunch %0d event %0d at BC %0d (+%0.2f ns) kept for the scenario's checks",
               longint'($realtime / 1000.0), bunch, got[18:12], bc, offset / 1000.0);
      disable score;
    end

    // Take an entry that is matched by its time alone, since a cut or renumbered record
    // does not carry the bunch number of its event
    best = -1;
    best_distance = 0;
    for (int i = 0; i < event_count; i++) begin
      if (!exp_by_time[i] || exp_seen[i] || exp_start[i] < 0)
        continue;
      distance = bc - (exp_start[i] + exp_latency[i]);
      if (distance < 0)
        distance = -distance;
      if (distance <= 2) begin
        best = i;
        best_distance = distance;
      end
    end

    // Find the entry of that bunch nearest to its expected time
    for (int i = 0; i < event_count; i++) begin
      if (exp_by_time[i] || exp_bunch[i] != bunch || exp_seen[i] || exp_start[i] < 0 || exp_start[i] > bc)
        continue;
      distance = bc - (exp_start[i] + exp_latency[i]);
      if (distance < 0)
        distance = -distance;
      if (nearest < 0 || distance < nearest_distance) begin
        nearest = i;
        nearest_distance = distance;
      end
    end
    if (best < 0) begin
      best = nearest;
      best_distance = nearest_distance;
    end

    if (!scoreboard_open) begin
      ignored_records++;
      $display("%0t ns: record bunch %0d at BC %0d ignored outside the stimulus", longint'($realtime / 1000.0),
               bunch, bc);
    end else if (best < 0 || best_distance > 64) begin
      if (allow_unlinked && got[22:19] == 4'hF) begin
        tolerated_records++;
        $display("%0t ns: record bunch %0d at BC %0d with every link flagged ignored (+allow_unlinked)",
                 longint'($realtime / 1000.0), bunch, bc);
      end else if (bc >= tolerate_from && bc <= tolerate_to) begin
        tolerated_records++;
        $display("%0t ns: record bunch %0d at BC %0d ignored inside the disturbance window",
                 longint'($realtime / 1000.0), bunch, bc);
      end else begin
        records_failed++;
        fail($sformatf("unexpected record at BC %0d: %s", bc, describe(got)));
      end
    end else begin
      measured = bc - exp_start[best];
      exp_seen[best] = 1'b1;
      exp_wire[best] = wire_records.size() - 1;
      check_order(best);
      case (exp_class[best])
        DONT_CARE: begin
          $display("%0t ns: %s record bunch %0d, latency %0d BC (+%0.2f ns)", longint'($realtime / 1000.0),
                   exp_index[best] < 0 ? "warm-up" : "unchecked", bunch, measured, offset / 1000.0);
          if (exp_index[best] < 0)
            check_latency(best, measured, offset, latency_good);
        end
        FORBIDDEN: begin
          records_failed++;
          fail($sformatf("event %0d (bunch %0d) sent a record that must be suppressed, at BC %0d", exp_index[best],
                         exp_bunch[best], bc));
          $display("      got      %s%s", describe(got), text_if(got === exp_record[best], "\n      equal to the model"));
        end
        LOOSE: begin
          check_loose(best, got, measured, offset);
        end
        CUT: begin
          check_cut(best, got, measured, offset);
        end
        RENUMBERED: begin
          check_renumbered(best, got, measured, offset);
        end
        ZEROED: begin
          check_zeroed(best, got, measured, offset);
        end
        CHAINED: begin
          if (exp_seen[best - 1])
            check_exact(best, got, measured, offset);
          else
            check_zeroed(best, got, measured, offset);
        end
        default: begin
          check_exact(best, got, measured, offset);
        end
      endcase
    end
  end

  function automatic string entry_name(input int index);
    if (exp_index[index] < 0 && index < warm_up)
      return $sformatf("warm-up record of bunch %0d", exp_bunch[index]);
    if (exp_index[index] < 0)
      return $sformatf("tail record of bunch %0d", exp_bunch[index]);
    return $sformatf("event %0d (bunch %0d)", exp_index[index], exp_bunch[index]);
  endfunction

  // Place the first record bit on the clk_tx grid, counted from the start of the BC in which
  // the source sent column 0. It must fall 2.5 cycles into the BC that starts the latency after
  // it, within half a bit.
  task automatic check_latency(input int index, input longint measured, input real offset, output logic good);
    real position, phase, expected_phase;
    longint cycle, expected_cycle;
    position = (real'(measured) * BC_PS + offset) / TX_CYCLE_PS;
    cycle = longint'($floor(position));
    phase = position - real'(cycle);
    expected_cycle = 3 * longint'(exp_latency[index]) + longint'($floor(FIRST_BIT_CYCLES));
    expected_phase = FIRST_BIT_CYCLES - $floor(FIRST_BIT_CYCLES);
    good = measured == exp_latency[index] && cycle == expected_cycle && phase >= expected_phase - FIRST_BIT_TOLERANCE
           && phase <= expected_phase + FIRST_BIT_TOLERANCE;
    if (first_latency < 0) begin
      first_latency = measured;
      first_latency_offset = offset;
    end
    if (latency_checks == 0 || measured < latency_low)
      latency_low = measured;
    if (latency_checks == 0 || measured > latency_high)
      latency_high = measured;
    if (latency_checks == 0 || cycle < cycle_low)
      cycle_low = cycle;
    if (latency_checks == 0 || cycle > cycle_high)
      cycle_high = cycle;
    if (latency_checks == 0 || phase < phase_low)
      phase_low = phase;
    if (latency_checks == 0 || phase > phase_high)
      phase_high = phase;
    latency_checks++;
    if (!good)
      fail($sformatf("%s: first bit %0d clk_tx cycles + %0.2f ns after the start of the BC of column 0 (%0d BC + %0.2f ns), expected %0d cycles + %0.2f ns (%0d BC + %0.2f ns)",
                     entry_name(index), cycle, phase * TX_CYCLE_PS / 1000.0, measured, offset / 1000.0, expected_cycle,
                     expected_phase * TX_CYCLE_PS / 1000.0, exp_latency[index], FIRST_BIT_CYCLES * TX_CYCLE_PS / 1000.0));
    else
      pass_check();
  endtask

  // Record with its slices from a given one on replaced by those of idle words. A slice is
  // what one clk_tx cycle sends, 4 bits of each pair, and the record has 18 of them.
  localparam logic [11:0] IDLE_BITS = 12'h03F;

  function automatic logic [23:0] slice_of(input logic [431:0] bits, input int slice);
    logic [23:0] value;
    for (int p = 0; p < 6; p++)
      value[4 * p +: 4] = bits[72 * (slice / 3) + 12 * p + 4 * (slice % 3) +: 4];
    return value;
  endfunction

  function automatic logic [23:0] idle_slice(input int slice);
    logic [23:0] value;
    for (int p = 0; p < 6; p++)
      value[4 * p +: 4] = IDLE_BITS[4 * (slice % 3) +: 4];
    return value;
  endfunction

  function automatic logic [431:0] cut_record(input logic [431:0] bits, input int slices);
    logic [431:0] value;
    logic [23:0] slice;
    value = bits;
    for (int s = slices; s < 18; s++) begin
      slice = idle_slice(s);
      for (int p = 0; p < 6; p++)
        value[72 * (s / 3) + 12 * p + 4 * (s % 3) +: 4] = slice[4 * p +: 4];
    end
    return value;
  endfunction

  // Check a record cut by an off-schedule BCR: its first slices as modelled, idle words after
  task automatic check_cut(input int index, input logic [431:0] got, input longint measured, input real offset);
    logic latency_good, rest_idle;
    int slices, leading;
    string after;
    check_latency(index, measured, offset, latency_good);
    slices = exp_cut_slices[index];

    // Refuse a cut that the pins cannot show, where the record looks idle on either side of it
    check(slice_of(exp_record[index], slices - 1) !== idle_slice(slices - 1) &&
          slice_of(exp_record[index], slices) !== idle_slice(slices),
          $sformatf("%s: record slices %0d and %0d must differ from idle to show the cut, choose another +cut_record_bc",
                    entry_name(index), slices - 1, slices));

    // Count the leading slices of the record and see whether idle follows
    leading = 0;
    while (leading < 18 && slice_of(got, leading) === slice_of(exp_record[index], leading))
      leading++;
    rest_idle = 1'b1;
    for (int s = leading; s < 18; s++)
      if (slice_of(got, s) !== idle_slice(s))
        rest_idle = 1'b0;
    if (got === cut_record(exp_record[index], slices)) begin
      records_matched++;
      pass_check();
      $display("%0t ns: %s cut after %0d of 18 slices (record BC %0d, %0d bits per pair), idle after it, latency %0d BC (+%0.2f ns)",
               longint'($realtime / 1000.0), entry_name(index), leading, slices / 3, 12 * (slices / 3) + 4 * (slices % 3),
               measured, offset / 1000.0);
    end else begin
      records_failed++;
      after = "other words";
      if (rest_idle)
        after = "idle words";
      fail($sformatf("%s: %0d leading slices of the record reached the pins with %s after them, expected %0d and idle after them",
                     entry_name(index), leading, after, slices));
      report_difference(got, cut_record(exp_record[index], slices));
    end
  endtask

  // Check a record sent whole after an off-schedule BCR, with the bunch number of the new count
  task automatic check_renumbered(input int index, input logic [431:0] got, input longint measured, input real offset);
    logic latency_good;
    string problem;
    check_latency(index, measured, offset, latency_good);
    problem = "";
    if (record_crc(got) !== got[431:416])
      problem = {problem, " bad CRC-16"};
    if (got[11:0] !== 12'(exp_new_bunch[index]))
      problem = {problem, $sformatf(" bunch %0d, expected %0d", got[11:0], exp_new_bunch[index])};
    if (problem == "") begin
      records_matched++;
      pass_check();
      $display("%0t ns: %s sent whole with bunch %0d of the new count and a good CRC-16, latency %0d BC (+%0.2f ns)",
               longint'($realtime / 1000.0), entry_name(index), got[11:0], measured, offset / 1000.0);
    end else begin
      records_failed++;
      fail($sformatf("%s after the off-schedule BCR:%s", entry_name(index), problem));
      $display("      got      %s", describe(got));
    end
  endtask

  task automatic check_exact(input int index, input logic [431:0] got, input longint measured, input real offset);
    logic good;
    check_latency(index, measured, offset, good);
    if (got === exp_record[index]) begin
      records_matched++;
      exp_matched[index] = 1'b1;
      pass_check();
      $display("%0t ns: event %0d bunch %0d matched, latency %0d BC (+%0.2f ns), %s",
               longint'($realtime / 1000.0), exp_index[index], exp_bunch[index], measured, offset / 1000.0,
               class_name(exp_class[index]));
    end else begin
      records_failed++;
      fail($sformatf("event %0d bunch %0d mismatched, latency %0d BC", exp_index[index], exp_bunch[index],
                     measured));
      report_difference(got, exp_record[index]);
    end
  endtask

  // Record of an event read with every link zeroed: no tower, so no jet and no sum, and every link flagged
  function automatic logic [431:0] zeroed_record(input logic [431:0] bits);
    logic [431:0] value;
    value = bits;
    value[22:19] = 4'hF;
    value[377:23] = '0;
    value[431:416] = record_crc(value);
    return value;
  endfunction

  task automatic check_zeroed(input int index, input logic [431:0] got, input longint measured, input real offset);
    logic good;
    check_latency(index, measured, offset, good);
    if (got === zeroed_record(exp_record[index])) begin
      records_matched++;
      exp_matched[index] = 1'b1;
      pass_check();
      $display("%0t ns: event %0d bunch %0d matched with every link zeroed, latency %0d BC (+%0.2f ns)",
               longint'($realtime / 1000.0), exp_index[index], exp_bunch[index], measured, offset / 1000.0);
    end else begin
      records_failed++;
      fail($sformatf("event %0d bunch %0d differs from its record with every link zeroed, latency %0d BC",
                     exp_index[index], exp_bunch[index], measured));
      report_difference(got, zeroed_record(exp_record[index]));
    end
  endtask

  // Check what can be known of a record while a link recovers
  task automatic check_loose(input int index, input logic [431:0] got, input longint measured, input real offset);
    logic latency_good;
    logic [3:0] compared;
    string problem;
    check_latency(index, measured, offset, latency_good);
    problem = "";
    compared = ~exp_free_flags[index];
    if (record_crc(got) !== got[431:416])
      problem = {problem, " bad CRC-16"};
    if ((got[22:19] & compared) !== (exp_record[index][22:19] & compared))
      problem = {problem, $sformatf(" link flags %04b, expected %04b on links %04b", got[22:19],
                                    exp_record[index][22:19], compared)};
    if ((got[22:19] & exp_set_flags[index]) !== exp_set_flags[index])
      problem = {problem, $sformatf(" link flags %04b, expected %04b set", got[22:19], exp_set_flags[index])};
    if (problem == "") begin
      records_matched++;
      pass_check();
      $display("%0t ns: event %0d bunch %0d consistent during recovery (links %04b%s), latency %0d BC (+%0.2f ns)",
               longint'($realtime / 1000.0), exp_index[index], exp_bunch[index], got[22:19],
               text_if(got === exp_record[index], ", equal to the model"), measured, offset / 1000.0);
    end else begin
      records_failed++;
      fail($sformatf("event %0d bunch %0d during recovery:%s", exp_index[index], exp_bunch[index], problem));
      report_difference(got, exp_record[index]);
    end
  endtask

  // Fail every required record that is overdue
  initial begin : watchdog
    forever begin
      #(16.0 * BC_PS);
      if (!scoreboard_open)
        continue;
      for (int i = 0; i < event_count; i++) begin
        if (exp_seen[i] || exp_missed[i] || exp_start[i] < 0)
          continue;
        if (!exp_must[i])
          continue;
        if (abs_bc > exp_start[i] + exp_latency[i] + 6 + 4) begin
          exp_missed[i] = 1'b1;
          records_failed++;
          fail($sformatf("no record for event %0d (bunch %0d) by BC %0d", exp_index[i], exp_bunch[i],
                         exp_start[i] + exp_latency[i] + 6 + 4));
        end
      end
    end
  end

  // Records seen on the wire by a given time
  function automatic int records_before(input real time_ps);
    int count;
    count = 0;
    foreach (wire_times[i])
      if (wire_times[i] <= time_ps)
        count++;
    return count;
  endfunction

  // Four-state checks of the control outputs
  logic xcheck_on = 1'b0;
  int   unknown_outputs = 0;
  int   miso_unknown = 0;

  // check spi_miso where the host samples it, clear of chip select edges
  always @(posedge spi_sck)
    if (xcheck && xcheck_on && spi_cs_n === 1'b0 && (^spi_miso) === 1'bx) begin
      unknown_outputs++;
      if (unknown_outputs <= 8)
        $display("%0t ns: FAIL unknown spi_miso %b", longint'($realtime / 1000.0), spi_miso);
    end

  task automatic check_known();
    if (!xcheck || !xcheck_on)
      return;
    // Reduce with XOR, which gives X for any X or Z bit
    if ((^{tx_data, tx_clk, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
           status_led}) === 1'bx) begin
      unknown_outputs++;
      if (unknown_outputs <= 8)
        $display("%0t ns: FAIL unknown output: tx_data %b tx_clk %b sdram %b%b%b%b%b%b status_led %b miso %b",
                 longint'($realtime / 1000.0), tx_data, tx_clk, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n,
                 sdram_cas_n, sdram_we_n, status_led, spi_miso);
    end
  endtask

  always @(tx_data or tx_clk or sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or
           status_led or spi_miso or spi_cs_n)
    check_known();

  always @(posedge bunch_clk)
    check_known();

  always @(posedge spi_sck)
    if (xcheck && xcheck_on && spi_cs_n === 1'b0 && (^spi_miso) === 1'bx)
      miso_unknown++;

`ifdef VERILATOR
  import "DPI-C" function void tb_exit_code(input int code);
`endif

  // Summary and exit
  task automatic finish_run();
    check(monitor_errors == 0, $sformatf("%0d output words were neither idle nor start", monitor_errors));
    check(sdram.violation_total == 0, $sformatf("SDRAM model counted %0d protocol violations",
                                                sdram.violation_total));
    if (xcheck) begin
      check(unknown_outputs == 0, $sformatf("%0d times a control output was X or Z", unknown_outputs));
      check(miso_unknown == 0, $sformatf("spi_miso was X or Z at %0d host samples", miso_unknown));
    end
    $display("records: %0d matched, %0d failed, %0d received, %0d ignored after the end, %0d inside disturbances",
             records_matched, records_failed, wire_records.size(), ignored_records, tolerated_records);
    if (first_latency >= 0)
      $display("latency: %0d BC from the send of column 0 to record BC 0 (expected %0d), first bit %0.2f ns into the BC",
               first_latency, latency, first_latency_offset / 1000.0);
    if (latency_checks > 0) begin
      $display("latency: %0d to %0d BC over %0d checked records", latency_low, latency_high, latency_checks);
      $display("latency: first bit %0d to %0d clk_tx cycles + %0.2f to %0.2f ns after the start of the BC of column 0, expected %0d cycles + %0.2f ns",
               cycle_low, cycle_high, phase_low * TX_CYCLE_PS / 1000.0, phase_high * TX_CYCLE_PS / 1000.0,
               3 * latency + longint'($floor(FIRST_BIT_CYCLES)),
               (FIRST_BIT_CYCLES - $floor(FIRST_BIT_CYCLES)) * TX_CYCLE_PS / 1000.0);
    end
    $display("%0d passed, %0d failed", passed, failed);
`ifdef VERILATOR
    tb_exit_code(failed > 0 ? 1 : 0);
`else
    if (failed > 0)
      $fatal(1, "testbench failed");
`endif
    $finish(0);
  endtask

  // Flush the log now and then, so that a long run shows its progress
  initial begin : flush_log
    forever begin
      #(10.0e6);
      $fflush();
    end
  end

  // End a short run early, saying so
  initial begin : short_run
    if ($value$plusargs("stop_us=%d", stop_us)) begin
      #(real'(stop_us) * 1.0e6);
      $display("%0t ns: short run stopped at %0d us as asked, records due later were not checked",
               longint'($realtime / 1000.0), stop_us);
      finish_run();
    end
  end

  initial begin : time_limit
    wait (timeout_us > 0);
    #(real'(timeout_us) * 1.0e6);
    fail($sformatf("time-out after %0d us in scenario %s", timeout_us, scenario));
    finish_run();
  end

  // Register writes during the case, from the settings
  int          write_count = 0;
  int          write_event [0:MAX_WRITES-1];
  logic [23:0] write_address [0:MAX_WRITES-1];
  int          write_value [0:MAX_WRITES-1];
  logic        write_made [0:MAX_WRITES-1];

  function automatic string register_name(input logic [23:0] address);
    case (address)
      HT_THRESHOLD:      return "HT_THRESHOLD";
      CENTRAL_BAND:      return "CENTRAL_BAND";
      CENTRAL_THRESHOLD: return "CENTRAL_THRESHOLD";
      default:           return "";
    endcase
  endfunction

  // Count the words of a line. Verilator's $sscanf gives -1 when the line ends
  // before the format, so it cannot tell a short line from a full one. The
  // separators are given as codes, because Icarus reads "\r" as "r".
  function automatic int word_count(input string line);
    int count;
    logic in_word;
    count = 0;
    in_word = 1'b0;
    for (int i = 0; i < line.len(); i++)
      if (line[i] == 8'd32 || line[i] == 8'd9 || line[i] == 8'd10 || line[i] == 8'd13)
        in_word = 1'b0;
      else if (!in_word) begin
        in_word = 1'b1;
        count++;
      end
    return count;
  endfunction

  // Check that a word holds only decimal or only hex digits
  function automatic logic digits_only(input string word, input logic hex);
    if (word.len() == 0)
      return 1'b0;
    for (int i = 0; i < word.len(); i++)
      if (!(word[i] >= "0" && word[i] <= "9") && !(hex && ((word[i] >= "a" && word[i] <= "f")
                                                          || (word[i] >= "A" && word[i] <= "F"))))
        return 1'b0;
    return 1'b1;
  endfunction

  // Count the numbers of a comma-separated list
  function automatic int list_count(input string text);
    int count;
    if (text.len() == 0)
      return 0;
    count = 1;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == ",")
        count++;
    return count;
  endfunction

  // Return one number of a comma-separated list, stopping the run on anything else
  function automatic int list_item(input string text, input int index, input string what);
    int item, first;
    string word;
    item = 0;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (item == index) begin
          word = "";
          if (i > first)
            word = text.substr(first, i - 1);
          if (!digits_only(word, 1'b0))
            $fatal(1, "+%s=%s: item %0d is not a decimal number", what, text, index + 1);
          return word.atoi();
        end
        item++;
        first = i + 1;
      end
    $fatal(1, "+%s=%s has no item %0d", what, text, index + 1);
    return 0;
  endfunction

  // Read one write line: the case event, six hex digits of address and a decimal value
  task automatic parse_write(input string line, input int number);
    string key, event_text, address_text, value_text;
    int event_index, address_value, value;
    logic [23:0] address;
    if (word_count(line) != 4 || $sscanf(line, "%s %s %s %s", key, event_text, address_text, value_text) != 4)
      $fatal(1, "settings.txt line %0d is not 'write K ADDRESS VALUE': %s", number, line);
    if (address_text.len() == 8 && (address_text.substr(0, 1) == "0x" || address_text.substr(0, 1) == "0X"))
      address_text = address_text.substr(2, 7);
    if (!digits_only(event_text, 1'b0) || !digits_only(address_text, 1'b1) || address_text.len() != 6
        || !digits_only(value_text, 1'b0))
      $fatal(1, "settings.txt line %0d is not 'write K ADDRESS VALUE' with six hex digits of address: %s", number,
             line);
    event_index = event_text.atoi();
    address_value = address_text.atohex();
    address = address_value[23:0];
    value = value_text.atoi();
    if (register_name(address) == "")
      $fatal(1, "settings.txt line %0d: 0x%06x is not HT_THRESHOLD, CENTRAL_BAND or CENTRAL_THRESHOLD", number,
             address);
    if (write_count >= MAX_WRITES)
      $fatal(1, "settings.txt holds more than %0d writes", MAX_WRITES);
    if (write_count > 0 && event_index < write_event[write_count - 1])
      $fatal(1, "settings.txt line %0d: write for event %0d follows one for event %0d", number, event_index,
             write_event[write_count - 1]);
    write_event[write_count] = event_index;
    write_address[write_count] = address;
    write_value[write_count] = value;
    write_count++;
  endtask

  // Case files
  task automatic load_settings();
    int file, status, number;
    string line, key, value;
    file = $fopen({case_dir, "/settings.txt"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/settings.txt", case_dir);
    number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      number++;
      if (word_count(line) == 0)
        continue;
      status = $sscanf(line, "%s", key);
      if (key == "write") begin
        parse_write(line, number);
        continue;
      end
      if (word_count(line) != 2 || $sscanf(line, "%s %s", key, value) != 2)
        $fatal(1, "settings.txt line %0d is not a key and a value: %s", number, line);
      // Compare with if, because Icarus cannot case on strings
      if (key == "name")
        case_name = value;
      else if (key == "events")
        case_events = value.atoi();
      else if (key == "warm_up")
        warm_up = value.atoi();
      else if (key == "tail")
        tail = value.atoi();
      else if (key == "bcs")
        stimulus_bcs = value.atoi();
      else if (key == "first_send_count")
        first_send_count = value.atoi();
      else if (key == "orbit_length")
        orbit = value.atoi();
      else if (key == "orbit_change_bc")
        orbit_change_bcs = value.atoi();
      else if (key == "orbit_change_length")
        orbit_change_length = value.atoi();
      else if (key == "seed_threshold")
        seed_threshold = value.atoi();
      else if (key == "ht_threshold")
        ht_threshold = value.atoi();
      else if (key == "central_band")
        central_band = value.atoi();
      else if (key == "central_threshold")
        central_threshold = value.atoi();
      else if (key == "playback")
        playback_case = value.atoi();
      else if (key == "calibration")
        calibration_file = value;
      else
        $fatal(1, "settings.txt line %0d has the unknown key %s", number, key);
    end
    $fclose(file);

    // Check the central settings, the orbit change and the events of the writes
    if (central_band < 0 || central_threshold < 0)
      $fatal(1, "settings.txt gives no central_band or no central_threshold");
    if ((orbit_change_bcs >= 0) != (orbit_change_length > 0))
      $fatal(1, "settings.txt gives orbit_change_bc %0d and orbit_change_length %0d, expected both or neither",
             orbit_change_bcs, orbit_change_length);
    for (int w = 0; w < write_count; w++)
      if (write_event[w] < 1 || write_event[w] >= case_events)
        $fatal(1, "settings.txt writes %s for case event %0d, outside events 1 to %0d",
               register_name(write_address[w]), write_event[w], case_events - 1);
  endtask

  task automatic load_expected();
    int file, status, bunch, index;
    string text;
    logic [431:0] value;
    file = $fopen({case_dir, "/expected.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/expected.hex", case_dir);
    event_count = 0;
    while (!$feof(file)) begin
      status = $fscanf(file, "%d %d %s\n", bunch, index, text);
      if (status <= 0)
        continue;
      if (status != 3 || text.len() != 108)
        $fatal(1, "expected.hex line %0d is not a bunch, an index and 108 digits", event_count + 1);
      if (event_count >= MAX_EVENTS)
        $fatal(1, "expected.hex holds more than %0d records", MAX_EVENTS);
      exp_bunch[event_count] = bunch;
      exp_index[event_count] = index;
      exp_class[event_count] = index < 0 ? DONT_CARE : REQUIRED;
      exp_must[event_count] = index >= 0;
      exp_free_flags[event_count] = 4'h0;
      exp_set_flags[event_count] = 4'h0;
      exp_seen[event_count] = 1'b0;
      exp_missed[event_count] = 1'b0;
      exp_start[event_count] = -1;
      exp_wire[event_count] = -1;
      exp_by_time[event_count] = 1'b0;
      exp_matched[event_count] = 1'b0;
      exp_cut_slices[event_count] = 0;
      exp_new_bunch[event_count] = -1;
      value = '0;
      if (index >= 0 && $sscanf(text, "%h", value) != 1)
        $fatal(1, "expected.hex line %0d has no record", event_count + 1);
      exp_record[event_count] = value;
      event_count++;
    end
    $fclose(file);
    if (event_count * 64 != stimulus_bcs)
      $fatal(1, "expected.hex has %0d records for %0d BCs of stimulus", event_count, stimulus_bcs);
  endtask

  // Entry of a case event
  function automatic int entry_of(input int case_event);
    return warm_up + case_event;
  endfunction

  // Abs BC at which a case event's column 0 is sent
  function automatic longint start_of(input int case_event);
    return exp_start[entry_of(case_event)];
  endfunction

  function automatic longint last_start();
    return exp_start[event_count - 1];
  endfunction

  // Classify the records around a disturbance
  task automatic set_class(input int i, input int value, input logic must, input logic [3:0] free_flags,
                           input logic [3:0] set_flags);
    if (exp_index[i] < 0 || exp_seen[i])
      return;
    exp_class[i] = value;
    exp_must[i] = must;
    exp_free_flags[i] = free_flags;
    exp_set_flags[i] = set_flags;
  endtask

  // Records that end before the disturbance stay required
  function automatic logic record_done_before(input int i, input longint bc);
    return exp_start[i] + latency + 6 < bc - 1;
  endfunction

  // The first event read after the BCR finds every link zeroed, as after configuration
  task automatic classify_core_reset(input longint assert_bc, input longint release_bc, input longint bcr_bc);
    for (int i = 0; i < event_count; i++) begin
      if (record_done_before(i, assert_bc))
        continue;
      if (exp_start[i] + align_delay > bcr_bc + 1 + 64)
        continue;
      if (exp_start[i] + align_delay > bcr_bc + 1) begin
        set_class(i, LOOSE, 1'b1, 4'hF, 4'h0);
        continue;
      end
      if (exp_start[i] + align_delay >= bcr_bc - 1 ||
          (exp_start[i] + latency + 6 >= assert_bc - 2 && exp_start[i] + latency - 1 <= assert_bc + 2))
        set_class(i, OPTIONAL, 1'b0, 4'h0, 4'h0);
      else
        set_class(i, FORBIDDEN, 1'b0, 4'h0, 4'h0);
    end
  endtask

  task automatic classify_tx_reset(input longint assert_bc, input longint release_bc, input longint settle_bcs);
    longint start_word;
    for (int i = 0; i < event_count; i++) begin
      start_word = exp_start[i] + latency - 1;
      if (record_done_before(i, assert_bc) || start_word > release_bc + settle_bcs)
        continue;
      if (start_word >= assert_bc + 3 && start_word + 6 < release_bc)
        set_class(i, FORBIDDEN, 1'b0, 4'h0, 4'h0);
      else
        set_class(i, OPTIONAL, 1'b0, 4'h0, 4'h0);
    end
  endtask

  task automatic classify_capture_reset(input longint assert_bc, input longint release_bc, input int link);
    longint recovered;
    recovered = release_bc + 64 * recover_events;
    for (int i = 0; i < event_count; i++) begin
      if (exp_start[i] + 63 + align_delay < assert_bc - 8 || exp_start[i] >= recovered)
        continue;
      if (exp_start[i] > assert_bc + 2 && exp_start[i] + 63 < release_bc)
        set_class(i, LOOSE, 1'b1, 4'(1 << link), 4'(1 << link));
      else
        set_class(i, LOOSE, 1'b1, 4'(1 << link), 4'h0);
    end
  endtask

  task automatic classify_relock(input longint loss_bc, input longint bcr_bc);
    longint recovered;
    recovered = bcr_bc + 64 * recover_events;
    for (int i = 0; i < event_count; i++) begin
      if (record_done_before(i, loss_bc) || exp_start[i] >= recovered)
        continue;
      if (exp_start[i] + align_delay > bcr_bc + 1)
        set_class(i, LOOSE, 1'b0, 4'hF, 4'h0);
      else if (exp_start[i] + latency + 6 >= loss_bc - 2 && exp_start[i] + latency - 1 <= loss_bc + 2)
        set_class(i, OPTIONAL, 1'b0, 4'h0, 4'h0);
      else
        set_class(i, FORBIDDEN, 1'b0, 4'h0, 4'h0);
    end
  endtask

  task automatic classify_bcr_error(input longint bcr_bc, input longint resync_bc);
    longint recovered;
    recovered = resync_bc + 64 * 3;
    for (int i = 0; i < event_count; i++) begin
      if (record_done_before(i, bcr_bc) || exp_start[i] >= recovered)
        continue;
      if (exp_start[i] + align_delay > resync_bc + 1)
        set_class(i, LOOSE, 1'b0, 4'hF, 4'h0);
      else if (exp_start[i] + align_delay <= bcr_bc - 1 && exp_start[i] + latency - 1 > bcr_bc + 1)
        set_class(i, FORBIDDEN, 1'b0, 4'h0, 4'h0);
      else
        set_class(i, OPTIONAL, 1'b0, 4'h0, 4'h0);
    end
  endtask

  // Board bring-up
  real lock_seen_ps = 0.0;

  task automatic wait_for_lock(input string what);
    logic [31:0] value;
    logic [7:0] status;
    int polls;
    polls = 0;
    do begin
      spi_read(STATUS, value, status);
      polls++;
      check(status === OK, $sformatf("%s: STATUS read returned %s", what, status_name(status)));
    end while (value[0] !== 1'b1 && polls < 40);
    check(value[0] === 1'b1, $sformatf("%s: PLL not locked after %0d STATUS reads", what, polls));
    lock_seen_ps = $realtime;
    $display("%0t ns: %s: PLL locked (STATUS 0x%08x after %0d reads)", longint'($realtime / 1000.0), what,
             value, polls);
  endtask

  task automatic write_calibration();
    int file, entry;
    string line;
    logic [35:0] word;
    logic [11:0] c0, c1, c2;
    if (calibration_file == "default")
      return;
    file = $fopen({case_dir, "/", calibration_file}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/%s", case_dir, calibration_file);
    entry = 0;
    while (!$feof(file) && entry < 256) begin
      if ($fgets(line, file) == 0)
        break;
      if (line.len() < 9 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", word) != 1)
        continue;
      {c2, c1, c0} = word;
      write_ok(CALIBRATION + 24'(2 * entry), {8'h00, c1, c0}, $sformatf("calibration %0d c0 c1", entry));
      write_ok(CALIBRATION + 24'(2 * entry + 1), {20'h0, c2}, $sformatf("calibration %0d c2", entry));
      entry++;
    end
    $fclose(file);
    check(entry == 256, $sformatf("%s holds %0d calibration entries, expected 256", calibration_file, entry));
    $display("%0t ns: wrote %0d calibration entries", longint'($realtime / 1000.0), entry);
  endtask

  task automatic write_playback();
    int file, count, skipped;
    logic [23:0] address;
    logic [31:0] data;
    file = $fopen({case_dir, "/playback.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/playback.hex", case_dir);
    count = 0;
    skipped = 0;
    while (!$feof(file)) begin
      if ($fscanf(file, "%h %h\n", address, data) != 2)
        continue;
      if (playback_sparse && data == 0) begin
        skipped++;
        continue;
      end
      write_ok(address, data, $sformatf("PLAYBACK 0x%06x", address));
      count++;
      if (count % 256 == 0)
        $display("%0t ns: %0d playback words written", longint'($realtime / 1000.0), count);
    end
    $fclose(file);
    $display("%0t ns: wrote %0d playback words%s", longint'($realtime / 1000.0), count,
             text_if(playback_sparse, $sformatf(", skipped %0d zero words", skipped)));
  endtask

  task automatic configure();
    logic [31:0] value;
    logic [7:0] status;
    write_ok(RESET_CONTROL, 32'h0, "release resets");
    wait_for_lock("bring-up");
    xcheck_on = 1'b1;
    read_ok(ID_REGISTER, value, "ID");
    check(value === BOARD_ID, $sformatf("ID reads 0x%08x, expected 0x%08x", value, BOARD_ID));
    write_ok(ORBIT_LENGTH, orbit, "ORBIT_LENGTH");
    write_ok(ALIGN_DELAY, align_delay, "ALIGN_DELAY");
    write_ok(SEED_THRESHOLD, seed_threshold, "SEED_THRESHOLD");
    write_ok(HT_THRESHOLD, ht_threshold, "HT_THRESHOLD");

    // Read the central settings at their reset values, then set them
    read_ok(CENTRAL_BAND, value, "CENTRAL_BAND at reset");
    check(value === 32'd22, $sformatf("CENTRAL_BAND reads %0d at reset, expected 22", value));
    read_ok(CENTRAL_THRESHOLD, value, "CENTRAL_THRESHOLD at reset");
    check(value === 32'd30, $sformatf("CENTRAL_THRESHOLD reads %0d at reset, expected 30", value));
    write_ok(CENTRAL_BAND, central_band, "CENTRAL_BAND");
    write_ok(CENTRAL_THRESHOLD, central_threshold, "CENTRAL_THRESHOLD");

    read_ok(ORBIT_LENGTH, value, "ORBIT_LENGTH read back");
    check(value === orbit, $sformatf("ORBIT_LENGTH reads %0d, expected %0d", value, orbit));
    read_ok(ALIGN_DELAY, value, "ALIGN_DELAY read back");
    check(value === align_delay, $sformatf("ALIGN_DELAY reads %0d, expected %0d", value, align_delay));
    read_ok(CENTRAL_BAND, value, "CENTRAL_BAND read back");
    check(value === central_band, $sformatf("CENTRAL_BAND reads %0d, expected %0d", value, central_band));
    read_ok(CENTRAL_THRESHOLD, value, "CENTRAL_THRESHOLD read back");
    check(value === central_threshold, $sformatf("CENTRAL_THRESHOLD reads %0d, expected %0d", value,
                                                 central_threshold));

    // Read VERSION and refused local addresses after a core access that answered OK. STATUS must
    // still hold that OK, because local accesses leave the last core status alone.
    read_ok(VERSION, value, "VERSION");
    check(value === RELEASE_VERSION, $sformatf("VERSION reads 0x%08x, expected 0x%08x", value, RELEASE_VERSION));
    read_expect(LAST_LOCAL, BAD_ADDRESS, value, "last local address");
    check(value === 32'h0, $sformatf("read of 0x%06x gave data 0x%08x with BAD_ADDRESS, expected 0", LAST_LOCAL, value));
    write_expect(VERSION, 32'hFFFFFFFF, BAD_ADDRESS, "VERSION write");
    read_ok(STATUS, value, "STATUS after the local accesses");
    check(value[15:8] === OK, $sformatf("STATUS 0x%08x: last core access %s after local accesses, expected OK",
                                        value, status_name(value[15:8])));
    read_expect(24'h00FFFF, BAD_ADDRESS, value, "unused address");
    spi.transfer(8'h42, ID_REGISTER, 32'h0, value, status);
    check(status === BAD_COMMAND, $sformatf("command 0x42 returned %s, expected BAD_COMMAND", status_name(status)));
    write_calibration();
    if (playback_case) begin
      write_ok(CONTROL, RECORDER_BIT, "CONTROL outputs off for loading");
      write_playback();
      write_ok(PLAYBACK_EVENTS, case_events, "PLAYBACK_EVENTS");
      write_ok(SPY_EVENTS, case_events, "SPY_EVENTS");
    end else begin
      write_ok(CONTROL, RECORDER_BIT | OUTPUT_BIT, "CONTROL");
    end
    $display("%0t ns: configured %s: orbit %0d, ALIGN_DELAY %0d, thresholds %0d and %0d, band %0d, central threshold %0d, calibration %s, %0d writes during the case",
             longint'($realtime / 1000.0), case_name, orbit, align_delay, seed_threshold, ht_threshold, central_band,
             central_threshold, calibration_file, write_count);
  endtask

  // The first BCR after a core reset fixes the BC phase, so the output words may move once
  task automatic mute_around_bcr(input longint bc);
    fork
      begin
        wait_bc(bc - 2);
        monitor_mute = 1'b1;
        wait_bc(bc + 4);
        monitor_mute = 1'b0;
      end
    join_none
  endtask

  // Start the sources and the BCRs. Without links the lines stay at 0, as with no source connected,
  // and while the TTC holds its BCRs the core cannot run yet.
  task automatic start_sources(input logic links = 1'b1, input longint release_phase = -1);
    logic [31:0] value;
    abs_zero = abs_bc + 4;

    // Place source count 0 so that the release of board_rst_n lies the given BCs into an orbit
    if (release_phase >= 0)
      abs_zero += ((board_release_bc - release_phase - abs_zero) % orbit + orbit) % orbit;
    if (orbit_change_bcs >= 0)
      orbit_change_at = abs_zero + first_send_count + orbit_change_bcs;
    if (orbit_change_at >= 0 && source_count(orbit_change_at - 1) != orbit - 1)
      $fatal(1, "settings.txt changes the orbit at stimulus BC %0d, which is not an orbit start of %0d BC",
             orbit_change_bcs, orbit);
    for (int i = 0; i < event_count; i++) begin
      exp_start[i] = abs_zero + first_send_count + 64 * i;
      exp_latency[i] = latency;
      if (exp_bunch[i] != source_count(exp_start[i]))
        $fatal(1, "expected.hex line %0d has bunch %0d, the stimulus sends %0d", i + 1, exp_bunch[i],
               source_count(exp_start[i]));
    end
    links_start_ps = bc_time(abs_zero + first_send_count);
    drift_rate[0] = 200.0 / (real'(stimulus_bcs) * BC_PS / 1.0e6);
    drift_rate[1] = -0.7 * drift_rate[0];
    drift_rate[2] = 0.4 * drift_rate[0];
    drift_rate[3] = -drift_rate[0];
    links_start = links;
    scoreboard_open = 1'b1;
    mute_around_bcr(abs_zero);
    if (!links)
      $display("%0t ns: first BCR at BC %0d, links held at 0, %0d events (%0d warm-up) for the playback columns, latency %0d BC",
               longint'($realtime / 1000.0), abs_zero, event_count, warm_up, latency);
    else if (bcr_holding)
      $display("%0t ns: source count 0 at BC %0d with the BCRs held back, links start at BC %0d, %0d events (%0d warm-up), latency %0d BC",
               longint'($realtime / 1000.0), abs_zero, abs_zero + first_send_count, event_count, warm_up, latency);
    else
      $display("%0t ns: first BCR at BC %0d, links start at BC %0d, %0d events (%0d warm-up), latency %0d BC",
               longint'($realtime / 1000.0), abs_zero, abs_zero + first_send_count, event_count, warm_up, latency);
    if (bcr_holding)
      return;
    wait_bc(abs_zero + 3);
    read_ok(RUN_STATUS, value, "RUN_STATUS after the first BCR");
    check(value[0] === 1'b1, $sformatf("RUN_STATUS 0x%08x: not running after the BCR", value));
    check(value[1] === 1'b0, $sformatf("RUN_STATUS 0x%08x: BCR error after the first BCR", value));
  endtask

  // Check the board state while the case runs, at case event 0 unless a BC is given
  task automatic check_running_state(input logic links_clean, input longint at_bc = -1);
    logic [31:0] value;
    wait_bc(at_bc < 0 ? start_of(0) : at_bc);
    read_ok(RUN_STATUS, value, "RUN_STATUS during the case");
    $display("%0t ns: RUN_STATUS 0x%08x", longint'($realtime / 1000.0), value);
    check(value[0] === 1'b1, $sformatf("RUN_STATUS 0x%08x: not running", value));
    check(value[1] === 1'b0, $sformatf("RUN_STATUS 0x%08x: BCR error set", value));
    check(value[10] === 1'b1, $sformatf("RUN_STATUS 0x%08x: clk_tx phase not correct", value));
    check(value[12] === 1'b0, $sformatf("RUN_STATUS 0x%08x: record tag mismatch", value));
    if (links_clean) begin
      check(value[9:6] === 4'hF, $sformatf("RUN_STATUS 0x%08x: links locked %04b", value, value[9:6]));
      check(value[5:2] === 4'h0, $sformatf("RUN_STATUS 0x%08x: links zeroed %04b", value, value[5:2]));
    end
    if (value[9:6] !== 4'hF)
      report_links();
  endtask

  // Wait until every record of the stimulus is due, then stop the outputs
  task automatic close_scoreboard();
    wait_bc(last_start() + exp_latency[event_count - 1] + 12);
    scoreboard_open = 1'b0;
    for (int i = 0; i < event_count; i++)
      if (exp_must[i] && !exp_seen[i] && !exp_missed[i]) begin
        exp_missed[i] = 1'b1;
        records_failed++;
        fail($sformatf("no record for event %0d (bunch %0d) by the end of the stimulus", exp_index[i], exp_bunch[i]));
      end
    $display("%0t ns: stimulus done, %0d records received", longint'($realtime / 1000.0), wire_records.size());
  endtask

  // Read one record from the output spy
  task automatic read_output_spy(input int slot, output logic [431:0] value);
    logic [31:0] word;
    value = '0;
    for (int w = 0; w < 14; w++) begin
      read_ok(OUTPUT_SPY | 24'(slot << 4) | 24'(w), word, $sformatf("OUTPUT_SPY slot %0d word %0d", slot, w));
      if (w < 13)
        value[32 * w +: 32] = word;
      else
        value[416 +: 16] = word[15:0];
    end
  endtask

  // Read one record's 24 words from the SDRAM ring
  task automatic read_ring(input int index, output logic [383:0] value, input logic corrupt = 1'b0);
    logic [31:0] word;
    write_ok(SDRAM_ADDRESS, 24 * index, $sformatf("SDRAM_ADDRESS of record %0d", index));
    for (int w = 0; w < 24; w++) begin
      read_ok(SDRAM_DATA, word, $sformatf("SDRAM_DATA record %0d word %0d", index, w));
      value[16 * w +: 16] = word[15:0];

      // Arm the model after the first word, so that a word fetched ahead is not the one hit
      if (corrupt && w == 0)
        sdram.corrupt_next_read = 1'b1;
    end
  endtask

  // Print the bunch numbers of the newest records in the ring
  task automatic report_ring(input int pointer);
    logic [31:0] word;
    string text;
    int nonzero;
    text = "";
    for (int i = pointer - 1; i >= 0 && i >= pointer - 8; i--) begin
      write_ok(SDRAM_ADDRESS, 24 * i, "SDRAM_ADDRESS");
      read_ok(SDRAM_DATA, word, "SDRAM_DATA");
      text = {text, $sformatf(" %0d:%0d", i, word[11:0])};
    end
    $display("%0t ns: ring record:bunch, newest first:%s", longint'($realtime / 1000.0), text);
`ifdef __ICARUS__
    $display("%0t ns: the SDRAM model holds %0d written words", longint'($realtime / 1000.0), sdram.table_used);
`else
    nonzero = 0;
    foreach (sdram.memory[key])
      if (sdram.memory[key] != 0)
        nonzero++;
    $display("%0t ns: the SDRAM model holds %0d written words, %0d of them not zero", longint'($realtime / 1000.0),
             sdram.memory.num(), nonzero);
`endif
  endtask

  // Compare the spies and the ring with the records seen on the wire
  task automatic check_memories(input int first_entry, input int last_entry, input int limit);
    logic [31:0] value, pointer, wraps, count;
    logic [431:0] spy, sent;
    logic [383:0] ring;
    int total, checked, skipped;
    logic ring_reported;
    ring_reported = 1'b0;

    write_ok(CONTROL, RECORDER_BIT, "CONTROL outputs off");
    wait_bc(abs_bc + 12);
    total = wire_records.size();
    read_ok(RECORD_COUNT, count, "RECORD_COUNT");
    check(count === total, $sformatf("RECORD_COUNT %0d, %0d records seen on the wire", count, total));
    read_ok(OUTPUT_SPY_POINTER, pointer, "OUTPUT_SPY_POINTER");
    check(pointer[3:0] === 4'(total % 16), $sformatf("OUTPUT_SPY_POINTER %0d after %0d records", pointer, total));

    // Output spy slots of the newest checked records
    checked = 0;
    for (int i = last_entry; i >= first_entry && checked < limit; i--) begin
      if (exp_wire[i] < 0 || exp_class[i] == DONT_CARE || total - exp_wire[i] > 16)
        continue;
      read_output_spy(exp_wire[i] % 16, spy);
      sent = wire_records[exp_wire[i]];
      check(spy === sent, $sformatf("output spy slot %0d differs from event %0d on the wire", exp_wire[i] % 16,
                                    exp_index[i]));
      if (spy !== sent)
        report_difference(spy, sent);
      else
        $display("%0t ns: output spy slot %0d holds event %0d", longint'($realtime / 1000.0), exp_wire[i] % 16,
                 exp_index[i]);
      checked++;
    end
    check(checked > 0, "no record of the case was left in the output spy");

    // Ring, frozen while it is read
    write_ok(CONTROL, RECORDER_BIT | FREEZE_BIT, "CONTROL recorder freeze");
    // Records sent before the SDRAM finished its power-up wait are not in the ring
    read_ok(RECORDER_POINTER, pointer, "RECORDER_POINTER");
    read_ok(RECORDER_WRAPS, wraps, "RECORDER_WRAPS");
    check(pointer <= total && wraps === 0, $sformatf("RECORDER_POINTER %0d wraps %0d after %0d records", pointer,
                                                     wraps, total));
    $display("%0t ns: RECORDER_POINTER %0d after %0d records on the wire", longint'($realtime / 1000.0), pointer,
             total);
    skipped = total - int'(pointer);
    checked = 0;
    for (int i = last_entry; i >= first_entry && checked < limit; i--) begin
      if (exp_wire[i] < 0 || exp_class[i] == DONT_CARE || exp_wire[i] < skipped)
        continue;
      read_ring(exp_wire[i] - skipped, ring);
      sent = wire_records[exp_wire[i]];
      check(ring === sent[383:0], $sformatf("SDRAM record %0d differs from event %0d", exp_wire[i] - skipped,
                                            exp_index[i]));
      if (ring !== sent[383:0]) begin
        report_difference({48'h0, ring}, {48'h0, sent[383:0]});
        if (!ring_reported)
          report_ring(pointer);
        ring_reported = 1'b1;
      end
      else
        $display("%0t ns: SDRAM record %0d holds event %0d", longint'($realtime / 1000.0), exp_wire[i] - skipped,
                 exp_index[i]);
      checked++;
    end
    check(checked > 0, "no record of the case to read from the SDRAM ring");
    write_ok(CONTROL, RECORDER_BIT, "CONTROL recorder resume");
  endtask

  // Print the receiver state of every link
  task automatic report_links();
    logic [31:0] value;
    for (int l = 0; l < 4; l++) begin
      read_ok(LINK_STATUS + 24'(l), value, $sformatf("LINK_STATUS %0d", l));
      $display("%0t ns: link %0d: LINK_STATUS 0x%08x: locked %0d zeroed %0d frame %0d converged %0d idle lines %0d retrains %0d",
               longint'($realtime / 1000.0), l, value, value[0], value[1], value[2], value[3], value[12:8],
               value[31:16]);
    end
  endtask

  // Every link that the model flags must have counted an error
  task automatic check_link_counters();
    logic [31:0] parity, crc;
    logic [3:0] flagged;
    flagged = 4'h0;
    for (int i = 0; i < event_count; i++)
      if (exp_index[i] >= 0)
        flagged = flagged | exp_record[i][22:19];
    for (int l = 0; l < 4; l++) begin
      read_ok(LINK_PARITY_ERRORS + 24'(l), parity, $sformatf("LINK_PARITY_ERRORS %0d", l));
      read_ok(LINK_CRC_ERRORS + 24'(l), crc, $sformatf("LINK_CRC_ERRORS %0d", l));
      $display("%0t ns: link %0d: %0d parity errors, %0d CRC errors%s", longint'($realtime / 1000.0), l, parity, crc,
               text_if(flagged[l], ", errors injected"));
      if (flagged[l])
        check(parity + crc > 0, $sformatf("link %0d counted no parity or CRC error", l));
    end
  endtask

  // Scenarios
  task automatic run_case();
    logic links_clean;
    links_clean = 1'b1;
    for (int i = 0; i < event_count; i++)
      if (exp_index[i] >= 0 && exp_record[i][22:19] != 0)
        links_clean = 1'b0;
    if (playback_case) begin
      start_playback();
      apply_case_writes();
    end else
      check_running_then_write(links_clean);
    close_scoreboard();
    check_written_registers();
    if (!quick)
      check_memories(entry_of(0), entry_of(case_events - 1), playback_case ? case_events : 1);
    if (!links_clean)
      check_link_counters();
    if (playback_case)
      check_input_spy();
  endtask

  // BCs that one SPI frame and the gap after it take
  function automatic longint frame_bcs();
    return longint'($ceil(spi.frame_ps() / BC_PS));
  endfunction

  // Check the running state, then make the case's writes. The state is read
  // early enough that its frame ends before the first write's frame starts.
  task automatic check_running_then_write(input logic links_clean);
    longint latest;
    if (write_count == 0) begin
      check_running_state(links_clean);
      return;
    end
    latest = start_of(write_event[0] - 1) + align_delay + 32 - longint'($ceil(spi.launch_offset_ps() / BC_PS))
             - frame_bcs() - 4;
    check_running_state(links_clean, latest < start_of(0) ? latest : start_of(0));
    apply_case_writes();
  endtask

  // Write each register during case event K - 1, so that its acknowledge falls
  // after that event's column 0 and well before column 0 of event K. A write
  // whose frame would have to start before the previous one ends fails and is
  // not made, so that it delays neither the later writes nor the end of the run.
  task automatic apply_case_writes();
    longint launch;
    real start;
    for (int w = 0; w < write_count; w++) begin
      launch = start_of(write_event[w] - 1) + align_delay + 32;
      start = bc_time(launch) + 5000.0 - spi.launch_offset_ps();
      write_made[w] = start >= $realtime;
      if (!write_made[w]) begin
        fail($sformatf("%s %0d for case event %0d not made: its frame must start at BC %0d, %0d BC before the SPI is free, and one frame takes %0d BC",
                       register_name(write_address[w]), write_value[w], write_event[w], bc_at(start),
                       bc_at($realtime) - bc_at(start), frame_bcs()));
        continue;
      end
      write_launch_at(launch, write_address[w], write_value[w], OK,
                      $sformatf("%s %0d for case event %0d", register_name(write_address[w]), write_value[w],
                                write_event[w]));
      $display("%0t ns: wrote %s %0d for case event %0d", longint'($realtime / 1000.0),
               register_name(write_address[w]), write_value[w], write_event[w]);
    end
  endtask

  // Read back the last value written to each register
  task automatic check_written_registers();
    logic [31:0] value;
    logic [23:0] address;
    logic later;
    for (int w = 0; w < write_count; w++) begin
      address = write_address[w];
      later = 1'b0;
      for (int v = w + 1; v < write_count; v++)
        if (write_address[v] == address && write_made[v])
          later = 1'b1;
      if (later || !write_made[w])
        continue;
      read_ok(address, value, $sformatf("%s read back after the case writes", register_name(address)));
      check(value === write_value[w], $sformatf("%s reads %0d after the case writes, expected %0d",
                                                register_name(address), value, write_value[w]));
    end
  endtask

  // Switch to playback between column 0 of the last warm-up event and that of case event 0
  task automatic start_playback();
    logic [31:0] value;
    write_launch_at(start_of(-1) + align_delay + 32, CONTROL, PLAYBACK_BIT | RECORDER_BIT | SPY_ARM_BIT | OUTPUT_BIT,
                    OK, "CONTROL playback, spy arm and outputs on");
    read_ok(CONTROL, value, "CONTROL read back");
    check(value[4:0] === 5'b10011, $sformatf("CONTROL reads 0x%02x, expected 0x13", value));
  endtask

  // Compare a sample of the input spy with the playback columns
  task automatic check_input_spy();
    int file, polls, taken [0:3], zeros [0:3];
    logic [23:0] address;
    logic [31:0] data, value;
    polls = 0;
    do begin
      read_ok(RUN_STATUS, value, "RUN_STATUS spy");
      polls++;
    end while (value[11] !== 1'b1 && polls < 8);
    check(value[11] === 1'b1, $sformatf("spy capture not done, RUN_STATUS 0x%08x", value));
    file = $fopen({case_dir, "/playback.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/playback.hex", case_dir);
    for (int l = 0; l < 4; l++) begin
      taken[l] = 0;
      zeros[l] = 0;
    end
    while (!$feof(file)) begin
      if ($fscanf(file, "%h %h\n", address, data) != 2)
        continue;
      if (data == 0 ? zeros[address[14:13]] >= 1 : taken[address[14:13]] >= 5)
        continue;
      if (data == 0)
        zeros[address[14:13]]++;
      else
        taken[address[14:13]]++;
      read_ok(INPUT_SPY | (address & 24'h00FFFF), value, $sformatf("INPUT_SPY 0x%06x", INPUT_SPY | (address & 24'h00FFFF)));
      check(value === data, $sformatf("INPUT_SPY link %0d event %0d column %0d word %0d reads 0x%08x, expected 0x%08x",
                                      address[14:13], address[12:8], address[7:2], address[1:0], value, data));
    end
    $fclose(file);
    read_ok(INPUT_SPY | 24'h3, value, "INPUT_SPY word 3");
    check(value === 0, $sformatf("INPUT_SPY word 3 reads 0x%08x, expected 0", value));
    $display("%0t ns: input spy sample compared", longint'($realtime / 1000.0));
  endtask

  task automatic run_reset_core();
    logic [31:0] value, pointer, pointer_before;
    int sent_before;
    longint assert_bc, release_bc, bcr_bc;
    assert_bc = start_of(trigger_event) + 40;
    release_bc = assert_bc + 540;
    bcr_bc = next_bcr(release_bc + 8);
    classify_core_reset(assert_bc, release_bc, bcr_bc);
    tolerate_from = assert_bc;
    tolerate_to = assert_bc;
    $display("%0t ns: core reset planned at BC %0d, release at BC %0d, next BCR at BC %0d",
             longint'($realtime / 1000.0), assert_bc, release_bc, bcr_bc);
    mute_around_bcr(bcr_bc);
    wait_bc(assert_bc - 340);
    read_ok(RECORDER_POINTER, pointer_before, "RECORDER_POINTER before the core reset");
    sent_before = records_before(spi.last_launch_ps);
    write_launch_at(assert_bc, RESET_CONTROL, 32'h1, OK, "RESET_CONTROL core reset");
    read_ok(STATUS, value, "STATUS during the core reset");
    check(value[1] === 1'b1, $sformatf("STATUS 0x%08x: core not in reset", value));
    check(status_led[1] === 1'b0, $sformatf("status_led %03b during the core reset: running still lit", status_led));
    read_expect(CONTROL, IN_RESET, value, "CONTROL during the core reset");

    write_launch_at(release_bc, RESET_CONTROL, 32'h0, OK, "RESET_CONTROL core release");
    read_ok(RUN_STATUS, value, "RUN_STATUS in the first frame after the core reset");
    check(value[0] === 1'b0, $sformatf("RUN_STATUS 0x%08x: running before the next BCR", value));
    read_ok(RECORDER_POINTER, pointer, "RECORDER_POINTER after the core reset");
    check(pointer - pointer_before === records_before(spi.last_launch_ps) - sent_before, $sformatf(
          "RECORDER_POINTER moved from %0d to %0d over the core reset, %0d records were sent", pointer_before, pointer,
          records_before(spi.last_launch_ps) - sent_before));
    read_ok(CONTROL, value, "CONTROL after the core reset");
    check(value[4:0] === 5'b10010, $sformatf("CONTROL reads 0x%02x after the core reset, expected 0x12", value));
    wait_bc(bcr_bc + 3);
    read_ok(RUN_STATUS, value, "RUN_STATUS after the next BCR");
    check(value[0] === 1'b1, $sformatf("RUN_STATUS 0x%08x: not running after the BCR", value));
  endtask

  task automatic tx_reset(input longint assert_bc, input longint release_bc, input logic slip, input string what);
    logic [31:0] value;
    int starts;
    divider_slip = slip;
    starts = divider_starts;
    fork
      begin
        wait_bc(assert_bc - 2);
        monitor_mute = 1'b1;
        wait_bc(release_bc + 60);
        monitor_mute = 1'b0;
      end
    join_none
    write_launch_at(assert_bc, RESET_CONTROL, 32'h2, OK, {"RESET_CONTROL transmitter reset, ", what});
    read_ok(STATUS, value, "STATUS during the transmitter reset");
    check(value[2] === 1'b1, $sformatf("STATUS 0x%08x: transmitter not in reset", value));
    write_launch_at(release_bc, RESET_CONTROL, 32'h0, OK, "RESET_CONTROL transmitter release");
    read_ok(TX_PHASE, value, "TX_PHASE in the first frame after the transmitter reset");
    wait_bc(release_bc + 64);
    read_ok(TX_PHASE, value, "TX_PHASE after the transmitter reset");
    check(value[0] === 1'b1, $sformatf("TX_PHASE 0x%08x: phase not correct", value));
    $display("%0t ns: %s: TX_PHASE 0x%08x, %0d corrections, divider started %0.0f ps into clk_core%s",
             longint'($realtime / 1000.0), what, value, value[15:8], divider_phase(),
             text_if(divider_starts == starts, " (start not seen)"));
    divider_slip = 1'b0;
  endtask

  // Divider start against the clk_core grid
  function automatic real divider_phase();
    real offset, period;
    period = BC_PS / 3.0;
    offset = divider_start_ps - ORIGIN_PS;
    offset = offset - period * $floor(offset / period + 0.01);
    return offset < 1.0 && offset > -1.0 ? 0.0 : offset;
  endfunction

  task automatic run_reset_tx();
    longint assert_bc, release_bc;
    assert_bc = start_of(trigger_event) + 40;
    release_bc = assert_bc + 360;
    classify_tx_reset(assert_bc, release_bc, 64);
    tx_reset(assert_bc, release_bc, divider_slip_relock != 0, "transmitter reset");
  endtask

  task automatic run_tx_phase();
    longint assert_bc, release_bc;
    real position, phase_natural, phase_slipped;
    wait_bc(start_of(0));
    position = word_position(monitor_idle_ps);
    $display("%0t ns: output words start %0.0f ps into the BC", longint'($realtime / 1000.0), position);

    // Natural start
    assert_bc = start_of(trigger_event) + 40;
    release_bc = assert_bc + 360;
    classify_tx_reset(assert_bc, release_bc, 64);
    tx_reset(assert_bc, release_bc, 1'b0, "natural divider start");
    phase_natural = divider_phase();
    check_position(position, "after the natural divider start");

    // Start slipped by one edge clock cycle
    assert_bc = release_bc + 560;
    release_bc = assert_bc + 360;
    classify_tx_reset(assert_bc, release_bc, 64);
    tx_reset(assert_bc, release_bc, 1'b1, "slipped divider start");
    phase_slipped = divider_phase();
    check_position(position, "after the slipped divider start");
    check(divider_slips >= 1, "the divider slip was never applied");
    check(phase_natural != phase_slipped, $sformatf("divider started at %0.0f ps both times", phase_natural));
  endtask

  task automatic check_position(input real expected, input string what);
    real position, difference;
    wait_bc(abs_bc + 8);
    position = word_position(monitor_idle_ps);
    difference = position - expected;
    if (difference > BC_PS / 2.0)
      difference -= BC_PS;
    if (difference < -BC_PS / 2.0)
      difference += BC_PS;
    check(monitor_framed && difference < 100.0 && difference > -100.0,
          $sformatf("output words start %0.0f ps into the BC %s, %0.0f ps before", position, what, expected));
    $display("%0t ns: output words start %0.0f ps into the BC %s", longint'($realtime / 1000.0), position, what);
  endtask

  task automatic run_reset_capture();
    logic [31:0] value;
    longint assert_bc, release_bc;
    assert_bc = start_of(trigger_event) + 40;
    release_bc = assert_bc + 400;
    classify_capture_reset(assert_bc, release_bc, capture_link);
    $display("%0t ns: capture reset of link %0d planned at BC %0d, release at BC %0d",
             longint'($realtime / 1000.0), capture_link, assert_bc, release_bc);
    write_launch_at(assert_bc, RESET_CONTROL, 32'h4 << capture_link, OK, "RESET_CONTROL capture reset");
    read_ok(STATUS, value, "STATUS during the capture reset");
    check(value[6:3] === 4'(1 << capture_link), $sformatf("STATUS 0x%08x: capture resets %04b, expected only link %0d",
                                                           value, value[6:3], capture_link));
    write_launch_at(release_bc, RESET_CONTROL, 32'h0, OK, "RESET_CONTROL capture release");
    read_ok(LINK_STATUS + 24'(capture_link), value, "LINK_STATUS in the first frame after the capture reset");
    check(value[0] === 1'b0, $sformatf("LINK_STATUS 0x%08x: locked right after the capture reset", value));
    wait_bc(release_bc + 64 * recover_events);
    read_ok(LINK_STATUS + 24'(capture_link), value, "LINK_STATUS after recovery");
    check(value[0] === 1'b1, $sformatf("LINK_STATUS 0x%08x: link %0d not locked again", value, capture_link));
    $display("%0t ns: link %0d status 0x%08x", longint'($realtime / 1000.0), capture_link, value);
  endtask

  task automatic run_relock();
    logic [31:0] value;
    logic [7:0] status;
    longint loss_bc, return_bc, bcr_bc;
    real position;
    int polls;
    read_ok(PLL_LOSSES, value, "PLL_LOSSES before the bunch clock stops");
    check(value === monitor_expect_shift, $sformatf("PLL_LOSSES reads %0d before the loss, expected %0d", value,
                                                    monitor_expect_shift));
    wait_bc(start_of(0));
    position = word_position(monitor_idle_ps);
    loss_bc = start_of(trigger_event) + 40;
    return_bc = loss_bc + loss_bcs;
    bcr_bc = next_bcr(return_bc + 150);
    classify_relock(loss_bc, bcr_bc);
    $display("%0t ns: bunch clock stops at BC %0d for %0d BC, next BCR at BC %0d", longint'($realtime / 1000.0),
             loss_bc, loss_bcs, bcr_bc);

    // Leave a core status other than OK, so that STATUS shows whether a local read overwrites it
    read_expect(24'h00FFFF, BAD_ADDRESS, value, "unused address before the loss");

    // Lose the clock
    fork
      begin
        wait_bc(loss_bc - 2);
        monitor_mute = 1'b1;
        wait_bc(bcr_bc + 4);
        monitor_mute = 1'b0;
      end
    join_none
    wait_bc(loss_bc);
    bunch_enable = 1'b0;
    xcheck_on = 1'b0;

    // Restore it at the planned BC while the host is still busy
    fork
      begin
        wait_bc(return_bc);
        divider_slip = divider_slip_relock != 0;
        bunch_enable = 1'b1;
      end
    join_none

    // Look at the LEDs 10 us into the loss, or just before the clock returns from a shorter one
    fork
      begin
        longint led_bc;
        led_bc = loss_bc + 400 < return_bc - 2 ? loss_bc + 400 : return_bc - 2;
        wait_bc(led_bc);
        check(status_led[1:0] === 2'b00, $sformatf("status_led %03b %0d BC into the bunch clock loss, expected running and PLL locked dark",
                                                   status_led, led_bc - loss_bc));
        $display("%0t ns: status_led %03b %0d BC into the bunch clock loss", longint'($realtime / 1000.0), status_led,
                 led_bc - loss_bc);
      end
    join_none

    // Read the local registers with the bunch clock stopped, then STATUS, which must still hold
    // the status of the core access before the loss
    wait_bc(loss_bc + 10);
    read_ok(VERSION, value, "VERSION while the bunch clock is lost");
    check(value === RELEASE_VERSION, $sformatf("VERSION reads 0x%08x while the bunch clock is lost, expected 0x%08x",
                                               value, RELEASE_VERSION));
    check_launch_before(return_bc, "VERSION");
    read_ok(ID_REGISTER, value, "ID while the bunch clock is lost");
    check(value === BOARD_ID, $sformatf("ID reads 0x%08x while the bunch clock is lost, expected 0x%08x", value,
                                        BOARD_ID));
    check_launch_before(return_bc, "ID");
    read_ok(STATUS, value, "STATUS while the bunch clock is lost");
    check(value[0] === 1'b0 && value[6:1] === 6'h3F, $sformatf("STATUS 0x%08x while the bunch clock is lost", value));
    check(value[15:8] === BAD_ADDRESS, $sformatf("STATUS 0x%08x: last core access %s after local reads, expected BAD_ADDRESS",
                                                 value, status_name(value[15:8])));
    check_launch_before(return_bc, "STATUS");
    read_expect(RUN_STATUS, IN_RESET, value, "RUN_STATUS while the bunch clock is lost");

    // Access the core in the first frame after lock
    wait_bc(return_bc);
    polls = 0;
    do begin
      spi_read(STATUS, value, status);
      polls++;
    end while (value[0] !== 1'b1 && polls < 20);
    check(value[0] === 1'b1, $sformatf("STATUS 0x%08x: no relock", value));
    read_ok(CONTROL, value, "CONTROL in the first frame after relock");
    check(value[4:0] === 5'b10010, $sformatf("CONTROL reads 0x%02x after relock, expected 0x12", value));
    xcheck_on = 1'b1;
    divider_slip = 1'b0;
    $display("%0t ns: relocked, divider started %0.0f ps into clk_core", longint'($realtime / 1000.0),
             divider_phase());
    read_ok(PLL_LOSSES, value, "PLL_LOSSES after relock");
    check(value === 1 + monitor_expect_shift, $sformatf("PLL_LOSSES reads %0d after relock, expected %0d", value,
                                                        1 + monitor_expect_shift));
    $display("%0t ns: PLL_LOSSES %0d", longint'($realtime / 1000.0), value);
    wait_bc(bcr_bc + 3);
    read_ok(RUN_STATUS, value, "RUN_STATUS after the BCR that follows relock");
    check(value[0] === 1'b1, $sformatf("RUN_STATUS 0x%08x: not running after relock and BCR", value));
    check(status_led[1] === 1'b1, $sformatf("status_led %03b after relock and BCR: running not lit", status_led));
    check_position(position, "after relock");
  endtask

  // A read taken while the bunch clock is stopped must launch before it returns
  task automatic check_launch_before(input longint bc, input string what);
    check(spi.last_launch_ps < bc_time(bc), $sformatf("%s read launched at BC %0d, after the bunch clock returned at BC %0d",
                                                      what, bc_at(spi.last_launch_ps), bc));
  endtask

  task automatic run_bcr_error();
    logic [31:0] value;
    longint bcr_bc, resync_bc;
    int cut, slices;

    // Place the off-schedule BCR inside the record of the trigger event. Record BC j is in the
    // board BC of source BC b + latency - 1 + j, and a BCR pulse in one source BC is flagged in
    // pass 0 of the board BC of the next. The builder aborts in pass 1, so the slices of passes
    // 0 and 1 of record BC j leave and 3 j + 2 slices of the record reach the pins.
    if (cut_record_bc < 0 || cut_record_bc > 5)
      $fatal(1, "+cut_record_bc=%0d is outside the record BCs 0 to 5", cut_record_bc);
    cut = entry_of(trigger_event);
    bcr_bc = start_of(trigger_event) + latency - 2 + cut_record_bc;
    resync_bc = next_bcr(bcr_bc + 1);
    classify_bcr_error(bcr_bc, resync_bc);
    tolerate_from = bcr_bc;
    tolerate_to = resync_bc + latency + 64;
    slices = 3 * cut_record_bc + 2 + cut_slices_shift;
    if (slices < 1 || slices > 17)
      $fatal(1, "%0d slices of the cut record expected, outside 1 to 17", slices);

    // The cut record, the next event's, which entered the engines before the BCR, and the first
    // event read after it, whose record carries the bunch number of the new count
    set_class(cut, CUT, 1'b1, 4'h0, 4'h0);
    exp_by_time[cut] = 1'b1;
    exp_cut_slices[cut] = slices;
    set_class(cut + 1, FORBIDDEN, 1'b0, 4'h0, 4'h0);
    exp_by_time[cut + 1] = 1'b1;
    set_class(cut + 2, RENUMBERED, 1'b1, 4'h0, 4'h0);
    exp_by_time[cut + 2] = 1'b1;
    exp_new_bunch[cut + 2] = int'(((longint'(exp_bunch[cut + 2]) - (bcr_bc - abs_zero)) % orbit + orbit) % orbit);
    check(exp_start[cut + 2] + align_delay > bcr_bc + 1 && exp_start[cut + 2] + latency + 6 < resync_bc - 2,
          $sformatf("event %0d is not read whole between the off-schedule BCR at BC %0d and the orbit BCR at BC %0d",
                    exp_index[cut + 2], bcr_bc, resync_bc));
    $display("%0t ns: off-schedule BCR at BC %0d cuts event %0d after %0d slices, event %0d suppressed, event %0d sent as bunch %0d, orbit BCR at BC %0d",
             longint'($realtime / 1000.0), bcr_bc, trigger_event, slices, trigger_event + 1, trigger_event + 2,
             exp_new_bunch[cut + 2], resync_bc);
    read_ok(BCR_ERRORS, value, "BCR_ERRORS before the off-schedule BCR");
    check(value === monitor_expect_shift, $sformatf("BCR_ERRORS reads %0d before the off-schedule BCR, expected %0d",
                                                    value, monitor_expect_shift));
    extra_bcr_at = bcr_bc;
    wait_bc(bcr_bc + 8);
    read_ok(RUN_STATUS, value, "RUN_STATUS after the off-schedule BCR");
    check(value[1] === 1'b1, $sformatf("RUN_STATUS 0x%08x: BCR error not set", value));
    read_ok(BCR_ERRORS, value, "BCR_ERRORS after the off-schedule BCR");
    check(value === 1 + monitor_expect_shift, $sformatf("BCR_ERRORS reads %0d after the off-schedule BCR, expected %0d",
                                                        value, 1 + monitor_expect_shift));
    write_ok(RUN_STATUS, 32'h2, "RUN_STATUS clear");
    read_ok(RUN_STATUS, value, "RUN_STATUS after clearing");
    check(value[1] === 1'b0, $sformatf("RUN_STATUS 0x%08x: BCR error not cleared", value));
    wait_bc(resync_bc + 8);
    read_ok(RUN_STATUS, value, "RUN_STATUS after the orbit BCR");
    check(value[1] === 1'b1, $sformatf("RUN_STATUS 0x%08x: orbit BCR after the shift not seen as off-schedule",
                                       value));
    write_ok(RUN_STATUS, 32'h2, "RUN_STATUS clear");

    // The orbit BCR after the shift is the second off-schedule one, and clearing the error keeps the count
    read_ok(BCR_ERRORS, value, "BCR_ERRORS after the orbit BCR");
    check(value === 2 + monitor_expect_shift, $sformatf("BCR_ERRORS reads %0d after the orbit BCR, expected %0d",
                                                        value, 2 + monitor_expect_shift));
    $display("%0t ns: BCR_ERRORS %0d", longint'($realtime / 1000.0), value);
  endtask

  // Read case records back from the frozen ring and compare them with the model
  task automatic check_ring_records(input int first_entry, input int last_entry, input int step);
    logic [31:0] pointer, wraps, count;
    logic [383:0] ring;
    int total, skipped, checked, ring_index;
    write_ok(CONTROL, RECORDER_BIT | FREEZE_BIT, "CONTROL outputs off, recorder freeze");
    wait_bc(abs_bc + 12);
    total = wire_records.size();
    read_ok(RECORD_COUNT, count, "RECORD_COUNT");
    check(count === total, $sformatf("RECORD_COUNT %0d, %0d records seen on the wire", count, total));
    read_ok(RECORDER_POINTER, pointer, "RECORDER_POINTER");
    read_ok(RECORDER_WRAPS, wraps, "RECORDER_WRAPS");
    check(pointer <= total && wraps === 0, $sformatf("RECORDER_POINTER %0d wraps %0d after %0d records", pointer,
                                                     wraps, total));
    skipped = total - int'(pointer);
    $display("%0t ns: RECORDER_POINTER %0d after %0d records on the wire, reading every %0d%s case record",
             longint'($realtime / 1000.0), pointer, total, step, step == 1 ? "" : "th");

    checked = 0;
    for (int i = first_entry; i <= last_entry; i += step) begin
      if (exp_wire[i] < skipped) begin
        fail($sformatf("event %0d (bunch %0d) is not in the ring: wire record %0d, %0d records before the ring",
                       exp_index[i], exp_bunch[i], exp_wire[i], skipped));
        continue;
      end
      ring_index = exp_wire[i] - skipped;
      read_ring(ring_index, ring, checked == corrupt_ring);
      check(ring === exp_record[i][383:0], $sformatf("SDRAM record %0d differs from the model's record of event %0d",
                                                     ring_index, exp_index[i]));
      if (ring !== exp_record[i][383:0])
        report_difference({48'h0, ring}, {48'h0, exp_record[i][383:0]});
      else
        $display("%0t ns: SDRAM record %0d holds event %0d (bunch %0d) as modelled", longint'($realtime / 1000.0),
                 ring_index, exp_index[i], exp_bunch[i]);
      checked++;
    end
    check(checked == (last_entry - first_entry) / step + 1, $sformatf("%0d ring records read, %0d planned", checked,
                                                                     (last_entry - first_entry) / step + 1));
    write_ok(CONTROL, RECORDER_BIT, "CONTROL recorder resume");
    $display("%0t ns: %0d ring records compared with the model", longint'($realtime / 1000.0), checked);
  endtask

  // Link arrival and ALIGN_DELAY
  // An arrival figure lies within one BC of d / 25 ns + 6.35, where d is the delay of the frame line
  // from the start of the source's BC. The offset is the receiver pipeline and the late board count.
  localparam real ARRIVAL_OFFSET_BC = 6.35;

  function automatic real cable_ps(input int link);
    case (link)
      0:       return link0.CABLE_PS;
      1:       return link1.CABLE_PS;
      2:       return link2.CABLE_PS;
      default: return link3.CABLE_PS;
    endcase
  endfunction

  function automatic real expected_arrival(input int link);
    real since;
    since = $realtime - links_start_ps;
    return (cable_ps(link) + drift_rate[link] * since / 1.0e6) / BC_PS + ARRIVAL_OFFSET_BC + arrival_expect_shift;
  endfunction

  logic [31:0] arrival_kept [0:3];

  // Every link must read all zero, or keep the figures in arrival_kept
  task automatic check_arrival_cleared(input logic [3:0] cleared, input string what);
    logic [31:0] value;
    for (int l = 0; l < 4; l++) begin
      read_ok(LINK_ARRIVAL + 24'(l), value, $sformatf("LINK_ARRIVAL %0d %s", l, what));
      if (cleared[l])
        check(value === 32'h0, $sformatf("LINK_ARRIVAL %0d reads 0x%08x %s, expected 0", l, value, what));
      else
        check(value === arrival_kept[l], $sformatf("LINK_ARRIVAL %0d reads 0x%08x %s, expected 0x%08x kept", l, value,
                                                   what, arrival_kept[l]));
    end
  endtask

  task automatic run_arrival();
    logic [31:0] value, control, arrival [0:3], status [0:3];
    logic [15:0] retrains [0:3];
    longint disable_bc, write_bc, enable_bc;
    real expected;
    int latest, polls, old_delay, old_latency, whole, exact_after;
    logic locked;

    // Wait until the core runs and every link is locked
    polls = 0;
    do begin
      read_ok(RUN_STATUS, value, "RUN_STATUS before the measurement");
      locked = value[0] === 1'b1;
      for (int l = 0; l < 4; l++) begin
        read_ok(LINK_STATUS + 24'(l), status[l], $sformatf("LINK_STATUS %0d before the measurement", l));
        locked &= status[l][0] === 1'b1;
        retrains[l] = status[l][31:16];
      end
      polls++;
    end while (!locked && polls < 40);
    check(locked, $sformatf("links not locked after %0d polls", polls));
    $display("%0t ns: every link locked, retrain counts %0d %0d %0d %0d", longint'($realtime / 1000.0), retrains[0],
             retrains[1], retrains[2], retrains[3]);

    // Clear the figures and measure for at least 100 us
    for (int l = 0; l < 4; l++)
      write_ok(LINK_ARRIVAL + 24'(l), 32'h0, $sformatf("LINK_ARRIVAL %0d clear", l));
    #(110.0e6);
    latest = 0;
    for (int l = 0; l < 4; l++) begin
      read_ok(LINK_ARRIVAL + 24'(l), arrival[l], $sformatf("LINK_ARRIVAL %0d", l));
      read_ok(LINK_STATUS + 24'(l), status[l], $sformatf("LINK_STATUS %0d after the measurement", l));
      expected = expected_arrival(l);
      $display("%0t ns: link %0d: LINK_ARRIVAL 0x%08x, earliest %0d, latest %0d, expected %0.2f from %0.1f ns of cable",
               longint'($realtime / 1000.0), l, arrival[l], arrival[l][7:0], arrival[l][15:8], expected,
               cable_ps(l) / 1000.0);
      check(arrival[l][31] === 1'b1, $sformatf("LINK_ARRIVAL %0d reads 0x%08x, figures not valid", l, arrival[l]));
      check(real'(arrival[l][7:0]) >= expected - 1.0 && real'(arrival[l][7:0]) <= expected + 1.0,
            $sformatf("link %0d: earliest arrival %0d, expected %0.2f within one BC", l, arrival[l][7:0], expected));
      check(real'(arrival[l][15:8]) >= expected - 1.0 && real'(arrival[l][15:8]) <= expected + 1.0,
            $sformatf("link %0d: latest arrival %0d, expected %0.2f within one BC", l, arrival[l][15:8], expected));
      check(status[l][0] === 1'b1 && status[l][31:16] === retrains[l],
            $sformatf("LINK_STATUS %0d reads 0x%08x after the measurement, retrain count was %0d", l, status[l],
                      retrains[l]));
      if (arrival[l][15:8] > latest)
        latest = arrival[l][15:8];
    end

    // Take the latest arrival plus one, at least 7
    old_delay = align_delay;
    old_latency = latency;
    align_delay = latest + 1 < 7 ? 7 : latest + 1;
    align_delay += align_delay_adjust;
    check(align_delay >= 7 && align_delay <= 48, $sformatf("ALIGN_DELAY %0d is outside 7 to 48", align_delay));
    latency = 63 + align_delay + 22;
    $display("%0t ns: latest arrival %0d BC, ALIGN_DELAY %0d instead of %0d, latency %0d BC instead of %0d",
             longint'($realtime / 1000.0), latest, align_delay, old_delay, latency, old_latency);

    // Class the records around the change. Events in flight read wrong columns, and the first event
    // read whole afterwards can still find a link zeroed, so only the later ones must match exactly.
    read_ok(CONTROL, control, "CONTROL before the ALIGN_DELAY change");
    disable_bc = abs_bc + 250;
    write_bc = disable_bc + 250;
    enable_bc = write_bc + 250;
    tolerate_from = disable_bc;
    tolerate_to = enable_bc + 3 * 64;
    whole = 0;
    for (int i = 0; i < event_count; i++) begin
      // Hold the tail events read after the change to the new latency
      if (exp_index[i] < 0 && exp_start[i] + align_delay > write_bc + 2)
        exp_latency[i] = latency;
      if (exp_index[i] < 0 || exp_start[i] + old_latency + 6 < disable_bc - 1)
        continue;
      if (exp_start[i] + align_delay <= write_bc + 2) begin
        set_class(i, DONT_CARE, 1'b0, 4'h0, 4'h0);
        continue;
      end
      exp_latency[i] = latency;
      if (exp_start[i] + latency - 1 < enable_bc - 2)
        set_class(i, FORBIDDEN, 1'b0, 4'h0, 4'h0);
      else if (exp_start[i] + latency - 1 <= enable_bc + 8)
        set_class(i, DONT_CARE, 1'b0, 4'h0, 4'h0);
      else if (whole == 0)
        set_class(i, LOOSE, 1'b1, 4'hF, 4'h0);
      whole++;
    end

    // Apply the new delay with the outputs off
    write_launch_at(disable_bc, CONTROL, control & ~OUTPUT_BIT, OK, "CONTROL outputs off");
    write_launch_at(write_bc, ALIGN_DELAY, align_delay, OK, "ALIGN_DELAY from the arrival figures");
    write_launch_at(enable_bc, CONTROL, control, OK, "CONTROL outputs on");
    read_ok(ALIGN_DELAY, value, "ALIGN_DELAY read back");
    check(value === align_delay, $sformatf("ALIGN_DELAY reads %0d, expected %0d", value, align_delay));

    // Every record after the change must match exactly at the new latency
    close_scoreboard();
    exact_after = 0;
    for (int i = 0; i < event_count; i++)
      if (exp_class[i] == REQUIRED && exp_seen[i] && exp_latency[i] == latency)
        exact_after++;
    check(exact_after >= 8, $sformatf("%0d required records at the new latency, expected at least 8", exact_after));
    $display("%0t ns: %0d required records at the new latency of %0d BC", longint'($realtime / 1000.0), exact_after,
             latency);

    // A write clears one link's figures and keeps the others
    for (int l = 0; l < 4; l++)
      read_ok(LINK_ARRIVAL + 24'(l), arrival_kept[l], $sformatf("LINK_ARRIVAL %0d after the stimulus", l));
    write_ok(LINK_ARRIVAL + 24'(clear_link), 32'h0, "LINK_ARRIVAL clear of one link");
    check_arrival_cleared(4'(1 << clear_link), "after clearing one link");
    for (int l = 0; l < 4; l++)
      write_ok(LINK_ARRIVAL + 24'(l), 32'h0, $sformatf("LINK_ARRIVAL %0d clear", l));
    check_arrival_cleared(4'hF, "after clearing every link");
  endtask

  // SDRAM read capture bring-up
  localparam logic [23:0] PATTERN_ADDRESS = 24'hFFFFF0;
  localparam int          CAPTURE_SETTINGS = 128;

  function automatic logic [15:0] pattern(input int word);
    case (word)
      0:       return 16'h0000;
      1:       return 16'hFFFF;
      2:       return 16'h5555;
      3:       return 16'hAAAA;
      4:       return 16'h3333;
      5:       return 16'hCCCC;
      6:       return 16'h0F0F;
      default: return 16'hF0F0;
    endcase
  endfunction

  // Register value of sweep setting s
  function automatic logic [31:0] capture_value(input int setting);
    return 32'(256 * (setting / 32) + setting % 32);
  endfunction

  // Write a capture setting and poll until the phase has arrived
  task automatic set_capture(input int setting, input string what);
    logic [31:0] value;
    int polls;
    write_ok(SDRAM_CAPTURE, capture_value(setting), $sformatf("SDRAM_CAPTURE %s", what));
    polls = 0;
    do begin
      read_ok(SDRAM_CAPTURE, value, $sformatf("SDRAM_CAPTURE poll, %s", what));
      polls++;
    end while (value[31] !== 1'b0 && polls < 20);
    check(value[31] === 1'b0 && value[9:0] === capture_value(setting),
          $sformatf("SDRAM_CAPTURE reads 0x%08x after %0d polls, %s, expected 0x%03x", value, polls, what,
                    capture_value(setting)));
  endtask

  // Read the pattern back, passing only when every access answers OK and every word is equal
  task automatic pattern_reads_back(output logic good, output int wrong);
    logic [31:0] value;
    logic [7:0] status;
    good = 1'b1;
    wrong = 0;
    spi_write(SDRAM_ADDRESS, PATTERN_ADDRESS, status);
    if (status !== OK)
      good = 1'b0;
    for (int w = 0; w < 8; w++) begin
      spi_read(SDRAM_DATA, value, status);
      if (status !== OK || value[15:0] !== pattern(w)) begin
        good = 1'b0;
        wrong++;
      end
    end
  endtask

  // Sweep setting at which the read data become valid, or stop being valid, at the FPGA pins.
  // The READ leaves on a clk_core edge, sdram_clk rises half a period later, and a CAS latency 3 word
  // is valid from 2 periods + tAC to 3 periods + tOH after that, plus the board both ways. Setting s
  // captures 3 periods + s / 32 of a period after the edge.
  function automatic real predicted_setting(input logic last);
    real period, valid;
    period = BC_PS / 3.0;
    valid = period / 2.0 + 2.0 * board_delay_ps + (last ? 3.0 * period + sdram.T_OH : 2.0 * period + sdram.T_AC);
    return (valid - 3.0 * period) / (period / 32.0);
  endfunction

  function automatic real predicted_centre();
    return (predicted_setting(1'b0) + predicted_setting(1'b1)) / 2.0;
  endfunction

  task automatic sdram_bringup();
    logic [31:0] control, value;
    logic good, passing [0:CAPTURE_SETTINGS-1];
    int wrong, first_pass, last_pass, runs, count, centre, expected_length;
    string text;
    $display("%0t ns: SDRAM bring-up with %0.2f ns of board delay each way", longint'($realtime / 1000.0),
             board_delay_ps / 1000.0);

    // Wait for the SDRAM power-up sequence
    if (lock_seen_ps + 110.0e6 > $realtime)
      #(lock_seen_ps + 110.0e6 - $realtime);

    // Freeze the recorder and write the pattern above the ring
    read_ok(CONTROL, control, "CONTROL before the bring-up");
    write_ok(CONTROL, control | FREEZE_BIT, "CONTROL recorder freeze");
    write_ok(SDRAM_ADDRESS, PATTERN_ADDRESS, "SDRAM_ADDRESS of the pattern");
    for (int w = 0; w < 8; w++)
      write_ok(SDRAM_DATA, {16'h0, pattern(w)}, $sformatf("SDRAM_DATA pattern word %0d", w));

    // Read the pattern at the reset setting, which a short board misses
    read_ok(SDRAM_CAPTURE, value, "SDRAM_CAPTURE at reset");
    check(value[30:0] === 31'h108, $sformatf("SDRAM_CAPTURE reads 0x%08x at reset, expected 0x108", value));
    pattern_reads_back(good, wrong);
    $display("%0t ns: the reset setting reads %0d of 8 pattern words wrong", longint'($realtime / 1000.0), wrong);
    if (default_capture == "") begin
      default_capture = predicted_setting(1'b0) < 40.0 && predicted_setting(1'b1) > 40.0 ? "pass" : "fail";
      $display("%0t ns: the reset setting (40) should %s, the model's valid data span settings %0.1f to %0.1f",
               longint'($realtime / 1000.0), default_capture, predicted_setting(1'b0), predicted_setting(1'b1));
    end
    if (default_capture == "fail")
      check(!good, $sformatf("the reset setting 0x108 read the pattern back with %0.2f ns of board delay",
                             board_delay_ps / 1000.0));
    else if (default_capture == "pass")
      check(good, $sformatf("the reset setting 0x108 read %0d pattern words wrong with %0.2f ns of board delay",
                            wrong, board_delay_ps / 1000.0));
    else
      fail($sformatf("+default_capture=%s is neither pass nor fail", default_capture));

    // Sweep every setting
    for (int setting = 0; setting < CAPTURE_SETTINGS; setting++) begin
      set_capture(setting, $sformatf("setting %0d", setting));
      pattern_reads_back(good, wrong);
      passing[setting] = good;
      if (setting % 16 == 15)
        $display("%0t ns: swept settings to %0d", longint'($realtime / 1000.0), setting);
    end

    // Find the run of passing settings
    text = "";
    first_pass = -1;
    last_pass = -1;
    runs = 0;
    count = 0;
    for (int setting = 0; setting < CAPTURE_SETTINGS; setting++) begin
      text = {text, passing[setting] ? "+" : "."};
      if (passing[setting]) begin
        if (setting == 0 || !passing[setting - 1])
          runs++;
        if (first_pass < 0)
          first_pass = setting;
        last_pass = setting;
        count++;
      end
    end
    $display("%0t ns: sweep %s", longint'($realtime / 1000.0), text);
    check(count > 0, "no SDRAM_CAPTURE setting reads the pattern back");
    check(runs == 1, $sformatf("the passing settings form %0d runs, expected one", runs));
    check(first_pass > 0 && last_pass < CAPTURE_SETTINGS - 1,
          $sformatf("the passing run %0d to %0d touches an end of the sweep", first_pass, last_pass));
    centre = (first_pass + last_pass) / 2;

    // A 0.26 ns step over the model's valid data window of tCK - (tAC - tOH)
    expected_length = int'((BC_PS / 3.0 - sdram.T_AC + sdram.T_OH) / (BC_PS / 96.0));
    check(count >= expected_length - 2 && count <= expected_length + 2,
          $sformatf("%0d settings pass, the model's valid window gives %0d", count, expected_length));
    check(real'(centre) > predicted_centre() - 3.0 && real'(centre) < predicted_centre() + 3.0,
          $sformatf("centre setting %0d, predicted %0.1f from the board delay", centre, predicted_centre()));
    $display("%0t ns: settings %0d to %0d pass (%0d), centre %0d (0x%03x), predicted %0.1f",
             longint'($realtime / 1000.0), first_pass, last_pass, count, centre, capture_value(centre),
             predicted_centre());

    // Take the centre and resume recording
    if (count > 0) begin
      set_capture(centre, "centre");
      pattern_reads_back(good, wrong);
      check(good, $sformatf("the centre setting %0d read %0d pattern words wrong", centre, wrong));
    end
    write_ok(CONTROL, control, "CONTROL recorder resume");
  endtask

  task automatic run_sdram_case();
    check_running_then_write(1'b1);
    close_scoreboard();
    check_written_registers();
    check_ring_records(entry_of(0), entry_of(case_events - 1), 1);
  endtask

  // Full-length run
  task automatic run_long();
    logic [31:0] value;
    check_running_then_write(1'b1);
    close_scoreboard();
    check_written_registers();
    check(records_matched == case_events, $sformatf("%0d of %0d case records matched", records_matched, case_events));
    check(latency_checks >= case_events && latency_low == latency && latency_high == latency,
          $sformatf("latency %0d to %0d BC over %0d records, expected %0d for all", latency_low, latency_high,
                    latency_checks, latency));
    read_ok(BCR_ERRORS, value, "BCR_ERRORS after the full-length run");
    check(value === monitor_expect_shift, $sformatf("BCR_ERRORS reads %0d after the full-length run, expected %0d",
                                                    value, monitor_expect_shift));
    check_ring_records(entry_of(0), entry_of(case_events - 1), ring_step);
  endtask

  // Restarts
  // The reads of BCN 0 and 1 after the BCR that starts the core are taken as in flight
  localparam int START_FLIGHT_BCS = 2;

  // First BC in which the core can take the column index after a start. The read must follow the
  // reads in flight and the BC in which the links were seen locked, and it must lie at BCN
  // ALIGN_DELAY or later, because the earlier reads of an orbit name counts of the orbit before.
  function automatic longint index_read_bc(input longint bcr_bc, input longint ready_bc);
    longint first, count;
    first = bcr_bc + 1 + START_FLIGHT_BCS;
    if (ready_bc + 2 > first)
      first = ready_bc + 2;
    count = (first - bcr_bc - 1) % orbit;
    return count < align_delay ? first + align_delay - count : first;
  endfunction

  // Class the records around a restart at a BCR. Records cut by the disturbance are optional, and
  // records of events whose column 0 is read before the core can take the index must not arrive.
  // While the links may still be locking, up to ready_bc, the index can be taken at any read, so
  // events read whole after the reads in flight are optional there. The first event whose column 0
  // is read once the index can be taken may flag any link, and every later event must match
  // exactly. A bcr_bc of -1 stands for a BCR not yet known.
  task automatic classify_restart(input longint disturb_bc, input longint bcr_bc, input longint ready_bc);
    longint column0_bc, index_bc;
    index_bc = bcr_bc >= 0 ? index_read_bc(bcr_bc, ready_bc) : -1;
    for (int i = 0; i < event_count; i++) begin
      if (record_done_before(i, disturb_bc))
        continue;
      column0_bc = exp_start[i] + align_delay + 1;
      if (bcr_bc >= 0 && column0_bc >= index_bc + 64)
        set_class(i, REQUIRED, 1'b1, 4'h0, 4'h0);
      else if (bcr_bc >= 0 && column0_bc >= index_bc)
        set_class(i, LOOSE, 1'b1, 4'hF, 4'h0);
      else if (bcr_bc >= 0 && ready_bc > bcr_bc + 1 && column0_bc >= bcr_bc + 1 + START_FLIGHT_BCS)
        set_class(i, LOOSE, 1'b0, 4'hF, 4'h0);
      else if (exp_start[i] + latency + 6 >= disturb_bc - 2 && exp_start[i] + latency - 1 <= disturb_bc + 2)
        set_class(i, OPTIONAL, 1'b0, 4'h0, 4'h0);
      else
        set_class(i, FORBIDDEN, 1'b0, 4'h0, 4'h0);
    end
  endtask

  // Stop the run when the stimulus ends before a planned BC
  task automatic require_stimulus(input longint bc, input string what);
    if (bc > last_start())
      $fatal(1, "%s needs the stimulus up to BC %0d, and %s ends at BC %0d; give more events", what, bc, case_name,
             last_start());
  endtask

  // Column that the sources send in a given BC
  function automatic int source_column(input longint bc);
    return int'(((bc - exp_start[0]) % 64 + 64) % 64);
  endfunction

  // First BC at or after a given one that lies 30 BC after the start word of a record at a latency,
  // in the middle of the idle words between two records
  function automatic longint quiet_bc(input longint after, input int record_latency);
    longint phase;
    phase = ((after - (exp_start[0] + record_latency - 1 + 30)) % 64 + 64) % 64;
    return phase == 0 ? after : after + 64 - phase;
  endfunction

  // Poll RUN_STATUS until every link is locked, and give the BC in which the answer came
  task automatic wait_links_locked(input string what, output longint seen_bc);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_ok(RUN_STATUS, value, $sformatf("RUN_STATUS %s", what));
      polls++;
    end while (value[9:6] !== 4'hF && polls < 80);
    seen_bc = abs_bc;
    check(value[9:6] === 4'hF, $sformatf("%s: links locked %04b after %0d RUN_STATUS reads", what, value[9:6], polls));
    $display("%0t ns: %s: every link locked, RUN_STATUS 0x%08x after %0d reads", longint'($realtime / 1000.0), what,
             value, polls);
  endtask

  // Let the TTC send BCRs again from the next orbit
  task automatic release_bcrs(output longint bcr_bc);
    bcr_bc = next_bcr(abs_bc + 2);
    bcr_resume = bcr_bc;
    bcr_holding = 1'b0;
    $display("%0t ns: BCRs sent again from BC %0d, in source column %0d", longint'($realtime / 1000.0), bcr_bc,
             source_column(bcr_bc));
  endtask

  // First BC at or after a given one that lies a given number of BCs into an orbit
  function automatic longint at_phase(input longint after, input longint phase);
    return after + (((abs_zero + phase - after) % orbit) + orbit) % orbit;
  endfunction

  // Restart phase of a trial from +restart_phases, checked against the orbit
  function automatic longint restart_phase(input int trial);
    longint phase;
    phase = list_item(restart_phases, trial, "restart_phases");
    if (phase >= orbit)
      $fatal(1, "+restart_phases: %0d BC is not inside an orbit of %0d BC", phase, orbit);
    return phase;
  endfunction

  // After a restart the core must run with every link locked and none zeroed
  task automatic check_restart_state(input string what);
    logic [31:0] value;
    read_ok(RUN_STATUS, value, $sformatf("RUN_STATUS %s", what));
    $display("%0t ns: RUN_STATUS 0x%08x %s", longint'($realtime / 1000.0), value, what);
    check(value[0] === 1'b1, $sformatf("RUN_STATUS 0x%08x %s: not running", value, what));
    check(value[9:6] === 4'hF && value[5:2] === 4'h0,
          $sformatf("RUN_STATUS 0x%08x %s: links locked %04b and zeroed %04b, expected all locked and none zeroed",
                    value, what, value[9:6], value[5:2]));
    check(status_led[1] === 1'b1, $sformatf("status_led %03b %s: running not lit", status_led, what));
  endtask

  // Write the settings again after a board reset, which returns every register to its reset value
  task automatic restore_settings();
    write_ok(ORBIT_LENGTH, orbit, "ORBIT_LENGTH after the board reset");
    write_ok(ALIGN_DELAY, align_delay, "ALIGN_DELAY after the board reset");
    write_ok(SEED_THRESHOLD, seed_threshold, "SEED_THRESHOLD after the board reset");
    write_ok(HT_THRESHOLD, ht_threshold, "HT_THRESHOLD after the board reset");
    write_ok(CENTRAL_BAND, central_band, "CENTRAL_BAND after the board reset");
    write_ok(CENTRAL_THRESHOLD, central_threshold, "CENTRAL_THRESHOLD after the board reset");
    write_calibration();
    write_ok(CONTROL, RECORDER_BIT | OUTPUT_BIT, "CONTROL after the board reset");
  endtask

  // Pulse board_rst_n for 1 us at a planned BC and wait for the PLL. The TTC holds its BCRs when asked.
  task automatic board_reset(input longint reset_bc, input logic hold_bcrs);
    fork
      begin
        wait_bc(reset_bc - 2);
        monitor_mute = 1'b1;
      end
    join_none
    wait_bc(reset_bc);
    xcheck_on = 1'b0;
    if (hold_bcrs)
      bcr_holding = 1'b1;
    board_rst_n = 1'b0;
    $display("%0t ns: board reset at BC %0d for 1 us", longint'($realtime / 1000.0), reset_bc);
    wait_bc(reset_bc + 40);
    board_rst_n = 1'b1;
    board_release_bc = bc_at($realtime);
    #(100000);
    write_ok(RESET_CONTROL, 32'h0, "RESET_CONTROL after the board reset");
    wait_for_lock("after the board reset");
    xcheck_on = 1'b1;
  endtask

  // Core resets held for the lengths of +restart_holds and released at the orbit phases of +restart_phases
  task automatic run_restart_core();
    longint assert_bc, release_bc, bcr_bc, hold, phase;
    int trials;
    trials = list_count(restart_holds);
    if (trials == 0 || list_count(restart_phases) != trials)
      $fatal(1, "restart_core needs as many +restart_phases as +restart_holds, and at least one");
    check_running_state(1'b1);
    for (int t = 0; t < trials; t++) begin
      hold = list_item(restart_holds, t, "restart_holds");
      phase = restart_phase(t);
      if (hold < frame_bcs())
        $fatal(1, "+restart_holds: %0d BC is shorter than one SPI frame of %0d BC", hold, frame_bcs());
      if (phase < 40 || phase > orbit - 40)
        $fatal(1, "+restart_phases: a release %0d BC into the orbit is within 40 BC of a BCR", phase);
      release_bc = at_phase(abs_bc + 140 + hold, phase);
      assert_bc = release_bc - hold;
      bcr_bc = next_bcr(release_bc + 1);
      require_stimulus(bcr_bc + 64 * 8, "restart_core");
      classify_restart(assert_bc, bcr_bc, bcr_bc + 1);
      mute_around_bcr(bcr_bc);
      $display("%0t ns: restart %0d: core reset at BC %0d held %0d BC (%0.1f us), released %0d BC into the orbit, BCR at BC %0d in source column %0d",
               longint'($realtime / 1000.0), t + 1, assert_bc, hold, real'(hold) * BC_PS / 1.0e6, phase, bcr_bc,
               source_column(bcr_bc));
      write_launch_at(assert_bc, RESET_CONTROL, 32'h1, OK, "RESET_CONTROL core reset");
      check(status_led[1] === 1'b0, $sformatf("status_led %03b with the core reset held: running still lit", status_led));
      write_launch_at(release_bc, RESET_CONTROL, 32'h0, OK, "RESET_CONTROL core release");
      wait_bc(bcr_bc + 64 * 3);
      check_restart_state($sformatf("three events after restart %0d", t + 1));
    end
  endtask

  // Bunch clock losses of +restart_losses, ending at the orbit phases of +restart_phases, with the
  // BCRs held until the links have locked again
  task automatic run_restart_relock();
    longint loss_bc, return_bc, bcr_bc, locked_bc, phase;
    int trials;
    trials = list_count(restart_losses);
    if (trials == 0 || list_count(restart_phases) != trials)
      $fatal(1, "restart_relock needs as many +restart_phases as +restart_losses, and at least one");
    check_running_state(1'b1);
    for (int t = 0; t < trials; t++) begin
      phase = restart_phase(t);
      return_bc = at_phase(abs_bc + 40 + list_item(restart_losses, t, "restart_losses"), phase);
      loss_bc = return_bc - list_item(restart_losses, t, "restart_losses");
      classify_restart(loss_bc, -1, -1);
      $display("%0t ns: restart %0d: bunch clock stops at BC %0d for %0d BC (%0.1f us) and returns %0d BC into the orbit, BCRs held back",
               longint'($realtime / 1000.0), t + 1, loss_bc, return_bc - loss_bc,
               real'(return_bc - loss_bc) * BC_PS / 1.0e6, phase);
      fork
        begin
          wait_bc(loss_bc - 2);
          monitor_mute = 1'b1;
        end
      join_none
      wait_bc(loss_bc);
      bcr_holding = 1'b1;
      bunch_enable = 1'b0;
      xcheck_on = 1'b0;
      wait_bc(return_bc);
      bunch_enable = 1'b1;
      wait_for_lock($sformatf("restart %0d", t + 1));
      xcheck_on = 1'b1;
      wait_links_locked($sformatf("after restart %0d", t + 1), locked_bc);
      release_bcrs(bcr_bc);
      require_stimulus(bcr_bc + 64 * 8, "restart_relock");
      classify_restart(loss_bc, bcr_bc, bcr_bc + 1);
      mute_around_bcr(bcr_bc);
      wait_bc(bcr_bc + 64 * 3);
      check_restart_state($sformatf("three events after restart %0d", t + 1));
    end
  endtask

  // Power-ups in which the links lock before the first BCR, one for each orbit phase of +restart_phases
  // at which board_rst_n is released. The first is the power-up of the run, for which start_sources
  // places source count 0, and the others follow a board reset.
  task automatic run_restart_power();
    longint reset_bc, bcr_bc, locked_bc;
    reset_bc = 0;
    classify_restart(reset_bc, -1, -1);
    for (int t = 0; t < list_count(restart_phases); t++) begin
      if (t > 0) begin
        reset_bc = at_phase(abs_bc + 80, restart_phase(t)) - 40;
        classify_restart(reset_bc, -1, -1);
        board_reset(reset_bc, 1'b1);
        restore_settings();
      end
      wait_links_locked($sformatf("power-up %0d", t + 1), locked_bc);
      release_bcrs(bcr_bc);
      require_stimulus(bcr_bc + 64 * 8, "restart_power");
      classify_restart(reset_bc, bcr_bc, bcr_bc + 1);
      mute_around_bcr(bcr_bc);
      wait_bc(bcr_bc + 64 * 3);
      check_restart_state($sformatf("three events after power-up %0d", t + 1));
    end
  endtask

  // ALIGN_DELAY changes
  // Change ALIGN_DELAY while the links run. With the outputs off this is the last step of the ALIGN_DELAY
  // procedure. With the outputs on, the write lands in column 2 of an event at the old read point, so
  // that the old and the new read point are in the same event for the 17 BC that the write can take.
  task automatic change_align_delay(input int new_delay, input logic outputs_on, input int write_ps);
    logic [31:0] value, control;
    longint disable_bc, write_bc, enable_bc, start_word, after_bc;
    int old_delay, old_latency, whole, first_exact, entry, column, shift, due, exact;
    string outputs;
    if (new_delay < 7 || new_delay > 48)
      $fatal(1, "ALIGN_DELAY %0d is outside 7 to 48", new_delay);
    old_delay = align_delay;
    old_latency = latency;
    read_ok(CONTROL, control, "CONTROL before the ALIGN_DELAY change");
    align_delay = new_delay;
    latency = 63 + align_delay + 22;
    first_exact = -1;
    whole = 0;
    if (!outputs_on) begin
      disable_bc = quiet_bc(abs_bc + 140, old_latency);
      write_bc = disable_bc + 180;
      enable_bc = quiet_bc(write_bc + 180, latency);
      after_bc = enable_bc;
      for (int i = 0; i < event_count; i++) begin
        start_word = exp_start[i] + old_latency - 1;
        if (start_word + 7 < disable_bc - 1)
          continue;

        // Read whole at the old point, so its record leaves while the outputs are off
        if (exp_start[i] + old_delay + 63 < write_bc) begin
          set_class(i, start_word >= disable_bc + 2 ? FORBIDDEN : OPTIONAL, 1'b0, 4'h0, 4'h0);
          continue;
        end

        // Being read at the change, so never sent
        if (exp_start[i] + align_delay <= write_bc + 20) begin
          set_class(i, FORBIDDEN, 1'b0, 4'h0, 4'h0);
          continue;
        end

        // Read whole at the new point
        exp_latency[i] = latency;
        start_word = exp_start[i] + latency - 1;
        if (start_word + 7 < enable_bc - 2)
          set_class(i, FORBIDDEN, 1'b0, 4'h0, 4'h0);
        else if (whole == 0)
          set_class(i, LOOSE, 1'b1, 4'hF, 4'h0);
        else begin
          set_class(i, REQUIRED, 1'b1, 4'h0, 4'h0);
          if (first_exact < 0 && exp_index[i] >= 0)
            first_exact = i;
        end
        whole++;
      end
    end else begin
      shift = old_delay - new_delay;
      if (shift > 43 || shift < -43)
        $fatal(1, "ALIGN_DELAY %0d to %0d with the outputs on moves the read point out of the event", old_delay,
               new_delay);
      column = shift >= 0 ? 2 : 2 - shift;
      entry = 0;
      while (entry < event_count && exp_start[entry] + old_delay + column < abs_bc + 140)
        entry++;
      require_stimulus(exp_start[entry] + 64 * 8, "align_change");
      write_bc = exp_start[entry] + old_delay + column;
      after_bc = write_bc;
      for (int i = 0; i < event_count; i++) begin
        if (exp_start[i] + old_latency + 6 < write_bc - 1)
          continue;
        if (i < entry)
          set_class(i, OPTIONAL, 1'b0, 4'h0, 4'h0);
        else if (i == entry)
          set_class(i, FORBIDDEN, 1'b0, 4'h0, 4'h0);
        else begin
          exp_latency[i] = latency;

          // The reads in flight at the write are taken as missing, so every link stays zeroed for this event
          if (i == entry + 1)
            set_class(i, ZEROED, 1'b1, 4'h0, 4'h0);
          else begin
            set_class(i, REQUIRED, 1'b1, 4'h0, 4'h0);
            if (first_exact < 0 && exp_index[i] >= 0)
              first_exact = i;
          end
        end
      end
    end
    require_stimulus(after_bc + 64 * 8, "align_change");
    outputs = outputs_on ? "on" : "off";
    $display("%0t ns: ALIGN_DELAY %0d to %0d with the outputs %s, written %0.1f ns into BC %0d, latency %0d BC from the record of event %0d",
             longint'($realtime / 1000.0), old_delay, align_delay, outputs, write_ps / 1000.0, write_bc, latency,
             first_exact >= 0 ? exp_index[first_exact] : -1);

    // Make the change
    if (!outputs_on)
      write_launch_at(disable_bc, CONTROL, control & ~OUTPUT_BIT, OK, "CONTROL outputs off");
    write_launch_at(write_bc, ALIGN_DELAY, align_delay, OK, $sformatf("ALIGN_DELAY %0d", align_delay), real'(write_ps));
    if (!outputs_on)
      write_launch_at(enable_bc, CONTROL, control, OK, "CONTROL outputs on");
    read_ok(ALIGN_DELAY, value, "ALIGN_DELAY read back");
    check(value === align_delay, $sformatf("ALIGN_DELAY reads %0d, expected %0d", value, align_delay));

    // No link may stay zeroed, and the records must match at the new latency
    wait_bc(after_bc + 64 * 5 + latency);
    check_restart_state($sformatf("after ALIGN_DELAY %0d", align_delay));
    count_due(first_exact, 1'b0, due, exact);
    check(first_exact >= 0 && due >= 3 && exact == due,
          $sformatf("ALIGN_DELAY %0d: %0d of %0d due records matched at the new latency of %0d BC, expected at least 3",
                    align_delay, exact, due, latency));
    $display("%0t ns: ALIGN_DELAY %0d: %0d records matched at the new latency of %0d BC", longint'($realtime / 1000.0),
             align_delay, exact, latency);
  endtask

  // The ALIGN_DELAY procedure for each value of +align_values, then back to the bring-up value with the
  // outputs on. The writes are launched at the times of +align_write_ps into their BC, in turn.
  task automatic run_align_change();
    int start_delay, changes, offsets;
    changes = list_count(align_values);
    offsets = list_count(align_write_ps);
    if (changes == 0 || offsets == 0)
      $fatal(1, "align_change needs +align_values and +align_write_ps with at least one value each");
    for (int k = 0; k < offsets; k++)
      if (list_item(align_write_ps, k, "align_write_ps") >= BC_PS)
        $fatal(1, "+align_write_ps: %0d ps is not inside a BC", list_item(align_write_ps, k, "align_write_ps"));
    start_delay = align_delay;
    check_running_state(1'b1);
    for (int k = 0; k < changes; k++)
      change_align_delay(list_item(align_values, k, "align_values"), 1'b0,
                         list_item(align_write_ps, k % offsets, "align_write_ps"));
    change_align_delay(start_delay, 1'b1, list_item(align_write_ps, changes % offsets, "align_write_ps"));
    close_scoreboard();
  endtask

  // ALIGN_DELAY written with the outputs on while an event with jets is read
  localparam int LIVE_BACK_DELAY = 48;
  localparam int LIVE_FORWARD_DELAY = 12;

  // Landing bounds of a live write, measured on the column feed with one clk_core period of margin
  localparam real WRITE_LAND_FIRST_PS = 42000.0;
  localparam real WRITE_LAND_LAST_PS = 66500.0;
  localparam int  FLIGHT_LEAST_BCS = 0;
  localparam int  FLIGHT_MOST_BCS = 2;

  // List every clk_core cycle, as a BC and a pass, in which a write launched at a time can land
  longint landing_bcs[$];
  int     landing_steps[$];

  function automatic void find_landings(input real launch_ps, input real extra_ps, input string name);
    real cycle_ps;
    landing_bcs.delete();
    landing_steps.delete();
    for (longint bc = bc_at(launch_ps + WRITE_LAND_FIRST_PS + extra_ps);
         bc <= bc_at(launch_ps + WRITE_LAND_LAST_PS + extra_ps); bc++)
      for (int step = 0; step < 3; step++) begin
        cycle_ps = bc_time(bc) + real'(step) * BC_PS / 3.0;
        if (cycle_ps < launch_ps + WRITE_LAND_FIRST_PS + extra_ps || cycle_ps > launch_ps + WRITE_LAND_LAST_PS + extra_ps)
          continue;
        landing_bcs.push_back(bc);
        landing_steps.push_back(step);
      end
    if (landing_bcs.size() == 0)
      $fatal(1, "%s: no clk_core cycle lies within the landing bounds", name);
  endfunction

  // Write ALIGN_DELAY live, check the state five events later and wait until event entry + 5 is due
  task automatic write_live_align(input longint write_bc, input int write_ps, input int entry);
    logic [31:0] value;
    write_launch_at(write_bc, ALIGN_DELAY, align_delay, OK, $sformatf("ALIGN_DELAY %0d", align_delay), real'(write_ps));
    read_ok(ALIGN_DELAY, value, "ALIGN_DELAY read back");
    check(value === align_delay, $sformatf("ALIGN_DELAY reads %0d, expected %0d", value, align_delay));
    wait_bc(write_bc + 64 * 5 + latency);
    check_restart_state($sformatf("after ALIGN_DELAY %0d", align_delay));
    wait_bc(exp_start[entry + 5] + latency + 11);
  endtask

  // Count the records from an event on that must be exact and are due by now, and those matched
  task automatic count_due(input int first, input bit with_chained, output int due, output int exact);
    due = 0;
    exact = 0;
    for (int i = first; i >= 0 && i < event_count; i++)
      if ((exp_class[i] == REQUIRED || (with_chained && exp_class[i] == CHAINED)) && exp_start[i] + latency + 6 < abs_bc - 4) begin
        due++;
        if (exp_matched[i])
          exact++;
      end
  endtask

  // Count the jets of a record whose seeds are decided in columns read before a given one. A seed in
  // column p is decided when column p + 4 is read, but the seam seeds of columns 0 to 3 and 60 to 63
  // wait for column 63.
  function automatic int jets_decided_before(input logic [431:0] bits, input int column);
    int count, seed_column;
    count = 0;
    for (int n = 0; n < 12; n++) begin
      seed_column = bits[96 + 25 * n +: 6];
      if (bits[78 + 25 * n +: 25] != 0 && seed_column >= 4 && seed_column <= 59 && seed_column + 4 < column)
        count++;
    end
    return count;
  endfunction

  // Write ALIGN_DELAY with the outputs on while the given column of an event is read at the old point.
  // The event is not sent. The next one is sent with every link zeroed when its column 0 is read after
  // the reads in flight, and is not sent otherwise, and then the one after it is zeroed.
  task automatic live_align_change(input int new_delay, input int launch_column, input int write_ps);
    logic [31:0] value;
    logic allow_whole, allow_absent, sent;
    longint write_bc, read_start, column0_bc, landing_first, landing_last;
    real launch_ps;
    int old_delay, old_latency, first_column, last_column, entry, chain, missing_column, due, exact;
    string outcome, next_sent, chain_matched;

    // Keep both read points inside the event, after its first decided seeds
    old_delay = align_delay;
    old_latency = latency;
    first_column = new_delay - old_delay > 9 ? new_delay - old_delay : 9;
    last_column = old_delay > new_delay ? 63 - (old_delay - new_delay) : 63;
    if (launch_column < first_column || launch_column > last_column)
      $fatal(1, "ALIGN_DELAY %0d to %0d: launch column %0d lies outside columns %0d to %0d, where both read points stay in one event with decided jets",
             old_delay, new_delay, launch_column, first_column, last_column);

    // Take the first event that leaves room for the SPI frame and has a jet decided before the launch
    entry = 0;
    while (entry < event_count && exp_start[entry] + old_delay + 1 + launch_column < abs_bc + 140)
      entry++;
    while (entry < event_count && (exp_index[entry] < 0 || jets_decided_before(exp_record[entry], launch_column) == 0))
      entry++;
    if (entry >= event_count || exp_index[entry] < 0)
      $fatal(1, "align_live: no event of %s from BC %0d on has a jet decided before column %0d, so the change would drop no jet",
             case_name, abs_bc + 140, launch_column);
    require_stimulus(exp_start[entry] + 64 * 8, "align_live");

    // Column c of an event is read in the BC that starts ALIGN_DELAY + c + 1 BCs after its send
    write_bc = exp_start[entry] + old_delay + 1 + launch_column;
    read_start = exp_start[entry] + old_delay + 1;
    column0_bc = exp_start[entry + 1] + new_delay + 1;
    launch_ps = bc_time(write_bc) + real'(write_ps);

    // Try every clk_core cycle in which the write can land. A landing in pass p of BC W loses the
    // reads of BCs W and W + 1, and that of W - 1 when p is 0. The new point starts in W + 1, or in
    // W + 2 when p is 2.
    allow_whole = 1'b0;
    allow_absent = 1'b0;
    find_landings(launch_ps, 0.0, $sformatf("ALIGN_DELAY %0d to %0d", old_delay, new_delay));
    landing_first = landing_bcs[0];
    landing_last = landing_bcs[$];
    foreach (landing_bcs[k]) begin
        longint bc = landing_bcs[k];
        int step = landing_steps[k];
        missing_column = int'((step == 0 ? bc - 1 : bc) - read_start);
        if (missing_column < 0 || missing_column > 63)
          $fatal(1, "ALIGN_DELAY %0d to %0d: a write launched in column %0d can land in pass %0d of BC %0d and lose column %0d, outside event %0d",
                 old_delay, new_delay, launch_column, step, bc, missing_column, exp_index[entry]);
        if (column0_bc <= bc + FLIGHT_MOST_BCS)
          allow_absent = 1'b1;
        if (column0_bc >= bc + (step == 2 ? 2 : 1) && column0_bc > bc + FLIGHT_LEAST_BCS)
          allow_whole = 1'b1;
      end

    // Class the records from the landings
    align_delay = new_delay;
    latency = 63 + align_delay + 22;
    for (int i = entry; i < event_count; i++) begin
      if (i == entry) begin
        set_class(i, FORBIDDEN, 1'b0, 4'h0, 4'h0);
        continue;
      end
      exp_latency[i] = latency;
      if (i == entry + 1 && allow_whole)
        set_class(i, ZEROED, !allow_absent, 4'h0, 4'h0);
      else if (i == entry + 1)
        set_class(i, FORBIDDEN, 1'b0, 4'h0, 4'h0);
      else if (i == entry + 2 && allow_absent && allow_whole)
        set_class(i, CHAINED, 1'b1, 4'h0, 4'h0);
      else if (i == entry + 2 && allow_absent)
        set_class(i, ZEROED, 1'b1, 4'h0, 4'h0);
      else
        set_class(i, REQUIRED, 1'b1, 4'h0, 4'h0);
    end
    outcome = "not sent";
    if (allow_whole)
      outcome = allow_absent ? "zeroed or not sent" : "zeroed";
    $display("%0t ns: ALIGN_DELAY %0d to %0d with the outputs on, launched %0.1f ns into BC %0d in column %0d of event %0d (bunch %0d, %0d jets, %0d decided before the launch)",
             longint'($realtime / 1000.0), old_delay, align_delay, write_ps / 1000.0, write_bc, launch_column,
             exp_index[entry], exp_bunch[entry], exp_record[entry][77:71], jets_decided_before(exp_record[entry], launch_column));
    $display("%0t ns: landing in columns %0d to %0d at the old point, column 0 of event %0d read in BC %0d at the new point, so event %0d must be %s",
             longint'($realtime / 1000.0), landing_first - read_start, landing_last - read_start, exp_index[entry] + 1,
             column0_bc, exp_index[entry] + 1, outcome);
    $display("%0t ns: event %0d must not arrive, %s at %0d BC, earlier events at %0d BC",
             longint'($realtime / 1000.0), exp_index[entry],
             allow_absent ? $sformatf("event %0d zeroed when event %0d is not sent, later events exact", exp_index[entry] + 2,
                                       exp_index[entry] + 1)
                          : $sformatf("events from %0d on exact", exp_index[entry] + 2),
             latency, old_latency);

    // Make the change and check the state five events later, then the records once three exact ones
    // are due after the chain
    write_live_align(write_bc, write_ps, entry);
    sent = exp_seen[entry + 1];
    chain = (sent || !allow_absent) && allow_whole ? entry + 1 : entry + 2;
    next_sent = "not sent";
    if (sent)
      next_sent = "sent";
    chain_matched = "not matched";
    if (exp_matched[chain])
      chain_matched = "matched";
    count_due(chain + 1, 1'b1, due, exact);
    check(exp_matched[chain] && due >= 3 && exact == due,
          $sformatf("ALIGN_DELAY %0d: event %0d %s, zeroed record of event %0d %s, %0d of %0d due records matched at the new latency of %0d BC, expected at least 3",
                    align_delay, exp_index[entry] + 1, next_sent, exp_index[chain], chain_matched, exact, due, latency));
    $display("%0t ns: ALIGN_DELAY %0d: event %0d %s, zeroed record of event %0d %s, %0d records matched at the new latency of %0d BC",
             longint'($realtime / 1000.0), align_delay, exp_index[entry] + 1, next_sent, exp_index[chain], chain_matched,
             exact, latency);
  endtask

  // Move the read point back and then forward with the outputs on, each time in an event with jets
  task automatic run_align_live();
    for (int k = 0; k < 2; k++)
      if (list_item(align_write_ps, k, "align_write_ps") >= BC_PS)
        $fatal(1, "+align_write_ps: %0d ps is not inside a BC", list_item(align_write_ps, k, "align_write_ps"));
    check_running_state(1'b1);
    live_align_change(LIVE_BACK_DELAY, back_column, list_item(align_write_ps, 0, "align_write_ps"));
    live_align_change(LIVE_FORWARD_DELAY, forward_column, list_item(align_write_ps, 1, "align_write_ps"));
    close_scoreboard();
  endtask

  // ALIGN_DELAY raised in the first columns of an event, by less than the time of a record
  // Counted from a close, the builder latches the record in BC 17 and holds it to BC 23. Record BC 0
  // leaves the pins 21 BC after the read of column 63, which precedes the close by the same amount
  // in every event.
  localparam int REREAD_MOST_BCS = 23;
  localparam int RECORD_LATCH_BCS = 17;
  localparam int RECORD_FIRST_BCS = 21;

  // Raise ALIGN_DELAY while the given column of an event N is read at the old point, so that the new
  // point lies in the last columns of event N - 1. Column 63 of N - 1 is then read again k BC after
  // its first read, while the record of N - 1 is built or sent. N - 1 keeps its record at the old
  // latency, N is read again and sent with every link zeroed, and later events are exact.
  task automatic reread_align_change(input int new_delay, input int launch_column, input int write_ps);
    logic [31:0] value;
    logic clear;
    longint write_bc, close_bc, reread_bc, column0_bc, landing_first, landing_last, first_lost, last_lost;
    real launch_ps;
    int old_delay, old_latency, step_bcs, entry, due, exact;
    string moment, previous_seen, event_seen, outcome;

    // Keep the raise inside the record's time and the new point inside event N - 1
    old_delay = align_delay;
    old_latency = latency;
    step_bcs = new_delay - old_delay;
    if (step_bcs < 1 || step_bcs > REREAD_MOST_BCS)
      $fatal(1, "align_reread: ALIGN_DELAY %0d to %0d is not a raise of 1 to %0d BC", old_delay, new_delay,
             REREAD_MOST_BCS);
    if (new_delay > 48 || (orbit % 128 != 0 && orbit % 128 < new_delay))
      $fatal(1, "align_reread: ALIGN_DELAY %0d is above 48 or above ORBIT_LENGTH %0d modulo 128", new_delay, orbit);
    if (launch_column < 0 || launch_column >= step_bcs)
      $fatal(1, "align_reread: launch column %0d does not move the read point of ALIGN_DELAY %0d to %0d back into the event before",
             launch_column, old_delay, new_delay);

    // Take the first pair of case events with jets, clear of an orbit start, that leaves room for the SPI frame
    entry = 1;
    while (entry < event_count && exp_start[entry] + old_delay + 1 + launch_column < abs_bc + 140)
      entry++;
    for (; entry < event_count; entry++) begin
      if (exp_index[entry - 1] < 0 || exp_index[entry] < 0 || exp_record[entry - 1][77:71] == 0 ||
          exp_record[entry][77:71] == 0)
        continue;

      // Every read from the launch to column 0 of N at the new point must be of the current orbit
      clear = 1'b1;
      for (longint bc = exp_start[entry] + old_delay + launch_column; bc <= exp_start[entry] + new_delay + 1; bc++)
        if (source_count(bc - 1) < new_delay)
          clear = 1'b0;
      if (clear)
        break;
    end
    if (entry >= event_count || exp_index[entry] < 0)
      $fatal(1, "align_reread: %s has no pair of events with jets from BC %0d on, clear of an orbit start", case_name,
             abs_bc + 140);
    require_stimulus(exp_start[entry] + 64 * 8, "align_reread");

    // Column c of an event is read in the BC that starts ALIGN_DELAY + c + 1 BCs after its send
    close_bc = exp_start[entry - 1] + old_delay + 64;
    reread_bc = close_bc + step_bcs;
    column0_bc = exp_start[entry] + new_delay + 1;
    write_bc = exp_start[entry] + old_delay + 1 + launch_column;
    launch_ps = bc_time(write_bc) + real'(write_ps);

    // Try every clk_core cycle in which the write can land. The reads lost at the old point must
    // belong to event N, and the second read of column 63 of N - 1 must follow the reads in flight.
    // That read is of the current orbit, so the index is taken again before column 0 of N.
    find_landings(launch_ps, 0.0, "align_reread");
    landing_first = landing_bcs[0];
    landing_last = landing_bcs[$];
    foreach (landing_bcs[k]) begin
        longint bc = landing_bcs[k];
        int step = landing_steps[k];
        first_lost = step == 0 ? bc - 1 : bc;
        last_lost = bc + FLIGHT_MOST_BCS;
        if (first_lost <= close_bc)
          $fatal(1, "align_reread: a write launched in column %0d can land in pass %0d of BC %0d and lose a read outside event %0d",
                 launch_column, step, bc, exp_index[entry]);
        if (reread_bc <= last_lost)
          $fatal(1, "align_reread: a landing in pass %0d of BC %0d can lose the second read of column 63 of event %0d in BC %0d, raise ALIGN_DELAY further or launch earlier",
                 step, bc, exp_index[entry - 1], reread_bc);
      end

    // Class the records: N - 1 exact at the old latency, N zeroed and later events exact at the new one
    align_delay = new_delay;
    latency = 63 + align_delay + 22;
    set_class(entry - 1, REQUIRED, 1'b1, 4'h0, 4'h0);
    for (int i = entry; i < event_count; i++) begin
      exp_latency[i] = latency;
      set_class(i, i == entry ? ZEROED : REQUIRED, 1'b1, 4'h0, 4'h0);
    end
    moment = "before its record is latched";
    if (step_bcs >= RECORD_LATCH_BCS)
      moment = "after its record is latched and before record BC 0 leaves";
    if (step_bcs >= RECORD_FIRST_BCS)
      moment = $sformatf("while record BC %0d of it leaves the pins", step_bcs - RECORD_FIRST_BCS);
    $display("%0t ns: ALIGN_DELAY %0d to %0d with the outputs on, launched %0.1f ns into BC %0d in column %0d of event %0d (bunch %0d, %0d jets)",
             longint'($realtime / 1000.0), old_delay, align_delay, write_ps / 1000.0, write_bc, launch_column,
             exp_index[entry], exp_bunch[entry], exp_record[entry][77:71]);
    $display("%0t ns: landing in columns %0d to %0d of event %0d, column 63 of event %0d (%0d jets) read in BC %0d and again in BC %0d %s, column 0 of event %0d again in BC %0d",
             longint'($realtime / 1000.0), landing_first - close_bc - 1, landing_last - close_bc - 1, exp_index[entry],
             exp_index[entry - 1], exp_record[entry - 1][77:71], close_bc, reread_bc, moment, exp_index[entry],
             column0_bc);
    $display("%0t ns: event %0d must be exact at %0d BC, event %0d zeroed at %0d BC, later events exact",
             longint'($realtime / 1000.0), exp_index[entry - 1], old_latency, exp_index[entry], latency);

    // Make the change and check the state five events later, then the records once three exact ones
    // are due after N
    write_live_align(write_bc, write_ps, entry);
    count_due(entry + 1, 1'b0, due, exact);
    previous_seen = "not matched";
    if (exp_matched[entry - 1])
      previous_seen = "matched";
    event_seen = "not matched";
    if (exp_matched[entry])
      event_seen = "matched";
    outcome = $sformatf("event %0d %s at %0d BC, event %0d %s with every link zeroed", exp_index[entry - 1],
                        previous_seen, old_latency, exp_index[entry], event_seen);
    check(exp_matched[entry - 1] && exp_matched[entry] && due >= 3 && exact == due,
          $sformatf("ALIGN_DELAY %0d: %s, %0d of %0d due records matched at the new latency of %0d BC, expected at least 3",
                    align_delay, outcome, exact, due, latency));
    $display("%0t ns: ALIGN_DELAY %0d: %s, %0d records matched at the new latency of %0d BC",
             longint'($realtime / 1000.0), align_delay, outcome, exact, latency);
  endtask

  // Raise the read point twice so that the second read of column 63 falls during the build and during the send
  task automatic run_align_reread();
    for (int k = 0; k < 2; k++)
      if (list_item(align_write_ps, k, "align_write_ps") >= BC_PS)
        $fatal(1, "+align_write_ps: %0d ps is not inside a BC", list_item(align_write_ps, k, "align_write_ps"));
    if (list_count(reread_delays) != 2)
      $fatal(1, "align_reread needs two values in +reread_delays, not %s", reread_delays);
    check_running_state(1'b1);
    for (int k = 0; k < 2; k++)
      reread_align_change(list_item(reread_delays, k, "reread_delays"), reread_column,
                          list_item(align_write_ps, k, "align_write_ps"));
    close_scoreboard();
  endtask

  // ORBIT_LENGTH written with the outputs on when the machine changes its orbit length
  // ORBIT_LENGTH takes effect one clk_core cycle after the write, one cycle after ALIGN_DELAY would
  localparam real ORBIT_LAND_EXTRA_PS = BC_PS / 3.0;
  localparam int  EARLY_LANDING_BCS = 20;

  // Write the machine's new orbit length so that it lands in the first ALIGN_DELAY BCs of the first
  // orbit at that length, or with a negative +orbit_launch in the last BCs of the orbit before it.
  // The event being read at the landing is not sent, and neither is an event whose column 0 is read
  // before the core can take the index again. The first event read whole after that is zeroed.
  task automatic run_orbit_live();
    logic [31:0] value;
    logic early;
    longint launch_bc, read_bc, landing_first, landing_last, index_bc, index_first, index_last, column0_bc;
    longint first_lost, last_lost;
    real launch_ps;
    int old_length, new_length, entry, lost_entry, zeroed, chain, settled, due, exact, errors_expected;
    string outcome;

    // Check the change against the case and the delay
    if (orbit_change_at < 0)
      $fatal(1, "orbit_live needs a case with an orbit change, and %s has none", case_name);
    if (orbit_write_ps < 0 || orbit_write_ps >= BC_PS)
      $fatal(1, "+orbit_write_ps: %0d ps is not inside a BC", orbit_write_ps);
    old_length = orbit;
    new_length = orbit_change_length;
    if (new_length % 128 != 0 && new_length % 128 < align_delay)
      $fatal(1, "ORBIT_LENGTH %0d leaves %0d BC modulo 128, below ALIGN_DELAY %0d", new_length, new_length % 128,
             align_delay);
    launch_bc = orbit_change_at + 1 + orbit_launch;
    launch_ps = bc_time(launch_bc) + real'(orbit_write_ps);
    early = bc_at(launch_ps + WRITE_LAND_LAST_PS + ORBIT_LAND_EXTRA_PS) <= orbit_change_at;
    if (early && new_length >= old_length)
      $fatal(1, "+orbit_launch %0d: a write before the orbit start needs a shorter orbit, not %0d to %0d", orbit_launch,
             old_length, new_length);
    errors_expected = early ? 1 : 0;
    require_stimulus(orbit_change_at + 64 * 8, "orbit_live");
    check_running_state(1'b1);

    // Try every clk_core cycle in which the write can land. A landing in pass p of BC W loses the
    // reads of BCs W to W + FLIGHT_MOST_BCS, and that of W - 1 when p is 0.
    entry = -1;
    index_first = -1;
    index_last = -1;
    find_landings(launch_ps, ORBIT_LAND_EXTRA_PS, $sformatf("ORBIT_LENGTH %0d", new_length));
    landing_first = landing_bcs[0];
    landing_last = landing_bcs[$];
    foreach (landing_bcs[k]) begin
        longint bc = landing_bcs[k];
        int step = landing_steps[k];

        // Keep the landing in the first ALIGN_DELAY BCs of the new orbit, or in the last BCs of the
        // old one at a count that the new length no longer holds, clear of the BCR
        if (!early && (bc < orbit_change_at + 1 || bc > orbit_change_at + align_delay))
          $fatal(1, "ORBIT_LENGTH %0d launched in BC %0d of the new orbit can land in pass %0d of BC %0d of the new orbit, outside its first %0d BCs",
                 new_length, orbit_launch, step, bc - orbit_change_at - 1, align_delay);
        if (early && (bc <= orbit_change_at - EARLY_LANDING_BCS || bc > orbit_change_at - 2 ||
                      old_length - 1 - (orbit_change_at - bc) < new_length))
          $fatal(1, "ORBIT_LENGTH %0d launched %0d BC before the new orbit can land in pass %0d of BCN %0d, outside BCN %0d to %0d of the last orbit of %0d BC",
                 new_length, -orbit_launch, step, old_length - 1 - (orbit_change_at - bc),
                 old_length - EARLY_LANDING_BCS, old_length - 3, old_length);

        // Every lost read must name the same event at the old point
        first_lost = step == 0 ? bc - 1 : bc;
        last_lost = bc + FLIGHT_MOST_BCS;
        for (longint lost = first_lost; lost <= last_lost; lost++) begin
          read_bc = lost - align_delay - 1 - exp_start[0];
          lost_entry = read_bc < 0 ? -1 : int'(read_bc / 64);
          if (entry < 0)
            entry = lost_entry;
          if (lost_entry != entry || entry < 0 || entry >= event_count || exp_index[entry] < 0)
            $fatal(1, "ORBIT_LENGTH %0d: a landing in pass %0d of BC %0d loses a read outside one case event at the old point",
                   new_length, step, bc);
        end

        // The index can be taken again after the reads in flight, from BCN ALIGN_DELAY of the new count on
        index_bc = bc + FLIGHT_MOST_BCS + 1;
        if (index_bc < orbit_change_at + 1 + align_delay)
          index_bc = orbit_change_at + 1 + align_delay;
        if (index_first < 0 || index_bc < index_first)
          index_first = index_bc;
        if (index_bc > index_last)
          index_last = index_bc;
      end

    // Records still on the wire at an off-schedule BCR are cut, which this scenario does not class
    if (early)
      for (int i = 0; i < entry; i++)
        if (!record_done_before(i, orbit_change_at))
          $fatal(1, "ORBIT_LENGTH %0d: the record of %s is still on the wire at the BCR of BC %0d", new_length,
                 entry_name(i), orbit_change_at);

    // Class the records from the landings
    zeroed = -1;
    chain = -1;
    for (int i = entry; i < event_count; i++) begin
      column0_bc = exp_start[i] + align_delay + 1;
      if (i == entry || column0_bc < index_first)
        set_class(i, FORBIDDEN, 1'b0, 4'h0, 4'h0);
      else if (zeroed < 0 && column0_bc >= index_last) begin
        set_class(i, ZEROED, 1'b1, 4'h0, 4'h0);
        zeroed = i;
      end else if (zeroed < 0 && i + 1 < event_count) begin
        set_class(i, ZEROED, 1'b0, 4'h0, 4'h0);
        set_class(i + 1, CHAINED, 1'b1, 4'h0, 4'h0);
        zeroed = i;
        chain = i + 1;
        i++;
      end else
        set_class(i, REQUIRED, 1'b1, 4'h0, 4'h0);
    end
    if (zeroed < 0 || zeroed + 5 >= event_count)
      $fatal(1, "ORBIT_LENGTH %0d: %s ends before five events have followed the first event read whole", new_length,
             case_name);
    outcome = chain >= 0 ? "zeroed or not sent" : "zeroed";
    $display("%0t ns: ORBIT_LENGTH %0d to %0d at the orbit start of BC %0d (source column %0d of event %0d), launched %0.1f ns into BC %0d (BCN %0d of the %s orbit)",
             longint'($realtime / 1000.0), old_length, new_length, orbit_change_at, source_column(orbit_change_at),
             exp_index[entry], orbit_write_ps / 1000.0, launch_bc,
             orbit_launch < 0 ? old_length + orbit_launch : orbit_launch, orbit_launch < 0 ? "old" : "new");
    $display("%0t ns: landing in BCs %0d to %0d, event %0d being read, index again from BC %0d to %0d, event %0d first read whole and %s, BCR_ERRORS %0d expected",
             longint'($realtime / 1000.0), landing_first, landing_last, exp_index[entry], index_first, index_last,
             exp_index[zeroed], outcome, errors_expected);

    // Make the change
    write_launch_at(launch_bc, ORBIT_LENGTH, new_length, OK, $sformatf("ORBIT_LENGTH %0d", new_length),
                    real'(orbit_write_ps));
    read_ok(ORBIT_LENGTH, value, "ORBIT_LENGTH read back");
    check(value === new_length, $sformatf("ORBIT_LENGTH reads %0d, expected %0d", value, new_length));

    // Check the state after the zeroed event and the records once three exact ones are due after it
    wait_bc(exp_start[zeroed + 3] + align_delay + 64);
    check_restart_state($sformatf("after ORBIT_LENGTH %0d", new_length));
    read_ok(RUN_STATUS, value, "RUN_STATUS BCR error after the change");
    check(value[1] === (errors_expected != 0),
          $sformatf("RUN_STATUS 0x%08x after ORBIT_LENGTH %0d: BCR error %0d, expected %0d", value, new_length, value[1],
                    errors_expected != 0));
    wait_bc(exp_start[zeroed + 5] + latency + 11);
    settled = zeroed;
    if (chain >= 0 && !exp_seen[zeroed])
      settled = chain;
    count_due(settled + 1, 1'b0, due, exact);
    outcome = "not matched";
    if (exp_matched[settled])
      outcome = "matched";
    check(exp_matched[settled] && due >= 3 && exact == due,
          $sformatf("ORBIT_LENGTH %0d: zeroed record of event %0d %s, %0d of %0d due records matched at %0d BC, expected at least 3",
                    new_length, exp_index[settled], outcome, exact, due, latency));
    $display("%0t ns: ORBIT_LENGTH %0d: zeroed record of event %0d %s, %0d records matched at %0d BC",
             longint'($realtime / 1000.0), new_length, exp_index[settled], outcome, exact, latency);
    close_scoreboard();
    read_ok(BCR_ERRORS, value, "BCR_ERRORS after the orbit change");
    check(value === errors_expected + monitor_expect_shift,
          $sformatf("BCR_ERRORS reads %0d after the orbit change, expected %0d", value,
                    errors_expected + monitor_expect_shift));
    $display("%0t ns: BCR_ERRORS %0d", longint'($realtime / 1000.0), value);
  endtask

  // Playback on a board whose links have never delivered a column
  localparam int PLAYBACK_RECORDS = 10;

  task automatic run_playback_silent();
    logic [31:0] value;
    logic [431:0] got, template, fields;
    longint launch_bc, bc, read_bc;
    real offset;
    int count, sent, skipped, first_event_number;
    string problem;
    scoreboard_free = 1'b1;
    scoreboard_open = 1'b0;

    // Playback and outputs on
    launch_bc = abs_bc + 140;
    write_launch_at(launch_bc, CONTROL, PLAYBACK_BIT | RECORDER_BIT | OUTPUT_BIT, OK, "CONTROL playback and outputs on");
    read_ok(CONTROL, value, "CONTROL read back");
    check(value[4:0] === 5'b10011, $sformatf("CONTROL reads 0x%02x, expected 0x13", value));
    wait_bc(launch_bc + 64 * (PLAYBACK_RECORDS + 2) + latency);
    read_ok(RUN_STATUS, value, "RUN_STATUS during playback");
    $display("%0t ns: RUN_STATUS 0x%08x, %0d records after CONTROL 0x13", longint'($realtime / 1000.0), value,
             wire_records.size());
    read_ok(RECORD_COUNT, value, "RECORD_COUNT during playback");
    sent = records_before(spi.last_launch_ps);
    check(value === sent || value === sent + 1, $sformatf("RECORD_COUNT %0d, %0d records seen on the wire", value, sent));

    // A record of the event read when the write arrived is not from playback, and is left alone
    count = wire_records.size();
    skipped = 0;
    if (count > 0) begin
      got = wire_records[0];
      if (got[378] === 1'b0 && bc_at(wire_starts[0]) - latency + align_delay <= launch_bc + 20) begin
        skipped = 1;
        $display("%0t ns: record of bunch %0d read before the write, not from playback, not checked",
                 longint'($realtime / 1000.0), got[11:0]);
      end
    end
    check(count - skipped >= PLAYBACK_RECORDS, $sformatf("%0d records in the %0d events after CONTROL 0x13 with silent links, expected one per event from the first column 0",
                                                          count - skipped, PLAYBACK_RECORDS + 1));

    // Every field but the bunch and event numbers and the CRC-16 comes from the playback columns
    fields = '1;
    fields[18:0] = '0;
    fields[431:416] = '0;
    for (int n = 0; n < count - skipped; n++) begin
      got = wire_records[skipped + n];
      bc = bc_at(wire_starts[skipped + n]);
      offset = wire_starts[skipped + n] - bc_time(bc);
      read_bc = bc - latency + align_delay;
      template = exp_record[entry_of(n % case_events)];
      if (n == 0)
        first_event_number = got[18:12];
      problem = "";
      if (n == 0 && (read_bc < launch_bc || read_bc > launch_bc + 64 + 20))
        problem = {problem, $sformatf(" column 0 read at BC %0d, the write launched at BC %0d", read_bc, launch_bc)};
      if (n > 0 && bc != bc_at(wire_starts[skipped]) + 64 * n)
        problem = {problem, $sformatf(" %0d BC after the first record, expected %0d", bc - bc_at(wire_starts[skipped]),
                                      64 * n)};
      if (offset < FIRST_BIT_CYCLES * TX_CYCLE_PS - TX_CYCLE_PS / 8.0 ||
          offset > FIRST_BIT_CYCLES * TX_CYCLE_PS + TX_CYCLE_PS / 8.0)
        problem = {problem, $sformatf(" first bit %0.2f ns into the BC", offset / 1000.0)};
      if (got[11:0] !== 12'(((bc - latency - abs_zero) % orbit + orbit) % orbit))
        problem = {problem, $sformatf(" bunch %0d, its time gives %0d", got[11:0],
                                      ((bc - latency - abs_zero) % orbit + orbit) % orbit)};
      if (got[18:12] !== 7'(first_event_number + n))
        problem = {problem, $sformatf(" event number %0d, expected %0d", got[18:12], (first_event_number + n) % 128)};
      if (record_crc(got) !== got[431:416])
        problem = {problem, " bad CRC-16"};
      if ((got & fields) !== (template & fields))
        problem = {problem, $sformatf(" fields differ from playback event %0d", n % case_events)};
      if (problem == "") begin
        records_matched++;
        pass_check();
        $display("%0t ns: record %0d (bunch %0d, event %0d) holds playback event %0d, latency %0d BC (+%0.2f ns)",
                 longint'($realtime / 1000.0), n, got[11:0], got[18:12], n % case_events, latency, offset / 1000.0);
      end else begin
        records_failed++;
        fail($sformatf("record %0d of playback from silent links:%s", n, problem));
        report_difference(got & fields, template & fields);
      end
    end
  endtask

  // Board reset after a calibration entry is written
  localparam int          CALIBRATION_ENTRY = 17;
  localparam logic [31:0] CALIBRATION_WORD0 = 32'h003E8005;
  localparam logic [31:0] CALIBRATION_WORD1 = 32'h00000001;

  // Calibrated energy of a raw sum with the default table
  function automatic int default_calibrated(input int row, input int raw);
    int range, c1;
    longint t;
    range = raw < 64 ? 0 : raw < 256 ? 1 : raw < 1024 ? 2 : 3;
    c1 = 1024 + 4 * (2 * row > 43 ? 2 * row - 43 : 43 - 2 * row);
    t = longint'(1024 * range) + longint'(c1) * raw - longint'(range) * ((longint'(raw) * raw) >>> 10);
    t = t >>> 10;
    return t < 0 ? 0 : t > 4095 ? 4095 : int'(t);
  endfunction

  // Calibration entry that the default table used for a jet, found from its calibrated energy
  function automatic int jet_entry(input int row, input int energy);
    int range;
    range = 3;
    if (energy <= default_calibrated(row, 1023))
      range = 2;
    if (energy <= default_calibrated(row, 255))
      range = 1;
    if (energy <= default_calibrated(row, 63))
      range = 0;
    return 4 * row + range;
  endfunction

  function automatic logic [63:0] default_entry(input int entry);
    int row, range, c1;
    row = entry / 4;
    range = entry % 4;
    c1 = 1024 + 4 * (2 * row > 43 ? 2 * row - 43 : 43 - 2 * row);
    return {20'h0, 12'(-range), 8'h0, 12'(c1), 12'(4 * range)};
  endfunction

  function automatic logic record_uses_entry(input logic [431:0] bits, input int entry);
    for (int n = 0; n < 12; n++)
      if (bits[78 + 25 * n +: 12] != 0 && jet_entry(bits[90 + 25 * n +: 6], bits[78 + 25 * n +: 12]) == entry)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic read_calibration(input int entry, input logic [63:0] expected, input string what);
    logic [31:0] low, high;
    read_ok(CALIBRATION + 24'(2 * entry), low, $sformatf("CALIBRATION entry %0d word 0 %s", entry, what));
    read_ok(CALIBRATION + 24'(2 * entry + 1), high, $sformatf("CALIBRATION entry %0d word 1 %s", entry, what));
    check({high, low} === expected, $sformatf("CALIBRATION entry %0d reads 0x%08x and 0x%08x %s, expected 0x%08x and 0x%08x",
                                              entry, low, high, what, expected[31:0], expected[63:32]));
  endtask

  task automatic run_board_reset();
    logic [31:0] value, control;
    longint disable_bc, reset_bc, bcr_bc, ready_bc, locked_bc;
    int entry, uses [0:255], used, shown;
    check_running_state(1'b1);

    // Also change the entry that most of the later events use, because no case event has a jet of entry 17
    for (int n = 0; n < 256; n++)
      uses[n] = 0;
    for (int i = 0; i < event_count; i++)
      if (exp_index[i] >= 0 && exp_start[i] > abs_bc + 6400)
        for (int n = 0; n < 256; n++)
          if (record_uses_entry(exp_record[i], n))
            uses[n]++;
    entry = 0;
    for (int n = 0; n < 256; n++)
      if (uses[n] > uses[entry])
        entry = n;
    if (uses[entry] == 0)
      $fatal(1, "board_reset: no event of %s after the reset has a jet", case_name);
    $display("%0t ns: calibration entries %0d and %0d written before the board reset, entry %0d used by %0d later events",
             longint'($realtime / 1000.0), CALIBRATION_ENTRY, entry, entry, uses[entry]);

    // Load the entries with the outputs off
    read_ok(CONTROL, control, "CONTROL before the calibration writes");
    disable_bc = quiet_bc(abs_bc + 140, latency);
    classify_restart(disable_bc, -1, -1);
    write_launch_at(disable_bc, CONTROL, control & ~OUTPUT_BIT, OK, "CONTROL outputs off");
    write_ok(CALIBRATION + 24'(2 * CALIBRATION_ENTRY), CALIBRATION_WORD0, "CALIBRATION entry 17 word 0");
    write_ok(CALIBRATION + 24'(2 * CALIBRATION_ENTRY + 1), CALIBRATION_WORD1, "CALIBRATION entry 17 word 1");
    write_ok(CALIBRATION + 24'(2 * entry), CALIBRATION_WORD0, $sformatf("CALIBRATION entry %0d word 0", entry));
    write_ok(CALIBRATION + 24'(2 * entry + 1), CALIBRATION_WORD1, $sformatf("CALIBRATION entry %0d word 1", entry));
    read_calibration(CALIBRATION_ENTRY, {CALIBRATION_WORD1, CALIBRATION_WORD0}, "after the write");

    // Reset the board so that the next orbit BCR comes 20 us or more after the release, when the PLL has locked
    reset_bc = abs_bc + 8;
    if (next_bcr(reset_bc + 40) - (reset_bc + 40) < 800)
      reset_bc = next_bcr(reset_bc + 40) + 8;
    bcr_bc = next_bcr(reset_bc + 40);
    require_stimulus(bcr_bc + 64 * 10, "board_reset");
    classify_restart(disable_bc, bcr_bc, last_start());
    mute_around_bcr(bcr_bc);
    board_reset(reset_bc, 1'b0);

    // Every configuration register is back at its reset value
    read_ok(CONTROL, value, "CONTROL after the board reset");
    check(value[4:0] === 5'b10010, $sformatf("CONTROL reads 0x%02x after the board reset, expected 0x12", value));
    read_ok(CENTRAL_BAND, value, "CENTRAL_BAND after the board reset");
    check(value === 32'd22, $sformatf("CENTRAL_BAND reads %0d after the board reset, expected 22", value));
    read_ok(CENTRAL_THRESHOLD, value, "CENTRAL_THRESHOLD after the board reset");
    check(value === 32'd30, $sformatf("CENTRAL_THRESHOLD reads %0d after the board reset, expected 30", value));
    read_calibration(CALIBRATION_ENTRY, default_entry(CALIBRATION_ENTRY), "after the board reset");
    read_calibration(entry, default_entry(entry), "after the board reset");
    restore_settings();

    // The records after the links have locked again must match the model with the default table
    wait_links_locked("after the board reset", locked_bc);
    ready_bc = locked_bc > bcr_bc + 1 ? locked_bc : bcr_bc + 1;
    require_stimulus(ready_bc + 64 * 12, "board_reset");
    classify_restart(disable_bc, bcr_bc, ready_bc);
    close_scoreboard();
    used = 0;
    shown = 0;
    for (int i = 0; i < event_count; i++)
      if (exp_class[i] == REQUIRED && exp_start[i] + align_delay > ready_bc && exp_matched[i] &&
          record_uses_entry(exp_record[i], entry))
        used++;
    check(used > 0, $sformatf("no record matched after the board reset has a jet of calibration entry %0d", entry));
    $display("%0t ns: %0d records matched after the board reset have a jet of calibration entry %0d",
             longint'($realtime / 1000.0), used, entry);
  endtask

  // Records sent before the SDRAM has finished its power-up sequence
  task automatic bring_up_early();
    logic [31:0] value;
    if (orbit != 3564 || align_delay != 10 || seed_threshold != 4 || ht_threshold != 30 || central_band != 22 ||
        central_threshold != 30 || calibration_file != "default" || playback_case)
      $fatal(1, "ring_start runs with the reset values of the registers, and %s sets others", case_name);
    write_ok(RESET_CONTROL, 32'h0, "release resets");
    wait_for_lock("bring-up");
    xcheck_on = 1'b1;
    read_ok(VERSION, value, "VERSION");
    check(value === RELEASE_VERSION, $sformatf("VERSION reads 0x%08x, expected 0x%08x", value, RELEASE_VERSION));
  endtask

  // Number of records whose first bit left after a given time
  function automatic int records_sent_after(input real time_ps);
    int count;
    count = 0;
    foreach (wire_starts[i])
      if (wire_starts[i] > time_ps)
        count++;
    return count;
  endfunction

  task automatic run_ring_start();
    logic [31:0] control, pointer, wraps;
    logic [383:0] ring;
    logic [431:0] sent, other;
    real sequence_end, gap;
    longint freeze_bc;
    int first, early, recorded, holder;
    string order;

    // Close the scoreboard when the stimulus ends, while the ring is still being read
    fork
      close_scoreboard();
    join_none

    // The power-up sequence ends with the first LOAD MODE REGISTER at the pins
    wait (load_modes > 0);
    sequence_end = load_mode_ps[0];
    while (records_sent_after(sequence_end) < 3)
      #(16.0 * BC_PS);
    first = wire_starts.size() - records_sent_after(sequence_end);
    early = first;
    $display("%0t ns: %0d records sent before the LOAD MODE REGISTER at %0.3f us, the first after it %0.0f ns later",
             longint'($realtime / 1000.0), early, sequence_end / 1.0e6, (wire_starts[first] - sequence_end) / 1000.0);
    check(early > 0, $sformatf("no record was sent before the SDRAM's power-up sequence ended at %0.3f us, so the ring start is not tested",
                                sequence_end / 1.0e6));

    // A record that starts close to the LOAD MODE REGISTER would leave the expected first record in doubt
    gap = wire_starts[first] - sequence_end;
    if (early > 0 && sequence_end - wire_starts[first - 1] < gap)
      gap = sequence_end - wire_starts[first - 1];
    check(gap >= 10.0 * BC_PS, $sformatf("a record starts %0.0f ns from the LOAD MODE REGISTER, closer than 10 BC, so move first_bunch",
                                         gap / 1000.0));

    // Freeze between two records and count those recorded
    read_ok(CONTROL, control, "CONTROL before the freeze");
    freeze_bc = abs_bc + 140;
    freeze_bc += ((bc_at(wire_starts[first]) + 30 - freeze_bc) % 64 + 64) % 64;
    write_launch_at(freeze_bc, CONTROL, control | FREEZE_BIT, OK, "CONTROL recorder freeze");
    recorded = 0;
    foreach (wire_starts[i])
      if (wire_starts[i] > sequence_end && wire_starts[i] < bc_time(freeze_bc))
        recorded++;
    read_ok(RECORDER_POINTER, pointer, "RECORDER_POINTER");
    read_ok(RECORDER_WRAPS, wraps, "RECORDER_WRAPS");
    check(pointer === recorded && wraps === 0, $sformatf("RECORDER_POINTER %0d wraps %0d, %0d records were sent after the power-up sequence and before the freeze, %0d before it",
                                                         pointer, wraps, recorded, early));

    // Ring records 0 and 1 are the first two records sent after the sequence
    for (int k = 0; k < 2; k++) begin
      read_ring(k, ring);
      order = k == 0 ? "first" : "second";
      sent = wire_records[first + k];
      if (ring === sent[383:0]) begin
        pass_check();
        $display("%0t ns: SDRAM record %0d holds the record sent at %0.3f us (bunch %0d, event %0d)",
                 longint'($realtime / 1000.0), k, wire_starts[first + k] / 1.0e6, ring[11:0], ring[18:12]);
      end else begin
        holder = -1;
        foreach (wire_records[i]) begin
          other = wire_records[i];
          if (holder < 0 && other[383:0] === ring)
            holder = i;
        end
        if (holder >= 0)
          fail($sformatf("SDRAM record %0d holds the record sent at %0.3f us (bunch %0d, event %0d), expected the one sent at %0.3f us (bunch %0d, event %0d), the %s sent after the SDRAM's power-up sequence ended at %0.3f us",
                         k, wire_starts[holder] / 1.0e6, ring[11:0], ring[18:12], wire_starts[first + k] / 1.0e6,
                         sent[11:0], sent[18:12], order,
                         sequence_end / 1.0e6));
        else
          fail($sformatf("SDRAM record %0d equals no record sent, expected the one sent at %0.3f us", k,
                         wire_starts[first + k] / 1.0e6));
        report_difference({48'h0, ring}, {48'h0, sent[383:0]});
      end
    end
    write_ok(CONTROL, control, "CONTROL recorder resume");
    check(load_modes == 1, $sformatf("%0d LOAD MODE REGISTER commands at the SDRAM pins, expected one", load_modes));
    wait (!scoreboard_open);
  endtask

  // Main sequence
  initial begin : main
    if (!$value$plusargs("case_dir=%s", case_dir))
      $fatal(1, "give +case_dir=DIR with the model's output for the case");
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("align_delay=%d", align_delay));
    void'($value$plusargs("trigger_event=%d", trigger_event));
    void'($value$plusargs("capture_link=%d", capture_link));
    void'($value$plusargs("loss_bcs=%d", loss_bcs));
    void'($value$plusargs("recover_events=%d", recover_events));
    void'($value$plusargs("divider_slip=%d", divider_slip_relock));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    if ($value$plusargs("orbit_bcrs=%d", orbit_bcrs_setting))
      orbit_bcrs = orbit_bcrs_setting != 0;
    quick = $test$plusargs("quick");
    xcheck = $test$plusargs("xcheck");
    playback_sparse = $test$plusargs("playback_sparse");
    allow_unlinked = $test$plusargs("allow_unlinked");
    void'($value$plusargs("bcr_advance=%d", bcr_advance));
    void'($value$plusargs("monitor_expect_shift=%d", monitor_expect_shift));
    void'($value$plusargs("corrupt_ring=%d", corrupt_ring));
    void'($value$plusargs("ring_step=%d", ring_step));
    void'($value$plusargs("default_capture=%s", default_capture));
    void'($value$plusargs("arrival_expect_shift=%d", arrival_expect_shift));
    void'($value$plusargs("align_delay_adjust=%d", align_delay_adjust));
    void'($value$plusargs("clear_link=%d", clear_link));
    void'($value$plusargs("cut_record_bc=%d", cut_record_bc));
    void'($value$plusargs("cut_slices_shift=%d", cut_slices_shift));
    void'($value$plusargs("align_values=%s", align_values));
    void'($value$plusargs("align_write_ps=%s", align_write_ps));
    void'($value$plusargs("back_column=%d", back_column));
    void'($value$plusargs("forward_column=%d", forward_column));
    void'($value$plusargs("reread_delays=%s", reread_delays));
    void'($value$plusargs("reread_column=%d", reread_column));
    void'($value$plusargs("orbit_launch=%d", orbit_launch));
    void'($value$plusargs("orbit_write_ps=%d", orbit_write_ps));
    void'($value$plusargs("restart_holds=%s", restart_holds));
    void'($value$plusargs("restart_losses=%s", restart_losses));
    void'($value$plusargs("restart_phases=%s", restart_phases));

    load_settings();
    load_expected();
    link0.load({case_dir, "/stimulus.hex"});
    link1.load({case_dir, "/stimulus.hex"});
    link2.load({case_dir, "/stimulus.hex"});
    link3.load({case_dir, "/stimulus.hex"});
    latency = 63 + align_delay + 22;
    if (timeout_us == 0)
      timeout_us = 400 + (first_send_count + stimulus_bcs) / 40 + (playback_case ? 16000 : 0) +
                   (calibration_file != "default" ? 2400 : 0) + (scenario == "sdram_bringup" ? 8000 : 0) +
                   (scenario == "long" ? 120 * (case_events / ring_step + 1) : 0);
    $display("tb_top: case %s, scenario %s, %0d case events, time-out %0d us", case_name, scenario, case_events,
             timeout_us);

    // Reset and bring-up
    #(ORIGIN_PS + 8.0 * BC_PS);
    board_rst_n = 1'b1;
    board_release_bc = bc_at($realtime);

    // A host leaves chip select high for a while after the board reset ends, so the first
    // frame does not race the reset release at the slave's frame start flag.
    #(100000);
    if (scenario == "ring_start")
      bring_up_early();
    else
      configure();
    if (scenario == "sdram_bringup")
      sdram_bringup();
    if (scenario == "arrival")
      check_arrival_cleared(4'hF, "before any traffic");
    if (scenario == "playback_silent" && !playback_case)
      $fatal(1, "playback_silent needs a playback case, and %s is not one", case_name);
    if (scenario == "restart_power") begin
      if (list_count(restart_phases) == 0)
        $fatal(1, "restart_power needs +restart_phases with at least one phase");
      bcr_holding = 1'b1;
    end
    start_sources(scenario != "playback_silent", scenario == "restart_power" ? list_item(restart_phases, 0, "restart_phases") : -1);

    // Check that the case is long enough for the scenario
    if (disturbed() && case_events < trigger_event + 24)
      $fatal(1, "scenario %s needs at least %0d case events, %s has %0d", scenario, trigger_event + 24, case_name,
             case_events);
    if ((scenario == "relock" || scenario == "reset_capture") && case_events < trigger_event + recover_events + 24)
      $fatal(1, "scenario %s needs at least %0d case events, %s has %0d", scenario,
             trigger_event + recover_events + 24, case_name, case_events);
    if (write_count > 0 && scenario != "case" && scenario != "sdram_bringup" && scenario != "long")
      $fatal(1, "scenario %s does not make the %0d register writes of %s", scenario, write_count, case_name);
    if (orbit_change_at >= 0 && scenario != "orbit_live")
      $fatal(1, "scenario %s does not write the orbit change of %s", scenario, case_name);

    if (scenario == "case")
      run_case();
    else if (scenario == "reset_core")
      run_reset_core();
    else if (scenario == "reset_tx")
      run_reset_tx();
    else if (scenario == "reset_capture")
      run_reset_capture();
    else if (scenario == "relock")
      run_relock();
    else if (scenario == "tx_phase")
      run_tx_phase();
    else if (scenario == "bcr_error")
      run_bcr_error();
    else if (scenario == "sdram_bringup")
      run_sdram_case();
    else if (scenario == "long")
      run_long();
    else if (scenario == "arrival")
      run_arrival();
    else if (scenario == "align_change")
      run_align_change();
    else if (scenario == "align_live")
      run_align_live();
    else if (scenario == "align_reread")
      run_align_reread();
    else if (scenario == "orbit_live")
      run_orbit_live();
    else if (scenario == "restart_core")
      run_restart_core();
    else if (scenario == "restart_relock")
      run_restart_relock();
    else if (scenario == "restart_power")
      run_restart_power();
    else if (scenario == "playback_silent")
      run_playback_silent();
    else if (scenario == "board_reset")
      run_board_reset();
    else if (scenario == "ring_start")
      run_ring_start();
    else
      $fatal(1, "unknown scenario %s", scenario);
    if (disturbed()) begin
      close_scoreboard();
      check_records_required();
    end
    finish_run();
  end

  // Scenarios that disturb the board and class the records around it
  function automatic logic disturbed();
    return scenario != "case" && scenario != "sdram_bringup" && scenario != "long" && scenario != "arrival" &&
           scenario != "align_change" && scenario != "align_live" && scenario != "align_reread" &&
           scenario != "orbit_live" &&
           scenario != "playback_silent" &&
           scenario != "ring_start";
  endfunction

  task automatic check_records_required();
    int required;
    required = 0;
    for (int i = 0; i < event_count; i++)
      if (exp_class[i] == REQUIRED && exp_seen[i])
        required++;
    check(required > 0, "no required record arrived after the disturbance");
    $display("%0t ns: %0d required records arrived", longint'($realtime / 1000.0), required);
  endtask

endmodule
