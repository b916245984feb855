// Bank engine unit testbench

`timescale 1ns / 1ps

module tb_bank_engine;
  import mht_pkg::*;

  localparam int MAX_BCS = 4096;
  localparam int MAX_JETS = 8192;
  localparam int MAX_CYCLES = 3 * MAX_BCS;

  logic         clk_core = 1'b0;
  logic         rst_core = 1'b1;
  logic [1:0]   pass = 2'd0;
  column_t      column_towers = '0;
  column_info_t column_info = '0;

  // Stimulus, one entry per BC
  int                  bc_count;
  int                  bc_cycles [MAX_BCS];
  logic                bc_reset [MAX_BCS];
  column_info_t        bc_info [MAX_BCS];
  logic [ROWS*8-1:0]   bc_towers [MAX_BCS];

  // Expected jets and closes, indexed by deciding BC
  int          jet_count;
  int          close_count;
  int          latency;
  int          close_latency;
  int          jet_bc [MAX_JETS];
  int          jet_engine [MAX_JETS];
  int          jet_lane [MAX_JETS];
  int          jet_row [MAX_JETS];
  int          jet_column [MAX_JETS];
  int          jet_energy [MAX_JETS];
  int          jet_flag [MAX_JETS];
  int          jet_tag [MAX_JETS];
  logic        jet_seen [MAX_JETS];
  int          jet_at [MAX_BCS * 16];
  int          close_tag [MAX_BCS];
  int          close_ht [MAX_BCS];
  logic        close_expected [MAX_BCS];
  logic        close_drop [MAX_BCS];
  int          close_seen [MAX_BCS];

  // Tag of the event each engine dropped last, until a column 0 reuses it
  logic        dropped_active [ENGINES];
  logic [1:0]  dropped_tag [ENGINES];

  // Cycle bookkeeping
  int cycle = 0;
  int cycle_bc [MAX_CYCLES];
  int cycle_pass [MAX_CYCLES];
  int passed = 0;
  int failed = 0;
  int closes_done = 0;

  always #2.5 clk_core = !clk_core;

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    raw_jet_t [LANES_PER_ENGINE-1:0] jet;
    event_close_t                    event_close;

    bank_engine #(
      .ENGINE (e)
    ) dut (
      .clk_core,
      .rst_core,
      .pass,
      .column_towers,
      .column_info,
      .jet,
      .event_close
    );

    // Check this engine just before the inputs change
    for (genvar k = 0; k < LANES_PER_ENGINE; k++) begin : gen_lane
      always @(negedge clk_core)
        if (!rst_core && $isunknown(jet[k].valid))
          fail($sformatf("engine %0d lane %0d valid is unknown", e, k));
        else if (jet[k].valid)
          check_jet(e, k, jet[k]);
    end

    always @(negedge clk_core)
      if (!rst_core && $isunknown(event_close.valid))
        fail($sformatf("engine %0d close valid is unknown", e));
      else if (event_close.valid && $isunknown(event_close.drop))
        fail($sformatf("engine %0d close drop is unknown", e));
      else if (event_close.valid)
        check_close(e, event_close);
  end

  task automatic fail(input string message);
    failed++;
    if (failed <= 30)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Return the BC whose pass 0 was `back` cycles ago, or -1
  function automatic int deciding_bc(input int back);
    if (cycle - back < 0 || cycle_pass[cycle - back] != 0)
      return -1;
    return cycle_bc[cycle - back];
  endfunction

  task automatic check_jet(input int engine, input int lane, input raw_jet_t observed);
    int bc;
    int index;
    bc = deciding_bc(latency);
    index = (bc < 0) ? -1 : jet_at[16 * bc + 4 * engine + lane];
    if (dropped_active[engine] && observed.tag == dropped_tag[engine])
      fail($sformatf("jet engine %0d lane %0d row %0d column %0d tag %0d after the drop close of its event",
                     engine, lane, observed.eta, observed.phi, observed.tag));
    if (index < 0) begin
      fail($sformatf("unexpected jet engine %0d lane %0d row %0d column %0d energy %0d",
                     engine, lane, observed.eta, observed.phi, observed.energy));
    end else if (observed.eta != 6'(jet_row[index]) || observed.phi != 6'(jet_column[index])
                 || observed.energy != 14'(jet_energy[index]) || observed.flag != jet_flag[index][0]
                 || observed.tag != 2'(jet_tag[index])) begin
      fail($sformatf("jet engine %0d lane %0d: got row %0d column %0d energy %0d flag %0d tag %0d, want %0d %0d %0d %0d %0d",
                     engine, lane, observed.eta, observed.phi, observed.energy, observed.flag, observed.tag,
                     jet_row[index], jet_column[index], jet_energy[index], jet_flag[index], jet_tag[index]));
      jet_seen[index] = 1'b1;
    end else begin
      passed++;
      jet_seen[index] = 1'b1;
    end
  endtask

  task automatic check_close(input int engine, input event_close_t observed);
    int bc;
    bc = deciding_bc(close_latency);
    if (observed.drop) begin
      dropped_active[engine] = 1'b1;
      dropped_tag[engine] = observed.tag;
    end

    // Leave the HT threshold of a drop close unchecked, as the sums take theirs from column 0
    if (bc < 0 || !close_expected[bc]) begin
      fail($sformatf("unexpected close engine %0d tag %0d drop %0d", engine, observed.tag, observed.drop));
    end else if (observed.tag != 2'(close_tag[bc]) || observed.drop != close_drop[bc]
                 || (!close_drop[bc] && observed.ht_threshold != 12'(close_ht[bc]))) begin
      fail($sformatf("close engine %0d: got tag %0d drop %0d ht %0d, want %0d %0d %0d", engine, observed.tag,
                     observed.drop, observed.ht_threshold, close_tag[bc], close_drop[bc], close_ht[bc]));
      close_seen[bc]++;
    end else begin
      passed++;
      close_seen[bc]++;
      if (close_seen[bc] == ENGINES) begin
        closes_done++;
        if (close_drop[bc])
          $display("event with tag %0d dropped in BC %0d, %0d of %0d closes, %0d passed, %0d failed",
                   close_tag[bc], bc + 2, closes_done, close_count, passed, failed);
        else
          $display("event with tag %0d closed in BC %0d, %0d of %0d closes, %0d passed, %0d failed",
                   close_tag[bc], bc + 2, closes_done, close_count, passed, failed);
      end
    end
  endtask

  task automatic load_files(input string directory);
    int file;
    int count;
    int kind;
    int fields [8];
    logic [ROWS*8-1:0] towers;
    int valid;
    column_info_t info;
    file = $fopen({directory, "/stimulus.txt"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/stimulus.txt", directory);
    bc_count = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d %d %d %d %h\n", fields[0], fields[1], valid, fields[2], fields[3],
                      fields[4], fields[5], towers);
      if (count == 8) begin
        bc_cycles[bc_count] = fields[0];
        bc_reset[bc_count] = fields[1][0];
        info = '0;
        info.valid = valid[0];
        info.column = fields[2][5:0];
        info.tag = fields[3][1:0];
        info.seed_threshold = fields[4][7:0];
        info.ht_threshold = fields[5][11:0];
        bc_info[bc_count] = info;
        bc_towers[bc_count] = towers;
        bc_count++;
      end else if (count > 0) begin
        $fatal(1, "stimulus line %0d has %0d fields", bc_count + 1, count);
      end
    end
    $fclose(file);

    file = $fopen({directory, "/expected.txt"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/expected.txt", directory);
    count = $fscanf(file, "%d %d %d %d %d\n", fields[0], jet_count, close_count, latency, close_latency);
    if (count != 5 || fields[0] != bc_count)
      $fatal(1, "expected.txt header does not match the stimulus");
    for (int i = 0; i < 16 * MAX_BCS; i++)
      jet_at[i] = -1;
    for (int i = 0; i < MAX_BCS; i++) begin
      close_expected[i] = 1'b0;
      close_seen[i] = 0;
    end
    for (int i = 0; i < jet_count; i++) begin
      kind = $fgetc(file);
      count = $fscanf(file, " %d %d %d %d %d %d %d %d\n", jet_bc[i], jet_engine[i], jet_lane[i], jet_row[i],
                      jet_column[i], jet_energy[i], jet_flag[i], jet_tag[i]);
      if (kind != "J" || count != 8)
        $fatal(1, "expected.txt jet line %0d is malformed", i + 2);
      if (jet_at[16 * jet_bc[i] + 4 * jet_engine[i] + jet_lane[i]] >= 0)
        $fatal(1, "two expected jets share BC %0d engine %0d lane %0d", jet_bc[i], jet_engine[i], jet_lane[i]);
      jet_at[16 * jet_bc[i] + 4 * jet_engine[i] + jet_lane[i]] = i;
      jet_seen[i] = 1'b0;
    end
    for (int i = 0; i < close_count; i++) begin
      kind = $fgetc(file);
      count = $fscanf(file, " %d %d %d %d\n", fields[0], fields[1], fields[2], fields[3]);
      if (kind != "C" || count != 4)
        $fatal(1, "expected.txt close line %0d is malformed", jet_count + i + 2);
      close_expected[fields[0]] = 1'b1;
      close_tag[fields[0]] = fields[1];
      close_ht[fields[0]] = fields[2];
      close_drop[fields[0]] = fields[3][0];
    end
    $fclose(file);
    $display("loaded %0d BCs, %0d jets, %0d closes", bc_count, jet_count, close_count);
  endtask

  // Drive each cycle after its outputs have been checked
  initial begin
    string directory;
    int bc;
    int bc_pass;
    if (!$value$plusargs("vectors=%s", directory))
      directory = "vectors";
    load_files(directory);
    for (int e = 0; e < ENGINES; e++)
      dropped_active[e] = 1'b0;

    bc = 0;
    bc_pass = 0;
    while (bc < bc_count) begin
      @(negedge clk_core);
      #1;
      rst_core = bc_reset[bc];
      pass = bc_reset[bc] ? 2'd0 : 2'(bc_pass);
      if (bc_pass == 0) begin
        column_towers = bc_towers[bc];
        column_info = bc_info[bc];
        if (column_info.valid && column_info.column == 6'd0)
          for (int e = 0; e < ENGINES; e++)
            if (dropped_tag[e] == column_info.tag)
              dropped_active[e] = 1'b0;
      end
      cycle_bc[cycle] = bc;
      cycle_pass[cycle] = bc_pass;
      cycle++;
      bc_pass++;
      if (bc_pass == bc_cycles[bc]) begin
        bc_pass = 0;
        bc++;
      end
    end

    // Account for every expected jet and close
    for (int i = 0; i < jet_count; i++)
      if (!jet_seen[i])
        fail($sformatf("missing jet BC %0d engine %0d lane %0d row %0d column %0d energy %0d", jet_bc[i],
                       jet_engine[i], jet_lane[i], jet_row[i], jet_column[i], jet_energy[i]));
    for (int b = 0; b < bc_count; b++)
      if (close_expected[b] && close_seen[b] != ENGINES)
        fail($sformatf("close of BC %0d seen by %0d engines", b, close_seen[b]));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "bank engine testbench failed");
    $finish;
  end

endmodule
