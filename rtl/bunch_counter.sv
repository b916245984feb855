// Board bunch counter

module bunch_counter (
  input  logic            clk_core,
  input  logic            rst_core,
  input  logic            bcr_sample,
  input  logic [11:0]     orbit_length,
  output logic [1:0]      feed_pass,
  output logic [3:0][1:0] engine_pass,
  output logic [1:0]      sorter_pass,
  output logic [1:0]      builder_pass,
  output logic            feed_reset,
  output logic [3:0]      engine_reset,
  output logic            sorter_reset,
  output logic            sums_reset,
  output logic            builder_reset,
  output logic            control_reset,
  output logic            link_reset,
  output logic [11:0]     bcn,
  output logic            running,
  output logic            bcr_error
);

  logic       bcr_previous;
  logic       bcr_rise;
  logic       last_bc_of_orbit;
  logic [1:0] pass;

  // local copies of the orbit length, a cycle after the register block's, so that the
  // route from the register block carries no compare
  logic [11:0] orbit_end;
  logic [11:0] orbit_last;

  always_ff @(posedge clk_core) begin
    orbit_end  <= orbit_length;
    orbit_last <= orbit_length - 12'd1;
  end

  initial begin
    orbit_end = mht_pkg::DEFAULT_ORBIT_LENGTH;
    orbit_last = mht_pkg::DEFAULT_ORBIT_LENGTH - 12'd1;
  end

  assign bcr_rise = bcr_sample && !bcr_previous;
  assign last_bc_of_orbit = (bcn == orbit_last);

  // keep the BC grid through a core reset so that idle words stay aligned
  // The keep attribute stops synthesis from merging these registers with a
  // pass copy's, which would give that copy the edge detect of the main
  // counter and a second route across the die.
  (* keep *)
  always_ff @(posedge clk_core) begin
    bcr_previous <= bcr_sample;
    pass <= (bcr_rise || pass == 2'd2) ? 2'd0 : pass + 2'd1;
  end

  initial begin
    bcr_previous = 1'b0;
    pass = 2'd0;
  end

  // count the passes once more for every region
  // Copy 0 feeds the column feed, 1 to 4 the engines, 5 the sorter and 6 the record builder.
  // Each copy counts from its own state in a block marked keep, so synthesis merges none of
  // them and the placer can put each one beside its loads. Each copy finds the BCR edge from
  // the I/O cell's sample against a register of its own, so the sample's route across the die
  // ends in one gate. The copies see the same BCR edge, so they always equal pass.
  // Each next-state bit is written as a gated term rather than a clear to 0, because synthesis
  // turns a clear into the flip-flop's set/reset input. That put two gates and a set/reset route
  // at the far end of the BCR route, the worst clk_core path of every release. As a gated term
  // each bit is one LUT4 in the slice of its flip-flop.
  localparam int PASS_COPIES = 7;

  logic [PASS_COPIES-1:0][1:0] pass_copy;
  logic [PASS_COPIES-1:0]      copy_bcr_previous;

  for (genvar copy = 0; copy < PASS_COPIES; copy++) begin : gen_pass_copy
    logic copy_counting;

    assign copy_counting = !(bcr_sample && !copy_bcr_previous[copy]) && pass_copy[copy] != 2'd2;

    (* keep *)
    always_ff @(posedge clk_core) begin
      copy_bcr_previous[copy] <= bcr_sample;
      pass_copy[copy] <= {copy_counting && pass_copy[copy] == 2'd1, copy_counting && pass_copy[copy] == 2'd0};
    end

    initial begin
      copy_bcr_previous[copy] = 1'b0;
      pass_copy[copy] = 2'd0;
    end
  end

  assign feed_pass = pass_copy[0];
  assign engine_pass = pass_copy[4:1];
  assign sorter_pass = pass_copy[5];
  assign builder_pass = pass_copy[6];

  // copy the core reset once more for every region
  // Copy 0 resets the bunch counter itself, 1 the column feed, 2 to 5 the engines with their
  // lanes, 6 the sorter, 7 the sums, 8 the record builder, 9 the control unit and 10 the link
  // receivers and the status flags. The copies take the clocked reset, so every region sees
  // its assertion and its release in the same cycle.
  localparam int RESET_COPIES = 11;

  logic [RESET_COPIES-1:0] reset_copy;

  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : gen_reset_copy
    (* keep *)
    always_ff @(posedge clk_core)
      reset_copy[copy] <= rst_core;

    initial reset_copy[copy] = 1'b1;
  end

  assign feed_reset = reset_copy[1];
  assign engine_reset = reset_copy[5:2];
  assign sorter_reset = reset_copy[6];
  assign sums_reset = reset_copy[7];
  assign builder_reset = reset_copy[8];
  assign control_reset = reset_copy[9];
  assign link_reset = reset_copy[10];

  always_ff @(posedge clk_core) begin
    if (reset_copy[0]) begin
      bcn <= 12'd0;
      running <= 1'b0;
      bcr_error <= 1'b0;
    end else begin
      bcr_error <= 1'b0;

      // restart the count on a BCR edge
      if (bcr_rise) begin
        bcn <= 12'd0;
        running <= 1'b1;
        bcr_error <= running && !(pass == 2'd2 && last_bc_of_orbit);
      end else if (pass == 2'd2) begin
        bcn <= last_bc_of_orbit || bcn >= orbit_end ? 12'd0 : bcn + 12'd1;
      end
    end
  end

endmodule
