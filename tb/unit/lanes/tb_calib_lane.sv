// Calibration lane testbench

`timescale 1ns / 1ps

module tb_calib_lane;
  import mht_pkg::*;

  localparam int MAX_LINES = 8192;
  localparam int MAX_CYCLES = 16384;
  localparam int LATENCY = 8;
  localparam int FIELDS = 13;

  logic            clk_core = 1'b0;
  logic            rst_core = 1'b1;
  raw_jet_t        jet_in = '0;
  event_close_t    close_in = '0;
  calibrated_jet_t jet_out;
  event_close_t    close_out;
  logic            table_write = 1'b0;
  logic [7:0]      table_address = '0;
  logic [35:0]     table_data = '0;

  calib_lane dut (
    .clk_core,
    .rst_core,
    .jet_in,
    .close_in,
    .jet_out,
    .close_out,
    .table_write,
    .table_address,
    .table_data
  );

  always #2.5 clk_core = !clk_core;

  // Vectors, one operation per line
  longint fields [MAX_LINES][FIELDS];
  int     line_count;

  // Expected outputs by cycle
  logic jet_due [MAX_CYCLES];
  int   jet_line [MAX_CYCLES];
  logic close_due [MAX_CYCLES];
  int   close_line [MAX_CYCLES];

  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int last_cycle = 0;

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
      end
      else if (count > 0)
        $fatal(1, "%s line %0d has %0d fields", path, line_count + 1, count);
    end
    $fclose(file);
    if (line_count == 0)
      $fatal(1, "%s holds no vectors", path);
    for (int i = 1; i < line_count; i++)
      if (fields[i][1] < fields[i-1][1])
        $fatal(1, "vector line %0d is out of cycle order", i + 1);
    for (int c = 0; c < MAX_CYCLES; c++) begin
      jet_due[c] = 1'b0;
      close_due[c] = 1'b0;
    end
    for (int i = 0; i < line_count; i++) begin
      int due;
      due = int'(fields[i][1]) + LATENCY;
      if (due >= MAX_CYCLES)
        $fatal(1, "vector line %0d is beyond the last cycle", i + 1);
      if (fields[i][0] == 2) begin
        jet_due[due] = 1'b1;
        jet_line[due] = i;
      end else if (fields[i][0] == 3) begin
        close_due[due] = 1'b1;
        close_line[due] = i;
      end
      if (due > last_cycle)
        last_cycle = due;
    end
    $display("loaded %0d vector lines up to cycle %0d", line_count, last_cycle);
  endtask

  // Check a jet against either of its two expected results
  task automatic check_jet(input int c);
    logic first;
    logic second;
    first = jet_out.energy == 12'(fields[jet_line[c]][7]) && jet_out.ex == 13'(fields[jet_line[c]][8])
            && jet_out.ey == 13'(fields[jet_line[c]][9]);
    second = jet_out.energy == 12'(fields[jet_line[c]][10]) && jet_out.ex == 13'(fields[jet_line[c]][11])
             && jet_out.ey == 13'(fields[jet_line[c]][12]);
    if (!jet_out.valid)
      fail($sformatf("jet raw %0d row %0d column %0d missing", fields[jet_line[c]][2], fields[jet_line[c]][3],
                     fields[jet_line[c]][4]));
    else if (jet_out.eta != 6'(fields[jet_line[c]][3]) || jet_out.phi != 6'(fields[jet_line[c]][4])
             || jet_out.flag != (fields[jet_line[c]][5] != 0) || jet_out.tag != 2'(fields[jet_line[c]][6]))
      fail($sformatf("jet raw %0d row %0d column %0d carries row %0d column %0d flag %0d tag %0d",
                     fields[jet_line[c]][2], fields[jet_line[c]][3], fields[jet_line[c]][4], jet_out.eta, jet_out.phi,
                     jet_out.flag, jet_out.tag));
    else if (!first && !second)
      fail($sformatf("jet raw %0d row %0d column %0d gives E' %0d Ex %0d Ey %0d, expected %0d %0d %0d",
                     fields[jet_line[c]][2], fields[jet_line[c]][3], fields[jet_line[c]][4], jet_out.energy, jet_out.ex,
                     jet_out.ey, fields[jet_line[c]][7], fields[jet_line[c]][8], fields[jet_line[c]][9]));
    else
      passed++;
  endtask

  // Check the outputs of this cycle, then drive the next inputs
  initial begin
    string path;
    int next;
    next = 0;
    if (!$value$plusargs("vectors=%s", path))
      path = "lane.txt";
    load(path);

    repeat (4) @(negedge clk_core);
    rst_core = 1'b0;

    for (cycle = 0; cycle <= last_cycle + 2; cycle++) begin
      @(negedge clk_core);
      if ($isunknown(jet_out.valid) || $isunknown(close_out.valid))
        fail("valid is unknown");
      else begin
        if (jet_due[cycle])
          check_jet(cycle);
        else if (jet_out.valid)
          fail("unexpected jet");
        if (close_due[cycle]) begin
          if (close_out.valid && close_out.tag == 2'(fields[close_line[cycle]][2])
              && close_out.ht_threshold == 12'(fields[close_line[cycle]][3])
              && close_out.drop == (fields[close_line[cycle]][4] != 0))
            passed++;
          else
            fail($sformatf("close tag %0d drop %0d missing or wrong, got valid %0d tag %0d drop %0d",
                           fields[close_line[cycle]][2], fields[close_line[cycle]][4], close_out.valid,
                           close_out.tag, close_out.drop));
        end else if (close_out.valid)
          fail("unexpected close");
      end

      jet_in = '0;
      close_in = '0;
      table_write = 1'b0;
      while (next < line_count && fields[next][1] == longint'(cycle)) begin
        case (fields[next][0])
          1: begin
            table_write = 1'b1;
            table_address = 8'(fields[next][2]);
            table_data = 36'(fields[next][3]);
          end
          2: jet_in = {1'b1, 2'(fields[next][6]), 14'(fields[next][2]), 6'(fields[next][3]), 6'(fields[next][4]),
                       fields[next][5] != 0};
          3: begin
            close_in.valid = 1'b1;
            close_in.drop = fields[next][4] != 0;
            close_in.tag = 2'(fields[next][2]);
            close_in.ht_threshold = 12'(fields[next][3]);
          end
          default: $fatal(1, "unknown operation %0d", fields[next][0]);
        endcase
        next++;
      end
      if (cycle % 1000 == 0)
        $display("cycle %0d: %0d passed, %0d failed", cycle, passed, failed);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "calibration lane testbench failed");
    $finish;
  end

endmodule
