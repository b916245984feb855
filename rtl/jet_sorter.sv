// Leading jet sorter

module jet_sorter
  import mht_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core,
  input  logic [1:0]                  pass,
  /* verilator lint_off UNUSEDSIGNAL */
  // Ex, Ey and the close's threshold are for the sums only.
  input  calibrated_jet_t [LANES-1:0] jet,
  input  event_close_t                event_close,
  /* verilator lint_on UNUSEDSIGNAL */
  output record_jet_t [11:0]          leading,
  output logic [6:0]                  jet_count,
  output logic [1:0]                  tag,
  output logic                        done
);

  // A BC brings at most nine jets, which go out as three groups of three.
  localparam int DEPTH = 12;
  localparam int WIDTH = 3;
  localparam int POSITIONS = 9;
  localparam int CELLS = DEPTH / WIDTH;

  typedef struct packed {
    logic        valid;
    logic [11:0] energy;
    logic [5:0]  eta;
    logic [5:0]  phi;
    logic        flag;
  } entry_t;

  typedef entry_t [WIDTH-1:0] group_t;

  // Compare by energy, then by lower row and lower column, empty entries last.
  // Swapping the row and column between the operands orders them from low to
  // high without inverters, and the subtraction keeps the compare on the
  // carry chain, which is far faster than the LUT tree Yosys makes of a ">".
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic beats(input logic a_valid, input entry_t a, input logic b_valid, input entry_t b);
    logic [25:0] difference;
    difference = {1'b0, b_valid, b.energy, a.eta, a.phi} - {1'b0, a_valid, a.energy, b.eta, b.phi};
    return difference[25];
  endfunction

  // Empty entries are zero, so the valid bit is not needed in the record
  function automatic record_jet_t record_of(input entry_t value);
    return {value.flag, value.phi, value.eta, value.energy};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic ahead(input entry_t a, input entry_t b);
    return beats(a.valid, a, b.valid, b);
  endfunction

  function automatic entry_t when(input logic condition, input entry_t value);
    return value & {$bits(entry_t){condition}};
  endfunction

  // Collect each lane's jet of the BC. A lane has at most one jet per BC, and
  // the BC is copied out at the next pass 0 edge.
  entry_t           held [LANES];
  logic [1:0]       held_tag [LANES];
  logic [LANES-1:0] held_valid;
  logic [LANES-1:0] present;
  entry_t           serve [LANES];

  for (genvar k = 0; k < LANES; k++) begin : gen_collect
    assign present[k] = jet[k].valid || held_valid[k];

    always_ff @(posedge clk_core) begin
      if (jet[k].valid) begin
        held[k] <= {1'b1, jet[k].energy, jet[k].eta, jet[k].phi, jet[k].flag};
        held_tag[k] <= jet[k].tag;
      end
      if (pass == 2'd0)
        serve[k] <= held[k];
      if (rst_core || pass == 2'd2)
        held_valid[k] <= 1'b0;
      else if (jet[k].valid)
        held_valid[k] <= 1'b1;
    end
  end

  // Number the BC's jets in lane order over two edges: at pass 2 each jet's
  // rank within its engine and the engine counts, at pass 0 the jet's number.
  // Jet n goes out in cycle n / 3 of the window, in slot n mod 3, and
  // position n is kept one-hot per lane.
  logic [2:0]                 engine_count [ENGINES];
  logic [WIDTH-1:0]           lane_rank [LANES];
  logic [LANES*POSITIONS-1:0] position;
  logic [LANES*POSITIONS-1:0] serve_position;

  always_ff @(posedge clk_core)
    if (rst_core || pass == 2'd2)
      for (int e = 0; e < ENGINES; e++) begin
        logic [2:0] below;
        below = '0;
        for (int j = 0; j < LANES_PER_ENGINE; j++) begin
          for (int l = 0; l < WIDTH; l++)
            lane_rank[LANES_PER_ENGINE*e + j][l] <= !rst_core && present[LANES_PER_ENGINE*e + j] && below == 3'(l);
          below = below + 3'(present[LANES_PER_ENGINE*e + j]);
        end
        engine_count[e] <= rst_core ? '0 : below;
      end

  always_comb begin
    logic [3:0] start;
    start = '0;
    position = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int j = 0; j < LANES_PER_ENGINE; j++)
        for (int l = 0; l < WIDTH; l++)
          for (int n = 0; n < POSITIONS; n++)
            if (lane_rank[LANES_PER_ENGINE*e + j][l] && start + 4'(l) == 4'(n))
              position[POSITIONS*(LANES_PER_ENGINE*e + j) + n] = 1'b1;
      start = start + 4'(engine_count[e]);
    end
  end

  always_ff @(posedge clk_core)
    if (rst_core)
      serve_position <= '0;
    else if (pass == 2'd0)
      serve_position <= position;
    else
      for (int k = 0; k < LANES; k++)
        for (int n = 0; n < POSITIONS; n++)
          serve_position[POSITIONS*k + n] <= n + WIDTH < POSITIONS ? serve_position[POSITIONS*k + n + WIDTH] : 1'b0;

  // Pick the jets of this cycle. A BC's window is the pass 1, 2 and 0 edges
  // after its numbering.
  group_t pick;

  for (genvar s = 0; s < WIDTH; s++) begin : gen_pick
    entry_t choice;

    always_comb begin
      choice = '0;
      for (int k = 0; k < LANES; k++)
        choice = choice | when(serve_position[POSITIONS*k + s], serve[k]);
    end

    always_ff @(posedge clk_core)
      pick[s] <= rst_core ? '0 : choice;
  end

  // Place the event boundary after the last pick of a window, at a pass 0
  // edge. Jets of the close's own BC that carry its tag came before it, so
  // the boundary then follows that BC's window and waits one more pass 0 edge.
  // The boundary of a dropped event empties the cells like any other and
  // leaves the outputs as they are.
  logic       close_behind;
  logic       boundary_pending;
  logic       boundary_wait;
  logic [1:0] boundary_tag;
  logic       boundary_drop;
  logic       pick_token;
  logic [1:0] pick_tag;
  logic       pick_drop;

  always_comb begin
    close_behind = 1'b0;
    for (int k = 0; k < LANES; k++)
      if ((held_valid[k] && held_tag[k] == event_close.tag) || (jet[k].valid && jet[k].tag == event_close.tag))
        close_behind = 1'b1;
  end

  always_ff @(posedge clk_core)
    if (rst_core) begin
      boundary_pending <= 1'b0;
      boundary_wait <= 1'b0;
      boundary_tag <= '0;
      boundary_drop <= 1'b0;
    end else if (event_close.valid) begin
      boundary_pending <= 1'b1;
      boundary_wait <= close_behind;
      boundary_tag <= event_close.tag;
      boundary_drop <= event_close.drop;
    end else if (pass == 2'd0) begin
      boundary_pending <= boundary_pending && boundary_wait;
      boundary_wait <= 1'b0;
    end

  always_ff @(posedge clk_core) begin
    pick_token <= !rst_core && pass == 2'd0 && boundary_pending && !boundary_wait;
    pick_tag <= boundary_tag;
    pick_drop <= boundary_drop;
  end

  // Order the three picks. Ties occur only between empty picks and go by slot.
  group_t     group [CELLS];
  logic       group_token [CELLS];
  logic [1:0] group_tag [CELLS];
  logic       group_drop [CELLS];
  logic [6:0] group_count [CELLS];

  // Bit bij says that pick j beats pick i, for i < j. The first, middle and
  // last pick are each a mux of two levels, with the first level kept as
  // nets for the same reason as in the cells below.
  logic b01, b02, b12;
  (* keep *) entry_t [4:0] order_term;

  assign {b01, b02, b12} = {ahead(pick[1], pick[0]), ahead(pick[2], pick[0]), ahead(pick[2], pick[1])};

  assign order_term[0] = b12 ? pick[2] : pick[1];
  assign order_term[1] = b01 ? pick[1] : pick[0];
  assign order_term[2] = b01 == b02 ? pick[2] : pick[0];
  assign order_term[3] = b01 ? pick[0] : pick[1];
  assign order_term[4] = b12 ? pick[1] : pick[2];

  always_ff @(posedge clk_core)
    if (rst_core)
      group[0] <= '0;
    else begin
      group[0][0] <= b02 ? order_term[0] : order_term[1];
      group[0][1] <= b01 == b12 ? pick[1] : order_term[2];
      group[0][2] <= b02 ? order_term[3] : order_term[4];
    end

  // Count the event's jets, saturating at 127
  logic [6:0] count;
  logic [1:0] picked;
  logic [7:0] count_sum;
  logic [6:0] count_next;

  always_comb begin
    picked = '0;
    for (int s = 0; s < WIDTH; s++)
      picked = picked + 2'(pick[s].valid);
  end

  assign count_sum = {1'b0, count} + 8'(picked);
  assign count_next = count_sum[7] ? 7'd127 : count_sum[6:0];

  always_ff @(posedge clk_core) begin
    if (rst_core || pick_token)
      count <= '0;
    else
      count <= count_next;
    group_token[0] <= pick_token && !rst_core;
    group_tag[0] <= pick_tag;
    group_drop[0] <= pick_drop;
    group_count[0] <= count_next;
  end

  // Merge each group into a chain of cells that hold three entries each, in
  // order. A cell keeps the first three of its own entries and the group, and
  // passes the other three down. At the event boundary every cell in turn
  // sends its first three and starts empty.
  group_t held_top [CELLS];
  group_t merged_top [CELLS];

  for (genvar c = 0; c < CELLS; c++) begin : gen_cell
    group_t own;
    group_t other;
    logic   k00, k01, k02, k10, k11, k20;

    // Bit kij says that own entry i stays ahead of other entry j (ties go to
    // the own group). Entry p of the merge is the larger of own entry p - m
    // and other entry m, where m other entries come before it. The bits on
    // the diagonal i + j = p - 1 are a thermometer code of m, so every entry
    // fits in two LUT levels after the compare. The terms are kept as nets
    // because the mapper otherwise folds them into three levels.
    (* keep *) entry_t [2:0] top_term;

    assign own = held_top[c];
    assign other = group[c];
    assign {k00, k01, k02} = {!ahead(other[0], own[0]), !ahead(other[1], own[0]), !ahead(other[2], own[0])};
    assign {k10, k11, k20} = {!ahead(other[0], own[1]), !ahead(other[1], own[1]), !ahead(other[0], own[2])};

    assign top_term[0] = when(k10, k20 ? own[2] : other[0]);
    assign top_term[1] = when(!k10, k11 ? own[1] : other[1]);
    assign top_term[2] = k02 ? own[0] : other[2];

    assign merged_top[c][0] = k00 ? own[0] : other[0];
    assign merged_top[c][1] = k00 ? (k10 ? own[1] : other[0]) : (k01 ? own[0] : other[1]);
    assign merged_top[c][2] = k01 ? top_term[0] | top_term[1] : top_term[2];

    always_ff @(posedge clk_core)
      held_top[c] <= rst_core || group_token[c] ? '0 : merged_top[c];

    // Pass the last three down
    if (c + 1 < CELLS) begin : gen_pass
      logic                    k12, k21, k22;
      (* keep *) entry_t [4:0] low_term;

      assign {k12, k21, k22} = {!ahead(other[2], own[1]), !ahead(other[1], own[2]), !ahead(other[2], own[2])};

      assign low_term[0] = when(k20, other[0]) | when(!k02, own[0]);
      assign low_term[1] = when(!k20, k21 ? own[2] : other[1]);
      assign low_term[2] = when(k02, k12 ? own[1] : other[2]);
      assign low_term[3] = when(k21, other[1]) | when(!k12, own[1]);
      assign low_term[4] = when(k12, k22 ? own[2] : other[2]);

      always_ff @(posedge clk_core) begin
        group[c+1][0] <= rst_core ? '0 : low_term[0] | (k11 ? low_term[1] : low_term[2]);
        group[c+1][1] <= rst_core ? '0 : low_term[3] | when(!k21, low_term[4]);
        group[c+1][2] <= rst_core ? '0 : (k22 ? other[2] : own[2]);
        group_token[c+1] <= group_token[c] && !rst_core;
        group_tag[c+1] <= group_tag[c];
        group_drop[c+1] <= group_drop[c];
        group_count[c+1] <= group_count[c];
      end
    end
  end

  // Carry each cell's first three along with the boundary, since the next
  // event can reach the first cell before this one leaves the last. Empty
  // entries hold zero.
  entry_t [DEPTH-1:0] sent [CELLS];
  entry_t [DEPTH-1:0] sent_held [CELLS-1];

  for (genvar c = 0; c < CELLS; c++) begin : gen_send
    always_comb begin : collect
      entry_t [DEPTH-1:0] value;
      value = '0;
      if (c > 0)
        value = sent_held[c == 0 ? 0 : c-1];
      value[WIDTH*c +: WIDTH] = merged_top[c];
      sent[c] = value;
    end

    if (c + 1 < CELLS) begin : gen_hold
      always_ff @(posedge clk_core)
        if (group_token[c])
          sent_held[c] <= sent[c];
    end
  end

  always_ff @(posedge clk_core)
    if (rst_core) begin
      leading <= '0;
      jet_count <= '0;
      tag <= '0;
      done <= 1'b0;
    end else begin
      done <= group_token[CELLS-1] && !group_drop[CELLS-1];
      if (group_token[CELLS-1] && !group_drop[CELLS-1]) begin
        for (int i = 0; i < DEPTH; i++)
          leading[i] <= record_of(sent[CELLS-1][i]);
        jet_count <= group_count[CELLS-1];
        tag <= group_tag[CELLS-1];
      end
    end

endmodule
