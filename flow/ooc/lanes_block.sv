// Lanes, sorter and sums

module lanes_block
  import mht_pkg::*;
(
  input  logic                                         clk_core,
  input  logic                                         rst_core,
  input  logic [1:0]                                   pass,
  input  column_info_t                                 column_info,
  input  raw_jet_t [ENGINES-1:0][LANES_PER_ENGINE-1:0] raw_jet,
  input  event_close_t [ENGINES-1:0]                   engine_close,
  input  logic                                         calibration_write,
  input  logic [7:0]                                   calibration_address,
  input  logic [35:0]                                  calibration_data,
  output record_jet_t [11:0]                           leading,
  output logic [6:0]                                   jet_count,
  output logic [1:0]                                   sorter_tag,
  output logic                                         sorter_done,
  output logic [7:0]                                   ht_code,
  output logic [7:0]                                   mht_code,
  output logic [7:0]                                   phi_code,
  output logic [1:0]                                   sums_tag,
  output logic                                         sums_done,
  output logic [7:0]                                   central_ht_code,
  output logic [7:0]                                   central_mht_code,
  output logic [7:0]                                   central_phi_code,
  output logic [1:0]                                   central_tag,
  output logic                                         central_done
);

  calibrated_jet_t [LANES-1:0] calibrated_jet;
  event_close_t [LANES-1:0]    lane_close;

  // sixteen lanes, four per engine
  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine
    for (genvar lane = 0; lane < LANES_PER_ENGINE; lane++) begin : gen_lane
      calib_lane lane_unit (
        .clk_core,
        .rst_core,
        .jet_in (raw_jet[engine][lane]),
        .close_in (engine_close[engine]),
        .jet_out (calibrated_jet[LANES_PER_ENGINE*engine + lane]),
        .close_out (lane_close[LANES_PER_ENGINE*engine + lane]),
        .table_write (calibration_write),
        .table_address (calibration_address),
        .table_data (calibration_data)
      );
    end
  end

  jet_sorter sorter (
    .clk_core,
    .rst_core,
    .pass,
    .jet (calibrated_jet),
    .event_close (lane_close[0]),
    .leading,
    .jet_count,
    .tag (sorter_tag),
    .done (sorter_done)
  );

  ht_mht sums (
    .clk_core,
    .rst_core,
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

endmodule
