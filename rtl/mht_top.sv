// Jet and missing-HT board top level

module mht_top
  import mht_pkg::*;
(
  input  logic        bunch_clk,
  input  logic        bcr,
  input  logic [23:0] link0_data,
  input  logic        link0_frame,
  input  logic [23:0] link1_data,
  input  logic        link1_frame,
  input  logic [23:0] link2_data,
  input  logic        link2_frame,
  input  logic [23:0] link3_data,
  input  logic        link3_frame,
  output logic [5:0]  tx_data,
  output logic        tx_clk,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  input  logic        board_rst_n,
  output logic [2:0]  status_led,
  output logic        flash_cs_n
);

  // clocks from the bunch clock
  logic clk_core;
  logic clk_capture;
  logic clk_read;
  logic clk_edge;
  logic eclk_tx;
  logic clk_tx;
  logic pll_lock;
  logic [1:0] pll_phase_select;
  logic pll_phase_direction;
  logic pll_phase_step;
  logic pll_phase_load;

  (* FREQUENCY_PIN_CLKI = "40" *)
  (* FREQUENCY_PIN_CLKOP = "120" *)
  (* FREQUENCY_PIN_CLKOS = "240" *)
  (* FREQUENCY_PIN_CLKOS2 = "160" *)
  (* FREQUENCY_PIN_CLKOS3 = "120" *)
  EHXPLLL #(
    .PLLRST_ENA ("DISABLED"),
    .INTFB_WAKE ("DISABLED"),
    .STDBY_ENABLE ("DISABLED"),
    .DPHASE_SOURCE ("ENABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV (1),
    .CLKFB_DIV (3),
    .FEEDBK_PATH ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV (4),
    .CLKOP_CPHASE (3),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV (2),
    .CLKOS_CPHASE (1),
    .CLKOS_FPHASE (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV (3),
    .CLKOS2_CPHASE (2),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV (4),
    .CLKOS3_CPHASE (4),
    .CLKOS3_FPHASE (0)
  ) pll (
    .CLKI (bunch_clk),
    .CLKFB (clk_core),
    .PHASESEL1 (pll_phase_select[1]),
    .PHASESEL0 (pll_phase_select[0]),
    .PHASEDIR (pll_phase_direction),
    .PHASESTEP (pll_phase_step),
    .PHASELOADREG (pll_phase_load),
    .STDBY (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST (1'b0),
    .ENCLKOP (1'b0),
    .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0),
    .ENCLKOS3 (1'b0),
    .CLKOP (clk_core),
    .CLKOS (clk_edge),
    .CLKOS2 (clk_capture),
    .CLKOS3 (clk_read),
    .LOCK (pll_lock),
    .INTLOCK (),
    .REFCLK (),
    .CLKINTFB ()
  );

  // edge clock and its divided transmitter clock
  logic eclk_stop;
  logic divider_reset;
  logic divider_align;
  logic gearbox_reset;

  ECLKSYNCB edge_sync (
    .ECLKI (clk_edge),
    .STOP (eclk_stop),
    .ECLKO (eclk_tx)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) tx_divider (
    .CLKI (eclk_tx),
    .RST (divider_reset),
    .ALIGNWD (divider_align),
    .CDIVX (clk_tx)
  );

  // domain resets
  logic [5:0] hold_reset;
  logic       rst_core;
  logic       core_reset_held;
  logic       rst_config;
  logic       rst_tx;
  logic       rst_align;
  logic [3:0] rst_capture;
  logic [3:0] capture_reset_held;
  logic       calibration_restoring;

  cdc_reset_sync core_reset (
    .clk (clk_core),
    .async_reset (!board_rst_n || !pll_lock || hold_reset[0] || calibration_restoring),
    .sync_reset (core_reset_held),
    .clocked_reset (rst_core)
  );

  cdc_reset_sync config_reset (
    .clk (clk_core),
    .async_reset (!board_rst_n),
    .sync_reset (),
    .clocked_reset (rst_config)
  );

  cdc_reset_sync align_reset (
    .clk (clk_core),
    .async_reset (!board_rst_n || !pll_lock || hold_reset[1]),
    .sync_reset (),
    .clocked_reset (rst_align)
  );

  logic phase_correct;

  cdc_reset_sync tx_reset (
    .clk (clk_tx),
    .async_reset (!board_rst_n || !pll_lock || hold_reset[1] || !phase_correct),
    .sync_reset (rst_tx),
    .clocked_reset ()
  );

  for (genvar link = 0; link < 4; link++) begin : gen_capture_reset
    cdc_reset_sync capture_reset (
      .clk (clk_capture),
      .async_reset (!board_rst_n || !pll_lock || hold_reset[2 + link]),
      .sync_reset (capture_reset_held[link]),
      .clocked_reset (rst_capture[link])
    );
  end

  // measure and correct the clk_tx phase
  logic       measured_phase;
  logic [7:0] phase_corrections;

  tx_phase_align phase_align (
    .clk_core,
    .rst_align,
    .clk_tx,
    .eclk_stop,
    .divider_reset,
    .divider_align,
    .gearbox_reset,
    .phase_correct,
    .measured_phase,
    .corrections (phase_corrections)
  );

  // bunch counter reset input register in the I/O cell
  // The rising-edge half of an IDDRX1F is the only input register that is always placed in
  // the I/O cell, which keeps the pin-to-register delay inside the BCR budget.
  logic bcr_sample;

  IDDRX1F bcr_register (
    .D (bcr),
    .SCLK (clk_core),
    .RST (1'b0),
    .Q0 (bcr_sample),
    .Q1 ()
  );

  // registers
  logic [11:0] orbit_length;
  logic [5:0]  align_delay;
  logic [7:0]  seed_threshold;
  logic [11:0] ht_threshold;
  logic [4:0]  central_band;
  logic [11:0] central_threshold;
  logic        playback_enable;
  logic        spy_arm;
  logic        output_enable;
  logic [5:0]  playback_events;
  logic [5:0]  spy_events;
  logic [3:0]  retrain_request;
  logic        bcr_error_clear;

  // bunch counter, with a pass and core reset copy per region
  logic [1:0]       feed_pass;
  logic [3:0][1:0]  engine_pass;
  logic [1:0]       sorter_pass;
  logic [1:0]       builder_pass;
  logic             feed_reset;
  logic [3:0]       engine_reset;
  logic             sorter_reset;
  logic             sums_reset;
  logic             builder_reset;
  logic             control_reset;
  logic             link_reset;
  logic [11:0] bcn;
  logic        running;
  logic        bcr_error;

  // hold the BCR error until the host clears it
  logic bcr_error_sticky;

  always_ff @(posedge clk_core) begin
    if (link_reset || bcr_error_clear)
      bcr_error_sticky <= 1'b0;
    else if (bcr_error)
      bcr_error_sticky <= 1'b1;
  end

  bunch_counter bunch (
    .clk_core,
    .rst_core,
    .bcr_sample,
    .orbit_length,
    .feed_pass,
    .engine_pass,
    .sorter_pass,
    .builder_pass,
    .feed_reset,
    .engine_reset,
    .sorter_reset,
    .sums_reset,
    .builder_reset,
    .control_reset,
    .link_reset,
    .bcn,
    .running,
    .bcr_error
  );

  // link receivers
  logic [3:0][24:0] line_pin;
  logic [6:0]       link_read_address;
  logic             link_read_enable;
  logic [1:0]       link_read_word;
  logic [3:0][35:0] link_read_data;
  logic [3:0]       link_locked;
  logic [3:0]       link_frame_found;
  logic [3:0]       link_lines_converged;
  logic [3:0][4:0]  link_lines_idle;
  logic [3:0][15:0] link_parity_errors;
  logic [3:0][15:0] link_crc_errors;
  logic [3:0][15:0] link_retrain_count;
  logic [3:0]       link_arrival_clear;
  logic [3:0][7:0]  link_arrival_earliest;
  logic [3:0][7:0]  link_arrival_latest;
  logic [3:0]       link_arrival_valid;

  assign line_pin[0] = {link0_frame, link0_data};
  assign line_pin[1] = {link1_frame, link1_data};
  assign line_pin[2] = {link2_frame, link2_data};
  assign line_pin[3] = {link3_frame, link3_data};

  for (genvar link = 0; link < 4; link++) begin : gen_link
    link_rx #(
      .LINK (link)
    ) receiver (
      .clk_capture,
      .rst_capture (rst_capture[link]),
      .line_pin (line_pin[link]),
      .clk_core,
      .rst_core (link_reset),
      .orbit_length,
      .retrain_request (retrain_request[link]),
      .running,
      .bcn,
      .read_address (link_read_address),
      .read_enable (link_read_enable),
      .read_word (link_read_word),
      .read_data (link_read_data[link]),
      .locked (link_locked[link]),
      .frame_found (link_frame_found[link]),
      .lines_converged (link_lines_converged[link]),
      .lines_idle (link_lines_idle[link]),
      .parity_errors (link_parity_errors[link]),
      .crc_errors (link_crc_errors[link]),
      .retrain_count (link_retrain_count[link]),
      .arrival_clear (link_arrival_clear[link]),
      .arrival_earliest (link_arrival_earliest[link]),
      .arrival_latest (link_arrival_latest[link]),
      .arrival_valid (link_arrival_valid[link])
    );
  end

  // column feed
  column_t      column_towers;
  column_info_t column_info;
  event_info_t  event_info;
  logic [3:0]   link_zeroed;
  logic         spy_done;
  logic         feed_host_request;
  logic         feed_host_write;
  logic [15:0]  feed_host_address;
  logic [31:0]  feed_host_write_data;
  logic         feed_host_done;
  logic [31:0]  feed_host_read_data;

  column_feed feed (
    .clk_core,
    .rst_core (feed_reset),
    .pass (feed_pass),
    .bcr_sample,
    .bcn,
    .running,
    .bcr_error,
    .orbit_length,
    .align_delay,
    .seed_threshold,
    .ht_threshold,
    .central_band,
    .central_threshold,
    .playback_enable,
    .playback_events,
    .spy_arm,
    .spy_events,
    .link_read_address,
    .link_read_enable,
    .link_read_word,
    .link_read_data,
    .link_locked,
    .host_request (feed_host_request),
    .host_write (feed_host_write),
    .host_address (feed_host_address),
    .host_write_data (feed_host_write_data),
    .host_done (feed_host_done),
    .host_read_data (feed_host_read_data),
    .column_towers,
    .column_info,
    .event_info,
    .link_zeroed,
    .spy_done
  );

  // bank engines and their lanes
  raw_jet_t        [ENGINES-1:0][LANES_PER_ENGINE-1:0] raw_jet;
  event_close_t    [ENGINES-1:0]                       engine_close;
  calibrated_jet_t [LANES-1:0]                         calibrated_jet;
  event_close_t    [LANES-1:0]                         lane_close;
  logic                                                calibration_write;
  logic [7:0]                                          calibration_address;
  logic [35:0]                                         calibration_data;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine
    bank_engine #(
      .ENGINE (engine)
    ) engine_unit (
      .clk_core,
      .rst_core (engine_reset[engine]),
      .pass (engine_pass[engine]),
      .column_towers,
      .column_info,
      .jet (raw_jet[engine]),
      .event_close (engine_close[engine])
    );

    // Each engine's lanes take the host's calibration write from a registered copy of
    // their own, so that no route from the register block to a lane carries the write
    // decode or the core reset.
    logic        lane_table_write;
    logic [7:0]  lane_table_address;
    logic [35:0] lane_table_data;

    (* keep *)
    always_ff @(posedge clk_core) begin
      lane_table_write   <= calibration_write;
      lane_table_address <= calibration_address;
      lane_table_data    <= calibration_data;
    end

    initial lane_table_write = 1'b0;

    for (genvar lane = 0; lane < LANES_PER_ENGINE; lane++) begin : gen_lane
      calib_lane lane_unit (
        .clk_core,
        .rst_core (engine_reset[engine]),
        .jet_in (raw_jet[engine][lane]),
        .close_in (engine_close[engine]),
        .jet_out (calibrated_jet[LANES_PER_ENGINE*engine + lane]),
        .close_out (lane_close[LANES_PER_ENGINE*engine + lane]),
        .table_write (lane_table_write),
        .table_address (lane_table_address),
        .table_data (lane_table_data)
      );
    end
  end

  // sorter and sums
  record_jet_t [11:0] leading;
  logic [6:0]         jet_count;
  logic [1:0]         sorter_tag;
  logic               sorter_done;
  logic [7:0]         ht_code;
  logic [7:0]         mht_code;
  logic [7:0]         phi_code;
  logic [1:0]         sums_tag;
  logic               sums_done;
  logic [7:0]         central_ht_code;
  logic [7:0]         central_mht_code;
  logic [7:0]         central_phi_code;
  logic [1:0]         central_tag;
  logic               central_done;

  jet_sorter sorter (
    .clk_core,
    .rst_core (sorter_reset),
    .pass (sorter_pass),
    .jet (calibrated_jet),
    .event_close (lane_close[0]),
    .leading,
    .jet_count,
    .tag (sorter_tag),
    .done (sorter_done)
  );

  ht_mht sums (
    .clk_core,
    .rst_core (sums_reset),
    .column_info,
    .jet (calibrated_jet),
    .event_close (lane_close[0]),
    .ht_code,
    .mht_code,
    .phi_code,
    .tag (sums_tag),
    .done (sums_done),
    .central_ht_code,
    .central_mht_code,
    .central_phi_code,
    .central_tag,
    .central_done
  );

  // record and output link
  logic [23:0]            transmit_word;
  logic                   transmit_start;
  logic [1:0]             transmit_pass;
  logic                   record_sent;
  logic [RECORD_BITS-1:0] record;
  logic                   tag_mismatch;
  logic [31:0]            record_count;
  logic                   transmitter_ready;

  logic transmitter_in_reset;

  cdc_bit_sync #(
    .INITIAL (1'b1)
  ) tx_ready_sync (
    .clk (clk_core),
    .data_in (rst_tx),
    .data_out (transmitter_in_reset)
  );

  assign transmitter_ready = !transmitter_in_reset;

  record_builder builder (
    .clk_core,
    .rst_core (builder_reset),
    .pass (builder_pass),
    .bcr_error,
    .output_enable,
    .transmitter_ready,
    .event_info,
    .leading,
    .jet_count,
    .sorter_tag,
    .ht_code,
    .mht_code,
    .phi_code,
    .sums_tag,
    .central_ht_code,
    .central_mht_code,
    .central_phi_code,
    .central_tag,
    .transmit_word,
    .transmit_start,
    .transmit_pass,
    .record_sent,
    .record,
    .tag_mismatch,
    .record_count
  );

  output_link transmitter (
    .clk_tx,
    .eclk_tx,
    .rst_tx,
    .gearbox_reset,
    .transmit_word,
    .transmit_pass,
    .transmit_start,
    .tx_data,
    .tx_clk
  );

  // host access, recorder and output spy
  logic        spi_miso_out;
  logic        spi_miso_enable;
  logic        command_cke;
  logic        command_cs_n;
  logic        command_ras_n;
  logic        command_cas_n;
  logic        command_we_n;
  logic [1:0]  command_ba;
  logic [12:0] command_a;
  logic [1:0]  command_dqm;
  logic [15:0] sdram_dq_out;
  logic        sdram_dq_oe;
  logic [15:0] sdram_dq_in;

  control_unit control (
    .clk_core,
    .clk_read,
    .rst_core (control_reset),
    .rst_config,
    .board_rst_n,
    .pll_lock,
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso (spi_miso_out),
    .spi_miso_enable,
    .hold_reset,
    .core_reset_held,
    .tx_reset_held (rst_tx),
    .capture_reset_held,
    .calibration_restoring,
    .orbit_length,
    .align_delay,
    .seed_threshold,
    .ht_threshold,
    .central_band,
    .central_threshold,
    .playback_enable,
    .spy_arm,
    .output_enable,
    .playback_events,
    .spy_events,
    .retrain_request,
    .bcr_error_clear,
    .running,
    .bcr_error (bcr_error_sticky),
    .bcr_error_event (bcr_error),
    .link_zeroed,
    .link_locked,
    .link_frame_found,
    .link_lines_converged,
    .link_lines_idle,
    .link_parity_errors,
    .link_crc_errors,
    .link_retrain_count,
    .link_arrival_earliest,
    .link_arrival_latest,
    .link_arrival_valid,
    .link_arrival_clear,
    .phase_correct,
    .measured_phase,
    .phase_corrections,
    .spy_done,
    .tag_mismatch,
    .record_count,
    .calibration_write,
    .calibration_address,
    .calibration_data,
    .feed_host_request,
    .feed_host_write,
    .feed_host_address,
    .feed_host_write_data,
    .feed_host_done,
    .feed_host_read_data,
    .record_sent,
    .record,
    .sdram_clk,
    .sdram_cke   (command_cke),
    .sdram_cs_n  (command_cs_n),
    .sdram_ras_n (command_ras_n),
    .sdram_cas_n (command_cas_n),
    .sdram_we_n  (command_we_n),
    .sdram_ba    (command_ba),
    .sdram_a     (command_a),
    .sdram_dqm   (command_dqm),
    .sdram_dq_out,
    .sdram_dq_oe,
    .sdram_dq_in,
    .pll_phase_select,
    .pll_phase_direction,
    .pll_phase_step,
    .pll_phase_load
  );

  // SDRAM pin registers in the I/O cells
  sdram_pads sdram_pins (
    .clk_core,
    .rst    (rst_config),
    .cke    (command_cke),
    .cs_n   (command_cs_n),
    .ras_n  (command_ras_n),
    .cas_n  (command_cas_n),
    .we_n   (command_we_n),
    .ba     (command_ba),
    .a      (command_a),
    .dqm    (command_dqm),
    .dq_out (sdram_dq_out),
    .dq_oe  (sdram_dq_oe),
    .dq_in  (sdram_dq_in),
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_a,
    .sdram_dqm,
    .sdram_dq
  );

  // bidirectional pins
  assign spi_miso = spi_miso_enable ? spi_miso_out : 1'bz;

  // status lights
  logic link_error_seen;

  always_ff @(posedge clk_core) begin
    if (link_reset)
      link_error_seen <= 1'b0;
    else if (|link_zeroed && running)
      link_error_seen <= 1'b1;
  end

  // The core's flags clear only on a clk_core edge, which stops with the bunch clock, so the
  // held reset blanks them while the core is in reset.
  assign status_led = {link_error_seen && !core_reset_held, running && !core_reset_held, pll_lock};

  // Hold the flash deselected once the image runs. The pin keeps the default pull-down of an
  // unused PIO otherwise, which overcomes the board's pull-up on the flash chip select.
  assign flash_cs_n = 1'b1;

endmodule
