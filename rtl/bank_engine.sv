// Bank engine

module bank_engine
  import mht_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                                  clk_core,
  input  logic                                  rst_core,
  input  logic [1:0]                            pass,
  input  column_t                               column_towers,
  /* verilator lint_off UNUSEDSIGNAL */
  // The engine has no use for the bunch number.
  input  column_info_t                          column_info,
  /* verilator lint_on UNUSEDSIGNAL */
  output raw_jet_t [LANES_PER_ENGINE-1:0]       jet,
  output event_close_t                          event_close
);

  // Local row l is board row 11 ENGINE - 4 + l. Pass p works on local rows
  // 4p to 4p + 11, whose rows 4 to 7 are the candidates (engine rows 4p to
  // 4p + 3). Jets leave 7 cycles after the edge that presents the column
  // four to the right of their seed, or the matching seam BC, and the close
  // one cycle later. Two input stages give the halo a whole cycle to cross
  // the die.
  localparam int VIEW_ROWS = 19;
  localparam int FIRST_ROW = LINK_ROWS * ENGINE - 4;
  localparam int STORE_WIDTH = 140;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic       drop;
    logic [5:0] phi;
    logic [1:0] tag;
  } decision_t;

  typedef struct packed {
    logic [5:0]  column;
    logic [1:0]  tag;
    logic [7:0]  seed_threshold;
    logic [11:0] ht_threshold;
  } input_info_t;

  logic [VIEW_ROWS-1:0][7:0] entry_rows;
  logic                      entry_valid;
  input_info_t               entry_info;
  logic [1:0]                entry_pass;
  logic [VIEW_ROWS-1:0][7:0] input_rows;
  logic [VIEW_ROWS-1:0]      input_saturated;
  input_info_t               input_info;
  logic [1:0]                phase;
  logic                      grid_broken;
  logic                      flush;
  logic [11:0][7:0]          live_raw;
  logic [11:0]               live_saturated;

  // Register own and halo rows alike; absent rows read as empty
  function automatic logic [7:0] board_tower(input column_t towers, input int row);
    logic present;
    present = row >= 0 && row < ROWS;
    return present ? towers[present ? row : 0] : 8'd0;
  endfunction

  // Keep an entry register of its own in every engine. The four engines
  // register the same column information and share their halo rows, and
  // without the keep attribute synthesis merges these registers into one
  // engine, whose column decode then reaches across the die to the others.
  (* keep *)
  always_ff @(posedge clk_core) begin
    for (int l = 0; l < VIEW_ROWS; l++)
      entry_rows[l] <= board_tower(column_towers, FIRST_ROW + l);
    entry_valid <= column_info.valid;
    entry_info <= '{column_info.column, column_info.tag, column_info.seed_threshold, column_info.ht_threshold};
  end

  always_ff @(posedge clk_core) begin
    input_rows <= entry_rows;
    for (int l = 0; l < VIEW_ROWS; l++)
      input_saturated[l] <= &entry_rows[l];
  end

  // Decode the coming column a cycle ahead of the strobe
  logic event_intact;
  logic strobe;
  logic column_ok;
  logic column_first;
  logic column_last;
  logic column_decides;
  logic column_stored;
  logic entry_ok;

  assign entry_ok = entry_valid
                 && (entry_info.column == 6'd0 || (event_intact && entry_info.column == input_info.column + 6'd1));

  always_ff @(posedge clk_core) begin
    input_info <= entry_info;
    column_ok <= entry_ok;
    column_first <= entry_ok && entry_info.column == 6'd0;
    column_last <= entry_ok && entry_info.column == 6'd63;
    column_decides <= entry_ok && entry_info.column >= 6'd8;
    column_stored <= entry_ok && entry_info.column < 6'd8;
    if (rst_core) begin
      entry_pass <= 2'd2;
      phase <= 2'd1;
      strobe <= 1'b0;
      grid_broken <= 1'b0;
    end else begin
      entry_pass <= pass;
      phase <= entry_pass;
      strobe <= entry_pass == 2'd0;
      grid_broken <= entry_pass != ((phase == 2'd2) ? 2'd0 : phase + 2'd1);
    end
  end

  assign flush = rst_core || grid_broken;

  // Select the slice of this pass
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      case (phase)
        2'd1: begin
          live_raw[i] = input_rows[i + 4];
          live_saturated[i] = input_saturated[i + 4];
        end
        2'd2: begin
          live_raw[i] = (i + 8 < VIEW_ROWS) ? input_rows[i + 8] : 8'd0;
          live_saturated[i] = (i + 8 < VIEW_ROWS) ? input_saturated[i + 8] : 1'b0;
        end
        default: begin
          live_raw[i] = input_rows[i];
          live_saturated[i] = input_saturated[i];
        end
      endcase
    end
  end

  // Event and seam control, one update per BC. An event is open from its
  // first decision (column 8) until its column 63 is taken, after which the
  // seam finishes it from the store. A column that does not follow an open
  // event ends it without a seam, and a close marked as a drop then follows
  // the decisions already sent, so that the sorter and the sums discard the
  // event's jets instead of adding them to the next event.
  logic        event_open;
  logic [1:0]  open_tag;
  logic        event_broken;
  logic        event_half;
  logic        current_ok;
  logic [2:0]  current_column;
  logic [3:0]  seam_next;
  logic        seam_running;
  logic [3:0]  seam_following;
  logic [1:0]  seam_tag;
  logic [7:0]  seam_seed_threshold;
  logic [11:0] seam_ht_threshold;
  logic        seam_half;
  logic [7:0]  precompute_threshold;
  decision_t   decision_now;
  decision_t   decision_out;

  assign seam_running = seam_next != 4'd0 && seam_next != 4'd8;
  assign event_broken = event_open && !(column_ok && !column_first);
  assign seam_following = seam_running ? seam_next + 4'd1 : {3'd0, column_last};

  always_ff @(posedge clk_core) begin
    if (flush) begin
      event_intact <= 1'b0;
      event_open <= 1'b0;
      event_half <= 1'b0;
      current_ok <= 1'b0;
      seam_next <= 4'd0;
      decision_now.valid <= 1'b0;
      decision_out.valid <= 1'b0;
    end else if (strobe) begin
      event_intact <= column_ok;
      current_ok <= column_stored;
      current_column <= input_info.column[2:0];
      if (column_first)
        event_half <= !event_half;
      if (column_decides) begin
        event_open <= !column_last;
        open_tag <= input_info.tag;
      end else if (event_broken)
        event_open <= 1'b0;

      // Latch the finishing event for its seam
      if (column_last) begin
        seam_tag <= input_info.tag;
        seam_seed_threshold <= input_info.seed_threshold;
        seam_ht_threshold <= input_info.ht_threshold;
        seam_half <= event_half;
      end
      seam_next <= seam_following;
      precompute_threshold <= seam_running ? seam_seed_threshold : input_info.seed_threshold;

      // Describe the decision of this BC. A broken event never meets a seam
      // or a deciding column in the same BC.
      decision_now.valid <= column_decides || seam_next != 4'd0 || event_broken;
      decision_now.last <= seam_next == 4'd8 || event_broken;
      decision_now.drop <= event_broken;
      decision_now.phi <= (seam_next != 4'd0) ? 6'(7'd59 + 7'(seam_next)) : input_info.column - 6'd4;
      decision_now.tag <= (seam_next != 4'd0) ? seam_tag : event_broken ? open_tag : input_info.tag;
      decision_out <= decision_now;
    end
  end

  // Prepare the window selects of the next BC
  logic [8:2] select_replay;
  logic       select_newest;
  logic       select_center;

  always_ff @(posedge clk_core) begin
    if (phase == 2'd2) begin
      for (int k = 2; k <= 8; k++)
        select_replay[k] <= seam_next != 4'd0 && seam_next != 4'd8 && k + 32'(seam_next) >= 9;
      select_newest <= seam_next != 4'd0;
      select_center <= seam_next >= 4'd5;
    end
  end

  // Write columns 0 to 7 into the seam store, read them back after column 63
  logic                   write_active;
  logic [2:0]             write_column;
  logic                   write_half;
  logic [5:0]             write_address;
  logic [5:0]             read_address;
  logic [1:0]             read_pass;
  logic [2:0]             read_column;
  logic [STORE_WIDTH-1:0] store_write_data;
  logic [STORE_WIDTH-1:0] store_read_data;
  logic [11:0][7:0]       store_raw;
  logic [11:0]            store_saturated;
  logic [3:0][7:0]        store_maximum;
  logic [11:0][7:0]       replay_raw;
  logic [11:0]            replay_saturated;
  logic [3:0][7:0]        replay_maximum;
  logic [2:0][3:0][7:0]   replay_maximum_delay;

  always_ff @(posedge clk_core) begin
    if (flush)
      write_active <= 1'b0;
    else if (phase == 2'd2) begin
      write_active <= current_ok;
      write_column <= current_column;
      write_half <= event_half;
    end
  end

  assign write_address = {write_half, write_column, phase};

  // Register the read address, the blocks sit in their own columns
  always_ff @(posedge clk_core) begin
    read_pass <= (entry_pass == 2'd1) ? 2'd0 : (entry_pass == 2'd2) ? 2'd1 : 2'd2;
    if (strobe)
      read_column <= 3'(seam_following - 4'd1);
  end

  assign read_address = {seam_half, read_column, read_pass};
  assign store_write_data = {store_maximum, store_saturated, store_raw};

  engine_store #(
    .WIDTH (STORE_WIDTH)
  ) store (
    .clk_core,
    .write_enable (write_active),
    .write_address,
    .write_data (store_write_data),
    .read_address,
    .read_data (store_read_data)
  );

  assign {replay_saturated, replay_raw} = store_read_data[107:0];

  always_ff @(posedge clk_core)
    replay_maximum_delay <= {replay_maximum_delay[1:0], store_read_data[139:108]};

  assign replay_maximum = replay_maximum_delay[2];

  // Window and decision pipeline
  logic [8:1][11:0][7:0] tap_raw;
  logic [8:1][11:0]      tap_saturated;
  logic [8:1][3:0][7:0]  tap_maximum;
  logic [11:0][7:0]      newest_raw;
  logic [3:0]            newest_saturated;
  logic [3:0][7:0]       center_raw;
  logic [3:0]            seed;
  logic [3:0][13:0]      energy;
  logic [3:0]            flag;

  engine_window window (
    .clk_core,
    .live_raw,
    .live_saturated,
    .replay_raw,
    .replay_saturated,
    .replay_maximum,
    .select_replay,
    .select_newest,
    .select_center,
    .tap_raw,
    .tap_saturated,
    .tap_maximum,
    .newest_raw,
    .newest_saturated,
    .center_raw,
    .store_raw,
    .store_saturated,
    .store_maximum
  );

  engine_decide decide (
    .clk_core,
    .threshold (precompute_threshold),
    .tap_raw,
    .tap_saturated,
    .tap_maximum,
    .newest_raw,
    .newest_saturated,
    .center_raw,
    .seed,
    .energy,
    .flag
  );

  // Hold passes 0 and 1, then form the four lanes with pass 2
  logic [1:0][3:0]       held_seed;
  logic [1:0][3:0][13:0] held_energy;
  logic [1:0][3:0]       held_flag;
  logic [11:0]           row_seed;
  logic [11:0][13:0]     row_energy;
  logic [11:0]           row_flag;

  always_ff @(posedge clk_core) begin
    if (phase == 2'd2) begin
      held_seed[0] <= seed;
      held_energy[0] <= energy;
      held_flag[0] <= flag;
    end
    if (phase == 2'd0) begin
      held_seed[1] <= seed;
      held_energy[1] <= energy;
      held_flag[1] <= flag;
    end
  end

  assign row_seed = {seed, held_seed[1], held_seed[0]};
  assign row_energy = {energy, held_energy[1], held_energy[0]};
  assign row_flag = {flag, held_flag[1], held_flag[0]};

  for (genvar k = 0; k < LANES_PER_ENGINE; k++) begin : gen_lane
    localparam int LANE_END = (3 * k + 3 < LINK_ROWS) ? 3 * k + 3 : LINK_ROWS;

    always_ff @(posedge clk_core) begin
      jet[k].valid <= 1'b0;
      if (phase == 2'd1 && decision_out.valid && !decision_out.drop && !flush) begin
        for (int r = 3 * k; r < LANE_END; r++)
          if (row_seed[r]) begin
            jet[k].valid <= 1'b1;
            jet[k].energy <= row_energy[r];
            jet[k].eta <= 6'(LINK_ROWS * ENGINE + r);
            jet[k].flag <= row_flag[r];
          end
        jet[k].phi <= decision_out.phi;
        jet[k].tag <= decision_out.tag;
      end
    end
  end

  // Close the event one cycle after its last jets
  always_ff @(posedge clk_core) begin
    event_close.valid <= phase == 2'd2 && decision_out.valid && decision_out.last && !flush;
    event_close.drop <= decision_out.drop;
    event_close.tag <= decision_out.tag;
    event_close.ht_threshold <= seam_ht_threshold;
  end

endmodule
