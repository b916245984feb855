// Register block against a reference copy

`timescale 1ps/1ps

module tb_register_lockstep;

  int passed = 0;
  int failed = 0;
  int cycles = 400000;

  // core clock
  logic clk_core = 1'b0;

  always #4167 clk_core = !clk_core;

  // inputs shared by both copies
  logic             rst_core = 1'b1;
  logic             rst_config = 1'b1;
  logic             access_request = 1'b0;
  logic             access_write = 1'b0;
  logic [23:0]      access_address = '0;
  logic [31:0]      access_write_data = '0;
  logic [3:0]       access_request_epoch = '0;
  logic             running = 1'b0;
  logic             bcr_error = 1'b0;
  logic             bcr_error_event = 1'b0;
  logic             spy_done = 1'b0;
  logic             record_tag_mismatch = 1'b0;
  logic [31:0]      record_count = '0;
  logic             tx_phase_correct = 1'b0;
  logic             tx_phase_measured = 1'b0;
  logic [7:0]       tx_phase_corrections = '0;
  logic [3:0]       link_locked = '0;
  logic [3:0]       link_zeroed = '0;
  logic [3:0]       link_frame_found = '0;
  logic [3:0]       link_lines_converged = '0;
  logic [3:0][4:0]  link_lines_idle = '0;
  logic [3:0][15:0] link_retrain_count = '0;
  logic [3:0][15:0] link_parity_errors = '0;
  logic [3:0][15:0] link_crc_errors = '0;
  logic [3:0][7:0]  link_arrival_earliest = '0;
  logic [3:0][7:0]  link_arrival_latest = '0;
  logic [3:0]       link_arrival_valid = '0;
  logic [31:0]      playback_read_data = '0;
  logic             playback_ready = 1'b0;
  logic [31:0]      input_spy_read_data = '0;
  logic             input_spy_ready = 1'b0;
  logic [31:0]      output_spy_read_data = '0;
  logic             output_spy_ready = 1'b0;
  logic [3:0]       output_spy_pointer = '0;
  logic [19:0]      recorder_pointer = '0;
  logic [31:0]      recorder_wraps = '0;
  logic [23:0]      sdram_address = '0;
  logic [15:0]      sdram_data = '0;
  logic             sdram_data_ready = 1'b0;
  logic             sdram_data_written = 1'b0;
  logic             sdram_capture_moving = 1'b0;

  // outputs of each copy, packed in port order
  localparam int OUTPUT_BITS = 294;

  logic [OUTPUT_BITS-1:0] outputs [2];

  // Instantiate both copies with the same inputs.
  `define REGISTER_PORTS(OUT) \
    .clk_core (clk_core), .rst_core (rst_core), .rst_config (rst_config), \
    .access_request (access_request), .access_write (access_write), \
    .access_address (access_address), .access_write_data (access_write_data), \
    .access_request_epoch (access_request_epoch), .running (running), .bcr_error (bcr_error), \
    .bcr_error_event (bcr_error_event), .spy_done (spy_done), \
    .record_tag_mismatch (record_tag_mismatch), .record_count (record_count), \
    .tx_phase_correct (tx_phase_correct), .tx_phase_measured (tx_phase_measured), \
    .tx_phase_corrections (tx_phase_corrections), .link_locked (link_locked), \
    .link_zeroed (link_zeroed), .link_frame_found (link_frame_found), \
    .link_lines_converged (link_lines_converged), .link_lines_idle (link_lines_idle), \
    .link_retrain_count (link_retrain_count), .link_parity_errors (link_parity_errors), \
    .link_crc_errors (link_crc_errors), .link_arrival_earliest (link_arrival_earliest), \
    .link_arrival_latest (link_arrival_latest), .link_arrival_valid (link_arrival_valid), \
    .playback_read_data (playback_read_data), .playback_ready (playback_ready), \
    .input_spy_read_data (input_spy_read_data), .input_spy_ready (input_spy_ready), \
    .output_spy_read_data (output_spy_read_data), .output_spy_ready (output_spy_ready), \
    .output_spy_pointer (output_spy_pointer), .recorder_pointer (recorder_pointer), \
    .recorder_wraps (recorder_wraps), .sdram_address (sdram_address), .sdram_data (sdram_data), \
    .sdram_data_ready (sdram_data_ready), .sdram_data_written (sdram_data_written), \
    .sdram_capture_moving (sdram_capture_moving), .access_acknowledge (OUT[0]), \
    .access_refused (OUT[1]), .access_acknowledge_epoch (OUT[5:2]), .access_bad_address (OUT[6]), \
    .access_read_data (OUT[38:7]), .access_epoch (OUT[42:39]), .orbit_length (OUT[54:43]), \
    .align_delay (OUT[60:55]), .seed_threshold (OUT[68:61]), .ht_threshold (OUT[80:69]), \
    .central_band (OUT[85:81]), .central_threshold (OUT[97:86]), .playback_enable (OUT[98]), \
    .recorder_enable (OUT[99]), .recorder_freeze (OUT[100]), .output_enable (OUT[101]), \
    .spy_arm (OUT[102]), .playback_events (OUT[108:103]), .spy_events (OUT[114:109]), \
    .retrain_request (OUT[118:115]), .bcr_error_clear (OUT[119]), \
    .link_arrival_clear (OUT[123:120]), .table_write (OUT[124]), .table_address (OUT[132:125]), \
    .table_data (OUT[168:133]), .playback_address (OUT[183:169]), \
    .playback_write_data (OUT[215:184]), .playback_write (OUT[216]), .playback_read (OUT[217]), \
    .input_spy_address (OUT[232:218]), .input_spy_read (OUT[233]), \
    .output_spy_address (OUT[241:234]), .output_spy_read (OUT[242]), \
    .sdram_address_write (OUT[243]), .sdram_address_value (OUT[267:244]), \
    .sdram_data_read (OUT[268]), .sdram_data_write (OUT[269]), \
    .sdram_data_write_value (OUT[285:270]), .sdram_capture_write (OUT[286]), \
    .sdram_capture_phase (OUT[291:287]), .sdram_capture_cycle (OUT[293:292])

  register_block dut (`REGISTER_PORTS(outputs[0]));
  register_block_reference reference (`REGISTER_PORTS(outputs[1]));

  // compare every output a little after each edge and before the next
  int mismatches = 0;

  task automatic compare(input string when);
    if (outputs[0] !== outputs[1]) begin
      mismatches++;
      if (mismatches <= 10)
        $display("FAIL at %0t ns (%s): outputs differ in bits %b", $time / 1000, when,
                 outputs[0] ^ outputs[1]);
    end
  endtask

  always @(posedge clk_core) begin
    #1000;
    compare("after the edge");
    #3000;
    compare("before the next edge");
  end

  // count what the traffic reached
  int finishes = 0;
  int refusals = 0;
  int resets_in_finish = 0;
  int commits = 0;
  int memory_finishes = 0;
  int register_reads = 0;

  always @(posedge clk_core) begin
    if (dut.finish && !rst_core)
      finishes++;
    if (dut.finishing && rst_core)
      resets_in_finish++;
    if (dut.commit && (dut.write_select != '0 || dut.calibration_commit))
      commits++;
    if (dut.executing && dut.memory_ready && !rst_core)
      memory_finishes++;
    if (dut.finishing && dut.read_select != '0 && !rst_core)
      register_reads++;
  end

  always @(posedge outputs[0][1])
    refusals++;

  // draw one address from every kind of target
  function automatic logic [23:0] draw_address();
    case ($urandom_range(9, 0))
      0, 1, 2: return 24'(8'h10 + $urandom_range(8'h0B, 0));
      3: return 24'(8'h20 + $urandom_range(8'h11, 0));
      4: return 24'($urandom_range(8'h54, 0));
      5: return 24'h001000 + 24'($urandom_range(16'h01FF + 16'h10, 0));
      6: return 24'h010000 + 24'($urandom_range(16'h7FFF, 0));
      7: return $urandom_range(1, 0) ? 24'h020000 + 24'($urandom_range(16'h7FFF, 0))
                                     : 24'h030000 + 24'($urandom_range(8'hFF, 0));
      8: return 24'h000043;
      default: return 24'($urandom);
    endcase
  endfunction

  // Send requests as the SPI side would, with a stale epoch now and then.
  logic [3:0] epoch_seen [2];

  always @(posedge clk_core) begin
    epoch_seen[0] <= outputs[0][42:39];
    epoch_seen[1] <= epoch_seen[0];
  end

  initial begin
    forever begin
      @(posedge clk_core);
      #2000;
      if (outputs[0][0] == access_request && $urandom_range(3, 0) == 0) begin
        access_write         = $urandom_range(1, 0);
        access_address       = draw_address();
        access_write_data    = $urandom;
        access_request_epoch = $urandom_range(19, 0) == 0 ? 4'($urandom) : epoch_seen[1];
        #1000;
        access_request       = !access_request;
      end
    end
  end

  // move every status input and memory answer in every cycle
  always @(posedge clk_core) begin
    #1500;
    running               = $urandom;
    bcr_error             = $urandom;
    bcr_error_event       = $urandom_range(3, 0) == 0;
    spy_done              = $urandom;
    record_tag_mismatch   = $urandom;
    record_count          = $urandom;
    tx_phase_correct      = $urandom;
    tx_phase_measured     = $urandom;
    tx_phase_corrections  = $urandom;
    link_locked           = $urandom;
    link_zeroed           = $urandom;
    link_frame_found      = $urandom;
    link_lines_converged  = $urandom;
    link_lines_idle       = $urandom;
    link_retrain_count    = {$urandom, $urandom};
    link_parity_errors    = {$urandom, $urandom};
    link_crc_errors       = {$urandom, $urandom};
    link_arrival_earliest = $urandom;
    link_arrival_latest   = $urandom;
    link_arrival_valid    = $urandom;
    playback_read_data    = $urandom;
    playback_ready        = $urandom_range(3, 0) == 0;
    input_spy_read_data   = $urandom;
    input_spy_ready       = $urandom_range(3, 0) == 0;
    output_spy_read_data  = $urandom;
    output_spy_ready      = $urandom_range(3, 0) == 0;
    output_spy_pointer    = $urandom;
    recorder_pointer      = $urandom;
    recorder_wraps        = $urandom;
    sdram_address         = $urandom;
    sdram_data            = $urandom;
    sdram_data_ready      = $urandom_range(3, 0) == 0;
    sdram_data_written    = $urandom_range(3, 0) == 0;
    sdram_capture_moving  = $urandom;
  end

  // Assert the core reset at any point of a cycle, as the reset copies do, and release it on
  // an edge. A board reset asserts both resets together.
  initial begin
    #20000;
    @(posedge clk_core);
    #100;
    rst_core   = 1'b0;
    rst_config = 1'b0;
    forever begin
      repeat ($urandom_range(300, 20)) @(posedge clk_core);
      #($urandom_range(8000, 200));
      if ($urandom_range(9, 0) == 0)
        rst_config = 1'b1;
      rst_core = 1'b1;
      repeat ($urandom_range(6, 1)) @(posedge clk_core);
      #100;
      rst_config = 1'b0;
      @(posedge clk_core);
      #100;
      rst_core = 1'b0;
    end
  end

  initial begin
    if ($value$plusargs("cycles=%d", cycles))
      $display("cycles %0d", cycles);
    for (int step = 1; step <= 4; step++) begin
      repeat (cycles / 4) @(posedge clk_core);
      $display("%0d cycles: %0d finishes, %0d refusals, %0d commits, %0d memory finishes, %0d register reads, %0d resets in the finish state, %0d mismatches",
               step * cycles / 4, finishes, refusals, commits, memory_finishes, register_reads,
               resets_in_finish, mismatches);
    end
    if (mismatches == 0)
      passed++;
    else
      failed++;
    if (finishes > 1000 && commits > 100 && memory_finishes > 100 && register_reads > 100 && resets_in_finish > 0 &&
        refusals > 10)
      passed++;
    else begin
      failed++;
      $display("FAIL: the traffic missed a kind of access");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_register_lockstep failed");
    $finish;
  end

endmodule
