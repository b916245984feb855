// Host access, recorder and output spy

module control_unit
  import mht_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_read,
  input  logic                   rst_core,
  input  logic                   rst_config,
  input  logic                   board_rst_n,
  input  logic                   pll_lock,

  input  logic                   spi_sck,
  input  logic                   spi_cs_n,
  input  logic                   spi_mosi,
  output logic                   spi_miso,
  output logic                   spi_miso_enable,

  output logic [5:0]             hold_reset,
  input  logic                   core_reset_held,
  input  logic                   tx_reset_held,
  input  logic [3:0]             capture_reset_held,
  output logic                   calibration_restoring,

  output logic [11:0]            orbit_length,
  output logic [5:0]             align_delay,
  output logic [7:0]             seed_threshold,
  output logic [11:0]            ht_threshold,
  output logic [4:0]             central_band,
  output logic [11:0]            central_threshold,
  output logic                   playback_enable,
  output logic                   spy_arm,
  output logic                   output_enable,
  output logic [5:0]             playback_events,
  output logic [5:0]             spy_events,
  output logic [3:0]             retrain_request,
  output logic                   bcr_error_clear,

  input  logic                   running,
  input  logic                   bcr_error,
  input  logic                   bcr_error_event,
  input  logic [3:0]             link_zeroed,
  input  logic [3:0]             link_locked,
  input  logic [3:0]             link_frame_found,
  input  logic [3:0]             link_lines_converged,
  input  logic [3:0][4:0]        link_lines_idle,
  input  logic [3:0][15:0]       link_parity_errors,
  input  logic [3:0][15:0]       link_crc_errors,
  input  logic [3:0][15:0]       link_retrain_count,
  input  logic [3:0][7:0]        link_arrival_earliest,
  input  logic [3:0][7:0]        link_arrival_latest,
  input  logic [3:0]             link_arrival_valid,
  output logic [3:0]             link_arrival_clear,
  input  logic                   phase_correct,
  input  logic                   measured_phase,
  input  logic [7:0]             phase_corrections,
  input  logic                   spy_done,
  input  logic                   tag_mismatch,
  input  logic [31:0]            record_count,

  output logic                   calibration_write,
  output logic [7:0]             calibration_address,
  output logic [35:0]            calibration_data,

  output logic                   feed_host_request,
  output logic                   feed_host_write,
  output logic [15:0]            feed_host_address,
  output logic [31:0]            feed_host_write_data,
  input  logic                   feed_host_done,
  input  logic [31:0]            feed_host_read_data,

  input  logic                   record_sent,
  input  logic [RECORD_BITS-1:0] record,

  output logic                   sdram_clk,
  output logic                   sdram_cke,
  output logic                   sdram_cs_n,
  output logic                   sdram_ras_n,
  output logic                   sdram_cas_n,
  output logic                   sdram_we_n,
  output logic [1:0]             sdram_ba,
  output logic [12:0]            sdram_a,
  output logic [1:0]             sdram_dqm,
  output logic [15:0]            sdram_dq_out,
  output logic                   sdram_dq_oe,
  input  logic [15:0]            sdram_dq_in,

  output logic [1:0]             pll_phase_select,
  output logic                   pll_phase_direction,
  output logic                   pll_phase_step,
  output logic                   pll_phase_load
);

  // SPI slave in the host clock domain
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

  // PLL losses, counted on clk_core and read in the SPI clock domain
  logic [15:0] pll_losses_gray;

  pll_loss_counter loss_counter (
    .clk_core,
    .rst_config,
    .pll_lock,
    .losses_gray (pll_losses_gray)
  );

  spi_slave slave (
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .spi_miso_enable,
    .board_reset (!board_rst_n),
    .pll_locked (pll_lock),
    .rst_core (core_reset_held),
    .rst_tx (tx_reset_held),
    .rst_capture (capture_reset_held),
    .pll_losses_gray,
    .hold_core_reset (hold_reset[0]),
    .hold_tx_reset (hold_reset[1]),
    .hold_capture_reset (hold_reset[5:2]),
    .access_request,
    .access_write,
    .access_address,
    .access_write_data,
    .access_request_epoch,
    .access_acknowledge,
    .access_refused,
    .access_acknowledge_epoch,
    .access_bad_address,
    .access_read_data,
    .access_epoch
  );

  // core registers
  logic        recorder_enable;
  logic        recorder_freeze;
  logic [14:0] playback_address;
  logic [31:0] playback_write_data;
  logic        playback_write;
  logic        playback_read;
  logic [31:0] playback_read_data;
  logic        playback_ready;
  logic [14:0] input_spy_address;
  logic        input_spy_read;
  logic [31:0] input_spy_read_data;
  logic        input_spy_ready;
  logic [7:0]  output_spy_address;
  logic        output_spy_read;
  logic [31:0] output_spy_read_data;
  logic        output_spy_ready;
  logic [3:0]  output_spy_pointer;
  logic [19:0] recorder_pointer;
  logic [31:0] recorder_wraps;
  logic        sdram_address_write;
  logic [23:0] sdram_address_value;
  logic [23:0] sdram_address;
  logic        sdram_data_read;
  logic [15:0] sdram_data;
  logic        sdram_data_ready;
  logic        sdram_data_write;
  logic [15:0] sdram_data_write_value;
  logic        sdram_data_written;
  logic        sdram_capture_write;
  logic [4:0]  sdram_capture_phase;
  logic [1:0]  sdram_capture_cycle;
  logic        sdram_capture_moving;

  register_block registers (
    .clk_core,
    .rst_core,
    .rst_config,
    .access_request,
    .access_write,
    .access_address,
    .access_write_data,
    .access_request_epoch,
    .access_acknowledge,
    .access_refused,
    .access_acknowledge_epoch,
    .access_bad_address,
    .access_read_data,
    .access_epoch,
    .orbit_length,
    .align_delay,
    .seed_threshold,
    .ht_threshold,
    .central_band,
    .central_threshold,
    .playback_enable,
    .recorder_enable,
    .recorder_freeze,
    .output_enable,
    .spy_arm,
    .playback_events,
    .spy_events,
    .retrain_request,
    .bcr_error_clear,
    .running,
    .bcr_error,
    .bcr_error_event,
    .spy_done,
    .record_tag_mismatch (tag_mismatch),
    .record_count,
    .tx_phase_correct (phase_correct),
    .tx_phase_measured (measured_phase),
    .tx_phase_corrections (phase_corrections),
    .link_locked,
    .link_zeroed,
    .link_frame_found,
    .link_lines_converged,
    .link_lines_idle,
    .link_retrain_count,
    .link_parity_errors,
    .link_crc_errors,
    .link_arrival_earliest,
    .link_arrival_latest,
    .link_arrival_valid,
    .link_arrival_clear,
    .calibration_restoring,
    .table_write (calibration_write),
    .table_address (calibration_address),
    .table_data (calibration_data),
    .playback_address,
    .playback_write_data,
    .playback_write,
    .playback_read,
    .playback_read_data,
    .playback_ready,
    .input_spy_address,
    .input_spy_read,
    .input_spy_read_data,
    .input_spy_ready,
    .output_spy_address,
    .output_spy_read,
    .output_spy_read_data,
    .output_spy_ready,
    .output_spy_pointer,
    .recorder_pointer,
    .recorder_wraps,
    .sdram_address_write,
    .sdram_address_value,
    .sdram_address,
    .sdram_data_read,
    .sdram_data,
    .sdram_data_ready,
    .sdram_data_write,
    .sdram_data_write_value,
    .sdram_data_written,
    .sdram_capture_write,
    .sdram_capture_phase,
    .sdram_capture_cycle,
    .sdram_capture_moving
  );

  // playback and input spy through the feed's host port
  // The register block holds its strobe until ready, so one request is issued per access.
  logic feed_busy;

  always_ff @(posedge clk_core) begin
    feed_host_request <= 1'b0;
    if (rst_core) begin
      feed_busy <= 1'b0;
    end else if (!feed_busy && (playback_write || playback_read || input_spy_read)) begin
      feed_busy <= 1'b1;
      feed_host_request <= 1'b1;
      feed_host_write <= playback_write;
      feed_host_address <= input_spy_read ? {1'b1, input_spy_address} : {1'b0, playback_address};
      feed_host_write_data <= playback_write_data;
    end else if (!(playback_write || playback_read || input_spy_read)) begin
      feed_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    playback_ready <= feed_host_done && !feed_host_address[15];
    input_spy_ready <= feed_host_done && feed_host_address[15];
    playback_read_data <= feed_host_read_data;
    input_spy_read_data <= feed_host_read_data;
  end

  // records as sent
  output_spy spy (
    .clk_core,
    .rst_config,
    .record_valid (record_sent),
    .record,
    .hold (1'b0),
    .pointer (output_spy_pointer),
    .read (output_spy_read),
    .read_address (output_spy_address),
    .read_data (output_spy_read_data),
    .ready (output_spy_ready)
  );

  sdram_recorder recorder (
    .clk_core,
    .clk_read,
    .rst_core,
    .rst_config,
    .record,
    .record_valid (record_sent),
    .recorder_enable,
    .recorder_freeze,
    .recorder_pointer,
    .recorder_wraps,
    .sdram_ready (),
    .sdram_address_write,
    .sdram_address_value,
    .sdram_address,
    .sdram_data_read,
    .sdram_data,
    .sdram_data_ready,
    .sdram_data_write,
    .sdram_data_write_value,
    .sdram_data_written,
    .capture_write       (sdram_capture_write),
    .capture_phase       (sdram_capture_phase),
    .capture_cycle       (sdram_capture_cycle),
    .capture_moving      (sdram_capture_moving),
    .pll_phase_select,
    .pll_phase_direction,
    .pll_phase_step,
    .pll_phase_load,
    .sdram_clk,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_a,
    .sdram_dqm,
    .sdram_dq_out,
    .sdram_dq_oe,
    .sdram_dq_in
  );

endmodule
