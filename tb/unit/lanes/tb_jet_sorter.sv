// Leading jet sorter testbench

`timescale 1ns / 1ps

module tb_jet_sorter;
  import mht_pkg::*;

  localparam int MAX_LINES = 16384;
  localparam int MAX_EVENTS = 512;
  localparam int FIELDS = 13;

  logic                        clk_core = 1'b0;
  logic                        rst_core = 1'b1;
  logic [1:0]                  pass = '0;
  calibrated_jet_t [LANES-1:0] jet = '0;
  event_close_t                event_close = '0;
  record_jet_t [11:0]          leading;
  logic [6:0]                  jet_count;
  logic [1:0]                  tag;
  logic                        done;

  jet_sorter dut (
    .clk_core,
    .rst_core,
    .pass,
    .jet,
    .event_close,
    .leading,
    .jet_count,
    .tag,
    .done
  );

  always #2.5 clk_core = !clk_core;

  // Stimulus lines, and per event the count, tag, deadline and twelve jets
  longint      fields [MAX_LINES][FIELDS];
  int          line_count;
  int          event_count;
  int          event_close_cycle [MAX_EVENTS];
  int          event_jets [MAX_EVENTS];
  int          event_tag [MAX_EVENTS];
  int          event_deadline [MAX_EVENTS];
  record_jet_t event_leading [MAX_EVENTS][12];
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          last_cycle = 0;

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
    event_count = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d\n", value[0], value[1], value[2], value[3],
                      value[4], value[5], value[6], value[7], value[8], value[9], value[10], value[11], value[12]);
      if (count != FIELDS) begin
        if (count > 0)
          $fatal(1, "%s has a line with %0d fields", path, count);
      end else if (value[0] == 4) begin
        event_close_cycle[event_count] = int'(value[1]);
        event_jets[event_count] = int'(value[2]);
        event_tag[event_count] = int'(value[3]);
        event_deadline[event_count] = int'(value[4]);
        if (int'(value[4]) > last_cycle)
          last_cycle = int'(value[4]);
        event_count++;
      end else if (value[0] == 5) begin
        if (event_count == 0)
          $fatal(1, "%s lists jets before an event", path);
        event_leading[event_count-1][value[1]] = {value[5] != 0, 6'(value[4]), 6'(value[3]), 12'(value[2])};
      end else begin
        if (line_count > 0 && value[1] < fields[line_count-1][1])
          $fatal(1, "%s line for cycle %0d is out of cycle order", path, value[1]);
        for (int k = 0; k < FIELDS; k++)
          fields[line_count][k] = value[k];
        line_count++;
      end
    end
    $fclose(file);
    if (event_count == 0)
      $fatal(1, "%s holds no events", path);
    $display("loaded %0d stimulus lines and %0d events up to cycle %0d", line_count, event_count, last_cycle);
  endtask

  // Directed events after the vectors. Each comes with its expected result
  // from the sort order of the specification: E' from high to low, then row
  // and column from low to high, the first twelve, empty entries zero.
  localparam int MAX_JETS = 160;

  int directed_first;
  int building_tag;
  int building_count;
  int building_energy [MAX_JETS];
  int building_row [MAX_JETS];
  int building_column [MAX_JETS];
  int building_flag [MAX_JETS];
  int used_bc;
  int used_lanes [LANES];
  int used_engines [ENGINES];
  int used_total;

  function automatic int lane_of(input int row);
    int rank;
    rank = (row % 11) / 3;
    return 4 * (row / 11) + (rank > 3 ? 3 : rank);
  endfunction

  function automatic bit comes_first(input int a, input int b);
    if (building_energy[a] != building_energy[b])
      return building_energy[a] > building_energy[b];
    if (building_row[a] != building_row[b])
      return building_row[a] < building_row[b];
    return building_column[a] < building_column[b];
  endfunction

  task automatic add_line(input int operation, input int bc, input int step, input int lane, input int energy,
                          input int row, input int column, input int flag);
    int cycle_of;
    cycle_of = 3 * bc + step;
    if (line_count >= MAX_LINES)
      $fatal(1, "too many stimulus lines");
    if (line_count > 0 && longint'(cycle_of) < fields[line_count-1][1])
      $fatal(1, "directed line for cycle %0d is out of cycle order", cycle_of);
    for (int k = 0; k < FIELDS; k++)
      fields[line_count][k] = 0;
    fields[line_count][0] = longint'(operation);
    fields[line_count][1] = longint'(cycle_of);
    fields[line_count][2] = longint'(lane);
    if (operation == 2) begin
      fields[line_count][3] = longint'(energy);
      fields[line_count][4] = longint'(row);
      fields[line_count][5] = longint'(column);
      fields[line_count][6] = longint'(flag);
      fields[line_count][7] = longint'(building_tag);
    end
    line_count++;
  endtask

  // Add one jet, keeping to the lane contract: one jet per lane, three per
  // engine and nine in all per BC
  task automatic add_jet(input int bc, input int step, input int energy, input int row, input int column,
                         input int flag = 0);
    int lane;
    lane = lane_of(row);
    if (bc != used_bc) begin
      used_bc = bc;
      for (int k = 0; k < LANES; k++)
        used_lanes[k] = 0;
      for (int e = 0; e < ENGINES; e++)
        used_engines[e] = 0;
      used_total = 0;
    end
    used_lanes[lane]++;
    used_engines[lane / 4]++;
    used_total++;
    if (used_lanes[lane] > 1 || used_engines[lane / 4] > 3 || used_total > 9)
      $fatal(1, "directed jet at row %0d breaks the lane contract in BC %0d", row, bc);
    if (building_count >= MAX_JETS)
      $fatal(1, "too many directed jets in one event");
    building_energy[building_count] = energy;
    building_row[building_count] = row;
    building_column[building_count] = column;
    building_flag[building_count] = flag;
    building_count++;
    add_line(2, bc, step, lane, energy, row, column, flag);
  endtask

  // Close the event and store its expected twelve
  task automatic close_event(input int bc, input int step);
    bit taken [MAX_JETS];
    int best;
    add_line(3, bc, step, building_tag, 0, 0, 0, 0);
    event_close_cycle[event_count] = 3 * bc + step;
    event_jets[event_count] = building_count > 127 ? 127 : building_count;
    event_tag[event_count] = building_tag;
    event_deadline[event_count] = 3 * (bc + 4);
    if (event_deadline[event_count] > last_cycle)
      last_cycle = event_deadline[event_count];
    for (int j = 0; j < MAX_JETS; j++)
      taken[j] = 1'b0;
    for (int n = 0; n < 12; n++) begin
      best = -1;
      for (int j = 0; j < building_count; j++)
        if (!taken[j] && (best < 0 || comes_first(j, best)))
          best = j;
      if (best < 0)
        event_leading[event_count][n] = '0;
      else begin
        taken[best] = 1'b1;
        event_leading[event_count][n] = {building_flag[best] != 0, 6'(building_column[best]), 6'(building_row[best]),
                                         12'(building_energy[best])};
      end
    end
    event_count++;
    building_tag = (building_tag + 1) % 4;
    building_count = 0;
  endtask

  // Rows 0, 3, 6, 11, ... 39 reach nine lanes over three engines, and the
  // rows one and two above them the same lanes again
  function automatic int spread_row(input int n, input int shift = 0);
    return 11 * ((n / 3) % 4) + 3 * (n % 3) + shift;
  endfunction

  task automatic add_directed();
    int bc;
    directed_first = event_count;
    building_tag = event_count % 4;
    building_count = 0;
    used_bc = -1;
    bc = last_cycle / 3 + 4;

    // Jets in the last columns of one event and the first columns of the
    // next, back to back, with the close in pass 1 after pass 0 jets. The
    // later event is stronger, so a jet that crosses the boundary shows.
    for (int b = 0; b < 3; b++)
      for (int n = 0; n < 9; n++)
        add_jet(bc + b, 0, 100 + 9 * b + n, spread_row(n, b), 61 + b);
    close_event(bc + 2, 1);
    for (int b = 0; b < 3; b++)
      for (int n = 0; n < 9; n++)
        add_jet(bc + 3 + b, 0, 3000 + 9 * b + n, spread_row(n, b), b);
    close_event(bc + 5, 1);
    bc += 7;

    // The same with the last jets in pass 1 and the close in pass 2, and the
    // next event's jets in pass 0 of the BC after
    for (int n = 0; n < 9; n++)
      add_jet(bc, 1, 4000 - n, spread_row(n), 63);
    close_event(bc, 2);
    for (int n = 0; n < 9; n++)
      add_jet(bc + 1, 0, 4095 - n, spread_row(n, 1), 0);
    close_event(bc + 2, 0);
    bc += 3;

    // The next event's first jets in the close's own BC, after a close in
    // pass 0 that follows jets in pass 2
    for (int n = 0; n < 9; n++)
      add_jet(bc, 2, 50 + n, spread_row(n), 62);
    close_event(bc + 1, 0);
    for (int n = 0; n < 9; n++)
      add_jet(bc + 1, 1, 2500 + n, spread_row(n, 2), 1);
    close_event(bc + 3, 1);
    bc += 5;

    // Equal energies across lanes and BCs: the order is by row, then by
    // column, whatever the lane and the arrival. Same rows arrive with the
    // higher column first, and the tie runs across the twelfth place.
    for (int n = 0; n < 9; n++)
      add_jet(bc, 0, 2000, spread_row(n), 40 - n);
    for (int n = 0; n < 9; n++)
      add_jet(bc + 1, 0, 2000, spread_row(n), 10 + n);
    add_jet(bc + 2, 1, 2001, 43, 63);
    add_jet(bc + 2, 1, 2001, 1, 0);
    close_event(bc + 2, 2);
    bc += 4;

    // Equal energies in the middle of the list, with weaker and stronger jets
    for (int n = 0; n < 9; n++)
      add_jet(bc, 2, n % 2 == 0 ? 700 : 300, spread_row(n, 1), 5 * n);
    for (int n = 0; n < 9; n++)
      add_jet(bc + 1, 2, n % 3 == 0 ? 700 : 900, spread_row(n), 60 - n);
    close_event(bc + 2, 1);
    bc += 4;

    // Jets of E' 0 at row 0 and column 0 come before the empty entries
    add_jet(bc, 0, 0, 0, 0, 1);
    add_jet(bc, 0, 0, 3, 0);
    add_jet(bc, 0, 9, 11, 5);
    close_event(bc, 1);
    bc += 2;

    // More than twelve jets: nine per BC, the most a BC can bring, over three
    // BCs, with the strongest in the last BC just before the close in pass 2
    for (int b = 0; b < 3; b++)
      for (int n = 0; n < 9; n++)
        add_jet(bc + b, b == 2 ? 1 : 0, b == 2 ? 3900 + n : 1000 + 100 * b + n, spread_row(n, b), 20 + b);
    close_event(bc + 2, 2);
    bc += 4;

    // Thirteen jets, the weakest last, and the same with a tie at the twelfth
    for (int n = 0; n < 9; n++)
      add_jet(bc, 0, 500 + n, spread_row(n), 7);
    for (int n = 0; n < 4; n++)
      add_jet(bc + 1, 0, n == 3 ? 10 : 600 + n, spread_row(n, 1), 8);
    close_event(bc + 1, 1);
    for (int n = 0; n < 9; n++)
      add_jet(bc + 3, 0, 800, spread_row(n), 30);
    for (int n = 0; n < 4; n++)
      add_jet(bc + 4, 0, n < 2 ? 900 : 800, spread_row(n, 1), 31);
    close_event(bc + 4, 1);
    bc += 6;

    // Empty events: after a full one, two in a row, and one whose successor
    // starts in the close's own BC
    for (int b = 0; b < 2; b++)
      for (int n = 0; n < 9; n++)
        add_jet(bc + b, 0, 4000 + 9 * b + n, spread_row(n, b), 33);
    close_event(bc + 1, 1);
    close_event(bc + 3, 1);
    close_event(bc + 5, 2);
    close_event(bc + 7, 0);
    for (int n = 0; n < 9; n++)
      add_jet(bc + 7, 1, 1200 + n, spread_row(n), 34);
    close_event(bc + 9, 1);
    close_event(bc + 11, 1);

    $display("added %0d directed events up to cycle %0d", event_count - directed_first, last_cycle);
  endtask

  // Check each result against the next expected event
  int results = 0;

  task automatic check_result();
    int n;
    n = results;
    results++;
    if (n >= event_count) begin
      fail("result without an event");
      return;
    end
    if (cycle <= event_close_cycle[n])
      fail($sformatf("event %0d closed in cycle %0d is out in cycle %0d, before its close", n,
                     event_close_cycle[n], cycle));
    else if (cycle > event_deadline[n])
      fail($sformatf("event %0d closed in cycle %0d is out in cycle %0d, after its deadline %0d", n,
                     event_close_cycle[n], cycle, event_deadline[n]));
    else if (jet_count != 7'(event_jets[n]) || tag != 2'(event_tag[n]))
      fail($sformatf("event %0d gives %0d jets tag %0d, expected %0d tag %0d", n, jet_count, tag, event_jets[n],
                     event_tag[n]));
    else begin
      int          wrong;
      record_jet_t got;
      record_jet_t want;
      wrong = -1;
      for (int i = 11; i >= 0; i--) begin
        got = leading[i];
        want = event_leading[n][i];
        if (got !== want)
          wrong = i;
      end
      if (wrong >= 0) begin
        got = leading[wrong];
        want = event_leading[n][wrong];
        fail($sformatf("event %0d jet %0d is E' %0d row %0d column %0d flag %0d, expected %0d %0d %0d %0d", n,
                       wrong, got.energy, got.eta, got.phi, got.flag, want.energy, want.eta, want.phi, want.flag));
      end else
        passed++;
    end
    if (results % 10 == 0)
      $display("event %0d of %0d: %0d passed, %0d failed", results, event_count, passed, failed);
  endtask

  // Outputs as last seen, which must hold between results
  record_jet_t [11:0] held_leading;
  logic [6:0]         held_count;
  logic [1:0]         held_tag;
  logic               result_seen = 1'b0;

  // Check the outputs of this cycle, then drive the next inputs
  initial begin
    string path;
    int    next;
    next = 0;
    if (!$value$plusargs("vectors=%s", path))
      path = "sorter.txt";
    load(path);
    add_directed();

    repeat (4) @(negedge clk_core);
    rst_core = 1'b0;

    for (cycle = 0; cycle <= last_cycle + 2; cycle++) begin
      @(negedge clk_core);
      if ($isunknown(done))
        fail("done is unknown");
      else if (done)
        check_result();
      if (done === 1'b0 && result_seen && {leading, jet_count, tag} !== {held_leading, held_count, held_tag})
        fail("outputs changed without done");
      if (done === 1'b1) begin
        held_leading = leading;
        held_count = jet_count;
        held_tag = tag;
        result_seen = 1'b1;
      end

      pass = 2'(cycle % 3);
      jet = '0;
      event_close = '0;
      while (next < line_count && fields[next][1] == longint'(cycle)) begin
        case (fields[next][0])
          2: begin
            if (jet[fields[next][2]].valid)
              $fatal(1, "two jets on lane %0d in cycle %0d", fields[next][2], cycle);
            jet[fields[next][2]] = {1'b1, 2'(fields[next][7]), 12'(fields[next][3]), 13'd0, 13'd0,
                                    6'(fields[next][4]), 6'(fields[next][5]), fields[next][6] != 0};
          end
          3: begin
            event_close.valid = 1'b1;
            event_close.drop = fields[next][3] != 0;
            event_close.tag = 2'(fields[next][2]);
            event_close.ht_threshold = 12'd0;
          end
          default: $fatal(1, "unknown operation %0d", fields[next][0]);
        endcase
        next++;
      end
    end

    if (results != event_count)
      fail($sformatf("%0d results for %0d events", results, event_count));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "jet sorter testbench failed");
    $finish;
  end

endmodule
