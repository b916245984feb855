// SDRAM record ring

module sdram_recorder #(
  parameter int RING_RECORDS     = 699050,
  parameter int INIT_CYCLES      = 12500,
  parameter int REFRESH_INTERVAL = 900,
  parameter int READ_LATENCY     = 5,
  parameter bit FORWARD_CLOCK    = 1'b1
) (
  input  logic         clk_core,
  input  logic         clk_read,
  input  logic         rst_core,
  input  logic         rst_config,

  // records as sent
  /* verilator lint_off UNUSEDSIGNAL */ // bits 431:384 are not recorded
  input  logic [431:0] record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         record_valid,
  input  logic         recorder_enable,
  input  logic         recorder_freeze,
  output logic [19:0]  recorder_pointer,
  output logic [31:0]  recorder_wraps,
  output logic         sdram_ready,

  // host access
  input  logic         sdram_address_write,
  input  logic [23:0]  sdram_address_value,
  output logic [23:0]  sdram_address,
  input  logic         sdram_data_read,
  output logic [15:0]  sdram_data,
  output logic         sdram_data_ready,
  input  logic         sdram_data_write,
  input  logic [15:0]  sdram_data_write_value,
  output logic         sdram_data_written,

  // read capture setting and the PLL's dynamic phase port
  input  logic         capture_write,
  input  logic [4:0]   capture_phase,
  input  logic [1:0]   capture_cycle,
  output logic         capture_moving,
  output logic [1:0]   pll_phase_select,
  output logic         pll_phase_direction,
  output logic         pll_phase_step,
  output logic         pll_phase_load,

  // SDRAM pins
  output logic         sdram_clk,
  output logic         sdram_cke,
  output logic         sdram_cs_n,
  output logic         sdram_ras_n,
  output logic         sdram_cas_n,
  output logic         sdram_we_n,
  output logic [1:0]   sdram_ba,
  output logic [12:0]  sdram_a,
  output logic [1:0]   sdram_dqm,
  output logic [15:0]  sdram_dq_out,
  output logic         sdram_dq_oe,
  input  logic [15:0]  sdram_dq_in
);

  localparam int RECORD_WORDS = 24;

  logic        request_valid;
  logic        request_ready;
  logic        request_write;
  logic [23:0] request_address;
  logic [4:0]  request_length;
  logic        write_take;
  logic        read_valid;
  logic [15:0] read_data;
  logic        done;
  logic        accept;

  // record buffer
  logic [383:0] buffer;
  logic         pending;
  logic         writing;
  logic [19:0]  record_index;
  logic [31:0]  wraps;
  logic [23:0]  ring_address;

  // host prefetch and host writes
  logic [23:0]  host_address;
  logic         prefetch_wanted;
  logic         prefetch_busy;
  logic         prefetch_stale;
  logic         prefetch_valid;
  logic [15:0]  prefetch_data;
  logic         host_write_held;
  logic         host_writing;
  logic [15:0]  host_word;
  logic [23:0]  host_word_address;
  logic [4:0]   capture_now;

  // Host accesses wait for the whole record, so a word reads either old or new. A host write is
  // held in one word until the SDRAM has it, and the access finishes when the word is taken, so
  // it never waits for a record burst. Prefetches wait for a held write and for the capture
  // phase to arrive.
  logic host_turn;
  logic grant_record;
  logic grant_write;
  logic grant_read;

  assign host_turn    = !writing && !host_writing && !prefetch_busy;
  assign grant_record = pending && !writing && !host_writing && !rst_core;
  assign grant_write  = !grant_record && host_turn && host_write_held;
  assign grant_read   = !grant_record && host_turn && !host_write_held && !capture_moving && prefetch_wanted;

  assign request_valid   = grant_record || grant_write || grant_read;
  assign request_write   = grant_record || grant_write;
  assign request_address = grant_record ? ring_address : grant_write ? host_word_address : host_address;
  assign request_length  = grant_record ? 5'(RECORD_WORDS) : 5'd1;
  assign accept          = request_valid && request_ready;

  // load and shift the record
  always_ff @(posedge clk_core)
    if (write_take && writing)
      buffer <= buffer >> 16;
    else if (!pending && record_valid)
      buffer <= record[383:0];

  // A core reset drops a record that has not started, and the ring keeps its pointer. A record
  // sent before the SDRAM has finished its power-up sequence is not taken, so the first slot
  // holds the first record after it.
  always_ff @(posedge clk_core)
    if (rst_config) begin
      pending      <= 1'b0;
      writing      <= 1'b0;
      record_index <= '0;
      wraps        <= '0;
      ring_address <= '0;
    end else begin
      if (rst_core) begin
        if (!writing)
          pending <= 1'b0;
      end else if (!pending && record_valid && recorder_enable && !recorder_freeze && sdram_ready)
        pending <= 1'b1;

      if (accept && grant_record)
        writing <= 1'b1;

      // advance after the last word
      if (done && writing) begin
        writing <= 1'b0;
        pending <= 1'b0;
        if (record_index == 20'(RING_RECORDS - 1)) begin
          record_index <= '0;
          ring_address <= '0;
          wraps        <= wraps + 1'b1;
        end else begin
          record_index <= record_index + 1'b1;
          ring_address <= ring_address + 24'(RECORD_WORDS);
        end
      end
    end

  assign recorder_pointer = record_index;
  assign recorder_wraps   = wraps;

  // prefetch the next host word
  always_ff @(posedge clk_core)
    if (rst_config) begin
      host_address    <= '0;
      prefetch_wanted <= 1'b1;
      prefetch_busy   <= 1'b0;
      prefetch_stale  <= 1'b0;
      prefetch_valid  <= 1'b0;
      host_write_held <= 1'b0;
      host_writing    <= 1'b0;
    end else begin
      if (accept && grant_read) begin
        prefetch_wanted <= 1'b0;
        prefetch_busy   <= 1'b1;
      end

      if (accept && grant_write)
        host_writing <= 1'b1;
      if (done && host_writing) begin
        host_write_held <= 1'b0;
        host_writing    <= 1'b0;
      end

      // drop a word fetched at an old capture setting or while the phase moved
      if (capture_moving && prefetch_busy && !read_valid)
        prefetch_stale <= 1'b1;
      if (capture_write) begin
        prefetch_valid  <= 1'b0;
        prefetch_wanted <= 1'b1;
        if ((prefetch_busy && !read_valid) || (accept && grant_read))
          prefetch_stale <= 1'b1;
      end

      if (read_valid && prefetch_busy) begin
        prefetch_busy  <= 1'b0;
        prefetch_stale <= 1'b0;
        if (prefetch_stale || capture_moving || capture_write)
          prefetch_wanted <= 1'b1;
        else begin
          prefetch_valid <= 1'b1;
          prefetch_data  <= read_data;
        end
      end

      if (sdram_data_ready) begin
        host_address    <= host_address + 1'b1;
        prefetch_valid  <= 1'b0;
        prefetch_wanted <= 1'b1;
      end

      // hold a host write until the SDRAM has it, and drop the word fetched for its address
      if (sdram_data_written) begin
        host_write_held   <= 1'b1;
        host_word         <= sdram_data_write_value;
        host_word_address <= host_address;
        host_address      <= host_address + 1'b1;
        prefetch_valid    <= 1'b0;
        prefetch_wanted   <= 1'b1;
        if ((prefetch_busy && !read_valid) || (accept && grant_read))
          prefetch_stale <= 1'b1;
      end

      // drop a word fetched for the old address
      if (sdram_address_write) begin
        host_address    <= sdram_address_value;
        prefetch_valid  <= 1'b0;
        prefetch_wanted <= 1'b1;
        if ((prefetch_busy && !read_valid) || (accept && grant_read))
          prefetch_stale <= 1'b1;
      end
    end

  assign sdram_address      = host_address;
  assign sdram_data         = prefetch_data;
  assign sdram_data_ready   = sdram_data_read && prefetch_valid && !capture_moving;
  assign sdram_data_written = sdram_data_write && !host_write_held;

  // move the capture phase
  sdram_capture_phase capture (
    .clk_core,
    .rst                 (rst_core),
    .target_phase        (capture_phase),
    .phase               (capture_now),
    .moving              (capture_moving),
    .pll_phase_select,
    .pll_phase_direction,
    .pll_phase_step,
    .pll_phase_load
  );

  sdram_controller #(
    .INIT_CYCLES      (INIT_CYCLES),
    .REFRESH_INTERVAL (REFRESH_INTERVAL),
    .READ_LATENCY     (READ_LATENCY),
    .FORWARD_CLOCK    (FORWARD_CLOCK)
  ) controller (
    .clk_core        (clk_core),
    .clk_read        (clk_read),
    .rst             (rst_config),
    .capture_phase   (capture_now),
    .capture_cycle   (capture_cycle),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_write   (request_write),
    .request_address (request_address),
    .request_length  (request_length),
    .write_take      (write_take),
    .write_data      (host_writing ? host_word : buffer[15:0]),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .done            (done),
    .initialized     (sdram_ready),
    .sdram_clk       (sdram_clk),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq_out    (sdram_dq_out),
    .sdram_dq_oe     (sdram_dq_oe),
    .sdram_dq_in     (sdram_dq_in)
  );

endmodule
