// HT and missing HT testbench

`timescale 1ns / 1ps

module tb_ht_mht;
  import mht_pkg::*;

  localparam int MAX_LINES = 131072;
  localparam int MAX_CYCLES = 262144;
  localparam int LATENCY = 11;
  localparam int CENTRAL_LATENCY = LATENCY + 1;
  localparam int FIELDS = 13;

  logic                        clk_core = 1'b0;
  logic                        rst_core = 1'b1;
  column_info_t                column_info = '0;
  calibrated_jet_t [LANES-1:0] jet = '0;
  event_close_t                event_close = '0;
  logic [7:0]                  ht_code;
  logic [7:0]                  mht_code;
  logic [7:0]                  phi_code;
  logic [1:0]                  tag;
  logic                        done;
  logic [7:0]                  central_ht_code;
  logic [7:0]                  central_mht_code;
  logic [7:0]                  central_phi_code;
  logic [1:0]                  central_tag;
  logic                        central_done;

  ht_mht dut (
    .clk_core,
    .rst_core,
    .column_info,
    .jet,
    .event_close,
    .ht_code,
    .mht_code,
    .phi_code,
    .tag,
    .done,
    .central_ht_code,
    .central_mht_code,
    .central_phi_code,
    .central_tag,
    .central_done
  );

  always #2.5 clk_core = !clk_core;

  longint fields [MAX_LINES][FIELDS];
  int     line_count;
  logic   result_due [MAX_CYCLES];
  logic   central_due [MAX_CYCLES];
  logic   drop_due [MAX_CYCLES];
  int     result_line [MAX_CYCLES];
  int     cycle = 0;
  int     passed = 0;
  int     failed = 0;
  int     last_cycle = 0;
  int     events = 0;
  int     drops = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic load(input string path);
    int     file;
    int     count;
    longint value [FIELDS];
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    line_count = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d\n", value[0], value[1], value[2], value[3],
                      value[4], value[5], value[6], value[7], value[8], value[9], value[10], value[11], value[12]);
      if (count == FIELDS) begin
        for (int k = 0; k < FIELDS; k++)
          fields[line_count][k] = value[k];
        line_count++;
      end else if (count > 0)
        $fatal(1, "%s line %0d has %0d fields", path, line_count + 1, count);
    end
    $fclose(file);
    if (line_count == 0)
      $fatal(1, "%s holds no vectors", path);
    for (int c = 0; c < MAX_CYCLES; c++) begin
      result_due[c] = 1'b0;
      central_due[c] = 1'b0;
      drop_due[c] = 1'b0;
    end
    for (int i = 0; i < line_count; i++) begin
      if (i > 0 && fields[i][1] < fields[i-1][1])
        $fatal(1, "vector line %0d is out of cycle order", i + 1);
      if (fields[i][0] == 4) begin
        if (fields[i][1] + CENTRAL_LATENCY >= MAX_CYCLES)
          $fatal(1, "vector line %0d is beyond the last cycle", i + 1);
        result_due[fields[i][1] + LATENCY] = 1'b1;
        central_due[fields[i][1] + CENTRAL_LATENCY] = 1'b1;
        result_line[fields[i][1] + LATENCY] = i;
        last_cycle = int'(fields[i][1]) + CENTRAL_LATENCY;
        events++;
      end else if (fields[i][0] == 3 && fields[i][4] != 0) begin
        if (fields[i][1] + CENTRAL_LATENCY >= MAX_CYCLES)
          $fatal(1, "vector line %0d is beyond the last cycle", i + 1);
        drop_due[fields[i][1] + LATENCY] = 1'b1;
        drops++;
      end
    end
    $display("loaded %0d vector lines, %0d events and %0d drops up to cycle %0d", line_count, events, drops,
             last_cycle);
  endtask

  // Outputs as last seen, which must hold between results
  logic [25:0] held_result;
  logic [25:0] held_central;
  logic        result_seen = 1'b0;
  logic        central_seen = 1'b0;

  // Check the outputs of this cycle, then drive the next inputs
  initial begin
    string path;
    int    next;
    int    checked;
    int    central_checked;
    calibrated_jet_t lane_jet;
    next = 0;
    checked = 0;
    central_checked = 0;
    if (!$value$plusargs("vectors=%s", path))
      path = "sums.txt";
    load(path);

    repeat (4) @(negedge clk_core);
    rst_core = 1'b0;

    for (cycle = 0; cycle <= last_cycle + 2; cycle++) begin
      @(negedge clk_core);

      // Check the full-grid result
      if ($isunknown(done))
        fail("done is unknown");
      else if (result_due[cycle]) begin
        int i;
        i = result_line[cycle];
        checked++;
        if (!done)
          fail($sformatf("no result for the close in cycle %0d", fields[i][1]));
        else if (ht_code != 8'(fields[i][2]) || mht_code != 8'(fields[i][3]) || phi_code != 8'(fields[i][4])
                 || tag != 2'(fields[i][5]))
          fail($sformatf("close in cycle %0d gives HT %0d MHT %0d phi %0d tag %0d, expected %0d %0d %0d %0d",
                         fields[i][1], ht_code, mht_code, phi_code, tag, fields[i][2], fields[i][3],
                         fields[i][4], fields[i][5]));
        else
          passed++;
        if (checked % 1000 == 0 || checked == events)
          $display("event %0d of %0d: %0d passed, %0d failed", checked, events, passed, failed);
      end else if (done && drop_due[cycle])
        fail($sformatf("result for the drop close in cycle %0d", cycle - LATENCY));
      else if (done)
        fail("unexpected result");
      if (done === 1'b0 && result_seen && {ht_code, mht_code, phi_code, tag} !== held_result)
        fail("full-grid outputs changed without done");

      // Check the central result, one cycle after the full-grid one
      if ($isunknown(central_done))
        fail("central_done is unknown");
      else if (central_due[cycle]) begin
        int i;
        i = result_line[cycle - 1];
        central_checked++;
        if (!central_done)
          fail($sformatf("no central result for the close in cycle %0d", fields[i][1]));
        else if (central_ht_code != 8'(fields[i][6]) || central_mht_code != 8'(fields[i][7])
                 || central_phi_code != 8'(fields[i][8]) || central_tag != 2'(fields[i][5]))
          fail($sformatf("close in cycle %0d gives central HT %0d MHT %0d phi %0d tag %0d, expected %0d %0d %0d %0d",
                         fields[i][1], central_ht_code, central_mht_code, central_phi_code, central_tag,
                         fields[i][6], fields[i][7], fields[i][8], fields[i][5]));
        else
          passed++;
        if (central_checked % 1000 == 0 || central_checked == events)
          $display("central result %0d of %0d: %0d passed, %0d failed", central_checked, events, passed, failed);
      end else if (central_done && drop_due[cycle - 1])
        fail($sformatf("central result for the drop close in cycle %0d", cycle - CENTRAL_LATENCY));
      else if (central_done)
        fail("unexpected central result");
      if (central_done === 1'b0 && central_seen
          && {central_ht_code, central_mht_code, central_phi_code, central_tag} !== held_central)
        fail("central outputs changed without central_done");

      // Keep the outputs that must hold
      if (done === 1'b1) begin
        held_result = {ht_code, mht_code, phi_code, tag};
        result_seen = 1'b1;
      end
      if (central_done === 1'b1) begin
        held_central = {central_ht_code, central_mht_code, central_phi_code, central_tag};
        central_seen = 1'b1;
      end

      // Drive column 0, the jets and the close of this cycle
      column_info = '0;
      jet = '0;
      event_close = '0;
      while (next < line_count && fields[next][1] == longint'(cycle)) begin
        case (fields[next][0])
          1: begin
            column_info.valid = 1'b1;
            column_info.column = 6'd0;
            column_info.tag = 2'(fields[next][2]);
            column_info.seed_threshold = 8'd4;
            column_info.ht_threshold = 12'(fields[next][3]);
            column_info.central_band = 5'(fields[next][4]);
            column_info.central_threshold = 12'(fields[next][5]);
          end
          2: begin
            lane_jet.valid = 1'b1;
            lane_jet.tag = 2'(fields[next][7]);
            lane_jet.energy = 12'(fields[next][3]);
            lane_jet.ex = 13'(fields[next][4]);
            lane_jet.ey = 13'(fields[next][5]);
            lane_jet.eta = 6'(fields[next][8]);
            lane_jet.phi = 6'(fields[next][9]);
            lane_jet.flag = fields[next][6] != 0;
            jet[fields[next][2]] = lane_jet;
          end
          3: begin
            event_close.valid = 1'b1;
            event_close.drop = fields[next][4] != 0;
            event_close.tag = 2'(fields[next][2]);
            event_close.ht_threshold = 12'(fields[next][3]);
          end
          4: ;
          default: $fatal(1, "unknown operation %0d", fields[next][0]);
        endcase
        next++;
      end

      // Fill the other cycles with columns whose settings must not be taken
      if (column_info.valid == 1'b0) begin
        column_info.valid = 1'b1;
        column_info.column = 6'd17;
        column_info.seed_threshold = 8'd4;
        column_info.ht_threshold = 12'd4095;
        column_info.central_band = cycle % 2 ? 5'd0 : 5'd31;
        column_info.central_threshold = cycle % 2 ? 12'd4095 : 12'd0;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "HT and MHT testbench failed");
    $finish;
  end

endmodule
