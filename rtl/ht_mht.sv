// HT and missing HT

module ht_mht
  import mht_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only column 0 and its thresholds and band are used, and the close's copy
  // of the threshold is not needed.
  input  column_info_t                column_info,
  input  calibrated_jet_t [LANES-1:0] jet,
  input  event_close_t                event_close,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                  ht_code,
  output logic [7:0]                  mht_code,
  output logic [7:0]                  phi_code,
  output logic [1:0]                  tag,
  output logic                        done,
  output logic [7:0]                  central_ht_code,
  output logic [7:0]                  central_mht_code,
  output logic [7:0]                  central_phi_code,
  output logic [1:0]                  central_tag,
  output logic                        central_done
);

  localparam int VECTOR_WIDTH = 26;
  localparam logic [15:0] HALF_TURN = 16'd32768;
  localparam logic [15:0] PHI_ROUNDING = 16'd128;
  localparam logic [15:0] GAIN_INVERSE = 16'd39797;

  // Latch the thresholds and band of each event at its column 0. Events two
  // tags apart never overlap, so tag bit 0 is enough to tell them apart.
  logic [1:0][11:0] threshold;
  logic [1:0][11:0] central_threshold;
  logic [1:0][5:0]  band_low;
  logic [1:0][5:0]  band_high;

  always_ff @(posedge clk_core)
    if (rst_core) begin
      threshold <= {2{DEFAULT_HT_THRESHOLD}};
      central_threshold <= {2{DEFAULT_CENTRAL_THRESHOLD}};
      band_low <= '0;
      band_high <= {2{6'd43}};
    end else if (column_info.valid && column_info.column == 6'd0) begin
      threshold[column_info.tag[0]] <= column_info.ht_threshold;
      central_threshold[column_info.tag[0]] <= column_info.central_threshold;
      band_low[column_info.tag[0]] <= column_info.central_band >= 5'd22 ? 6'd0 : 6'd22 - 6'(column_info.central_band);
      band_high[column_info.tag[0]] <= 6'd21 + 6'(column_info.central_band);
    end

  // Compare with both copies and pick by tag, which keeps the tag off the
  // carry chains. Each compare is the borrow of one subtraction, so that
  // short LUT logic follows the chains. Set 0 holds the full grid and set 1
  // the central jets.
  localparam int SETS = 2;

  logic [LANES-1:0][CALIBRATED_WIDTH-1:0]        energy_1;
  logic signed [LANES-1:0][PROJECTION_WIDTH-1:0] x_1;
  logic signed [LANES-1:0][PROJECTION_WIDTH-1:0] y_1;
  logic [LANES-1:0]                              flag_1;
  logic [SETS-1:0][LANES-1:0]                    kept;

  for (genvar k = 0; k < LANES; k++) begin : gen_compare
    logic [1:0] above;
    logic [1:0] central_above;
    logic [1:0] in_band;

    for (genvar c = 0; c < 2; c++) begin : gen_copy
      /* verilator lint_off UNUSEDSIGNAL */
      logic [CALIBRATED_WIDTH:0] difference;
      logic [CALIBRATED_WIDTH:0] central_difference;
      logic [6:0]                below_low;
      logic [6:0]                above_high;
      /* verilator lint_on UNUSEDSIGNAL */

      assign difference = {1'b0, threshold[c]} - {1'b0, jet[k].energy};
      assign central_difference = {1'b0, central_threshold[c]} - {1'b0, jet[k].energy};
      assign below_low = {1'b0, jet[k].eta} - {1'b0, band_low[c]};
      assign above_high = {1'b0, band_high[c]} - {1'b0, jet[k].eta};
      assign above[c] = difference[CALIBRATED_WIDTH];
      assign central_above[c] = central_difference[CALIBRATED_WIDTH];
      assign in_band[c] = !below_low[6] && !above_high[6];
    end

    always_ff @(posedge clk_core) begin
      energy_1[k] <= jet[k].energy;
      x_1[k] <= jet[k].ex;
      y_1[k] <= jet[k].ey;
      flag_1[k] <= jet[k].flag;
      kept[0][k] <= jet[k].valid && above[jet[k].tag[0]];
      kept[1][k] <= jet[k].valid && central_above[jet[k].tag[0]] && in_band[jet[k].tag[0]];
    end
  end

  // Add two values on one carry chain. Taking bits above a constant low bit
  // keeps synthesis from merging the levels into a LUT adder tree.
  function automatic logic [19:0] chain_add(input logic [19:0] a, input logic [19:0] b);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    sum = {a, 1'b1} + {b, 1'b0};
    return sum[20:1];
  endfunction

  // Add three values with one level of LUTs and one carry chain, and 2 more
  // when plus_two is set
  function automatic logic [19:0] add_three(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c,
                                            input logic plus_two);
    logic [19:0] partial;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0] carries;
    logic [20:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    partial = a ^ b ^ c;
    carries = (a & b) | (a & c) | (b & c);
    sum = {partial, 1'b1} + {carries[18:0], plus_two, plus_two};
    return sum[20:1];
  endfunction

  // Delay the close to the accumulators. The jets of an event end at least one
  // cycle before its close, so they are all in by then. The close of a
  // dropped event empties the accumulators and gives no result.
  logic       close_1;
  logic [1:0] close_tag_1;
  logic       drop_1;
  logic       close_2;
  logic [1:0] close_tag_2;
  logic       drop_2;
  logic       close_3;
  logic       drop_3;

  always_ff @(posedge clk_core) begin
    close_1 <= event_close.valid && !rst_core;
    close_tag_1 <= event_close.tag;
    drop_1 <= event_close.drop;
    close_2 <= close_1 && !rst_core;
    close_tag_2 <= close_tag_1;
    drop_2 <= drop_1;
    close_3 <= close_2 && !rst_core;
    drop_3 <= drop_2;
  end

  // Running sums of a set, with -sum Ex and -sum Ey beside them. The sums of
  // Ey - 1 and MHy - 1 start from -1, so that v = w - 1 needs no subtraction
  // of its own at the close.
  typedef struct packed {
    logic [18:0]        ht;
    logic signed [19:0] x;
    logic signed [19:0] x_negative;
    logic signed [19:0] y;
    logic signed [19:0] y_negative;
    logic signed [19:0] y_less;
    logic signed [19:0] y_negative_less;
    logic               saturated;
  } total_t;

  localparam logic [$bits(total_t)-1:0] EMPTY_TOTAL = {19'd0, {4{20'd0}}, {2{20'hFFFFF}}, 1'b0};

  total_t [SETS-1:0] total;
  total_t [SETS-1:0] total_next;

  localparam int LANE_PAIRS = LANES / 2;

  for (genvar set = 0; set < SETS; set++) begin : gen_set
    // Keep the jets of the set and add them in pairs
    logic [LANES-1:0][CALIBRATED_WIDTH-1:0]        kept_energy;
    logic signed [LANES-1:0][PROJECTION_WIDTH-1:0] kept_x;
    logic signed [LANES-1:0][PROJECTION_WIDTH-1:0] kept_y;
    logic [LANE_PAIRS-1:0][12:0]                   pair_energy;
    logic signed [LANE_PAIRS-1:0][13:0]            pair_x;
    logic signed [LANE_PAIRS-1:0][13:0]            pair_y;
    logic [LANE_PAIRS-1:0]                         pair_flag;

    always_comb
      for (int k = 0; k < LANES; k++) begin
        kept_energy[k] = kept[set][k] ? energy_1[k] : '0;
        kept_x[k] = kept[set][k] ? x_1[k] : '0;
        kept_y[k] = kept[set][k] ? y_1[k] : '0;
      end

    always_ff @(posedge clk_core)
      for (int k = 0; k < LANE_PAIRS; k++) begin
        pair_energy[k] <= 13'(chain_add(20'(kept_energy[2*k]), 20'(kept_energy[2*k+1])));
        pair_x[k] <= 14'(chain_add(20'(signed'(kept_x[2*k])), 20'(signed'(kept_x[2*k+1]))));
        pair_y[k] <= 14'(chain_add(20'(signed'(kept_y[2*k])), 20'(signed'(kept_y[2*k+1]))));
        pair_flag[k] <= (kept[set][2*k] && flag_1[2*k]) || (kept[set][2*k+1] && flag_1[2*k+1]);
      end

    // Add four pairs per half in two levels
    logic [14:0]        half_energy [2];
    logic signed [15:0] half_x [2];
    logic signed [15:0] half_y [2];
    logic               half_flag;

    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic [13:0]        energy_second [2];
      logic signed [14:0] x_second [2];
      logic signed [14:0] y_second [2];

      for (genvar i = 0; i < 2; i++) begin : gen_second
        localparam int A = LANE_PAIRS / 2 * h + 2 * i;

        assign energy_second[i] = 14'(chain_add(20'(pair_energy[A]), 20'(pair_energy[A+1])));
        assign x_second[i] = 15'(chain_add(20'(signed'(pair_x[A])), 20'(signed'(pair_x[A+1]))));
        assign y_second[i] = 15'(chain_add(20'(signed'(pair_y[A])), 20'(signed'(pair_y[A+1]))));
      end

      always_ff @(posedge clk_core) begin
        half_energy[h] <= 15'(chain_add(20'(energy_second[0]), 20'(energy_second[1])));
        half_x[h] <= 16'(chain_add(20'(x_second[0]), 20'(x_second[1])));
        half_y[h] <= 16'(chain_add(20'(y_second[0]), 20'(y_second[1])));
      end
    end

    always_ff @(posedge clk_core)
      half_flag <= |pair_flag;

    // Add the halves to the running sums
    logic [19:0] half_x_0;
    logic [19:0] half_x_1;
    logic [19:0] half_y_0;
    logic [19:0] half_y_1;

    assign half_x_0 = 20'(half_x[0]);
    assign half_x_1 = 20'(half_x[1]);
    assign half_y_0 = 20'(half_y[0]);
    assign half_y_1 = 20'(half_y[1]);
    assign total_next[set].ht = 19'(add_three(20'(total[set].ht), 20'(half_energy[0]), 20'(half_energy[1]), 1'b0));
    assign total_next[set].x = add_three(total[set].x, half_x_0, half_x_1, 1'b0);
    assign total_next[set].x_negative = add_three(total[set].x_negative, ~half_x_0, ~half_x_1, 1'b1);
    assign total_next[set].y = add_three(total[set].y, half_y_0, half_y_1, 1'b0);
    assign total_next[set].y_negative = add_three(total[set].y_negative, ~half_y_0, ~half_y_1, 1'b1);
    assign total_next[set].y_less = add_three(total[set].y_less, half_y_0, half_y_1, 1'b0);
    assign total_next[set].y_negative_less = add_three(total[set].y_negative_less, ~half_y_0, ~half_y_1, 1'b1);
    assign total_next[set].saturated = total[set].saturated || half_flag;
  end

  // Hand the central sums over to the full-grid accumulators at the close, so
  // that the central vector reaches the rotations one cycle after the
  // full-grid one through the same start logic. This needs the halves to be
  // empty in the cycle after the close, which holds because no jet arrives
  // in the cycle of a close.
  always_ff @(posedge clk_core) begin
    if (rst_core || close_2)
      total[1] <= EMPTY_TOTAL;
    else
      total[1] <= total_next[1];

    if (rst_core || close_3)
      total[0] <= EMPTY_TOTAL;
    else if (close_2)
      total[0] <= total_next[1];
    else
      total[0] <= total_next[0];
  end

`ifndef SYNTHESIS
  // Check that no jet arrives with a close
  always @(posedge clk_core)
    if (!rst_core && event_close.valid)
      for (int k = 0; k < LANES; k++)
        if (jet[k].valid)
          $fatal(1, "ht_mht: a jet in lane %0d arrives in the cycle of a close", k);
`endif

  // Take |MHx|, |MHy| and w = -y after the turn at the close, and v = w - 1.
  // The unsigned magnitudes also hold 2^19. The central vector follows in the
  // next cycle.
  logic [18:0] ht_final;
  logic [19:0] magnitude_x;
  logic [19:0] magnitude_y;
  logic [19:0] start_w;
  logic [19:0] start_v;
  logic        turned;
  logic        saturated_final;
  logic [1:0]  start_tag;
  logic        start_central;
  total_t      closing;

  assign closing = total_next[0];

  always_ff @(posedge clk_core)
    if (close_2 || close_3) begin
      ht_final <= closing.ht;
      saturated_final <= closing.saturated;
      turned <= closing.x_negative[19];
      magnitude_x <= closing.x_negative[19] ? closing.x : closing.x_negative;
      magnitude_y <= closing.y_negative[19] ? closing.y : closing.y_negative;
      start_w <= closing.x_negative[19] ? closing.y_negative : closing.y;
      start_v <= closing.x_negative[19] ? closing.y_negative_less : closing.y_less;
      start_central <= close_3;
    end

  always_ff @(posedge clk_core)
    if (close_2)
      start_tag <= close_tag_2;

  // Give the MHT rotation its own copy of the start values. The keep
  // attribute holds the copy, which spares the first rotation stage the
  // route from the widely loaded start registers.
  (* keep *) logic [15:0] rotation_x;
  (* keep *) logic [15:0] rotation_w;
  (* keep *) logic [15:0] rotation_v;
  (* keep *) logic [2:0]  rotation_sign;

  always_ff @(posedge clk_core)
    if (close_2 || close_3) begin
      rotation_x <= 16'(closing.x_negative[19] ? closing.x : closing.x_negative);
      rotation_w <= 16'(closing.x_negative[19] ? closing.y_negative : closing.y);
      rotation_v <= 16'(closing.x_negative[19] ? closing.y_negative_less : closing.y_less);
      rotation_sign <= {3{closing.x_negative[19] ? closing.y_negative[19] : closing.y[19]}};
    end

  // Run the first two steps of the phi rotation on the guard-bit vector. The
  // normalized vector differs from it by a power of two, and these steps lose
  // no bit, so the rest of the phi rotation starts from their result shifted.
  // z starts half a step up, which rounds the phi code.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [VECTOR_WIDTH-1:0] x_two;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [VECTOR_WIDTH-1:0] w_two;
  logic [VECTOR_WIDTH-1:0] v_two;
  logic [2:0]              sign_two;
  logic [15:0]             z_two;

  mht_cordic #(
    .WIDTH (VECTOR_WIDTH),
    .FIRST (0),
    .LAST (1)
  ) first_steps (
    .clk_core,
    .x_in ({2'b00, magnitude_x, 4'b0000}),
    .w_in ({{2{start_w[19]}}, start_w, 4'b0000}),
    .v_in ({{2{start_v[19]}}, start_v, 4'b1111}),
    .w_sign_in ({3{start_w[19]}}),
    .z_in (turned ? HALF_TURN + PHI_ROUNDING : PHI_ROUNDING),
    .x_out (x_two),
    .w_out (w_two),
    .v_out (v_two),
    .w_sign_out (sign_two),
    .z_out (z_two)
  );

  // Find the shift that gives the larger magnitude 23 bits. With n bits it is
  // 23 - n on MHx, which is t = 22 - n on x_two / 8, since x_two is 16 times
  // the vector and a multiple of 8. The bit length comes from a thermometer
  // code of prefix ORs. Only t / 4 is decided here. The last two bits of t
  // take three more levels of logic, so they are decided from the registered
  // code while the vector is shifted by 4 (t / 4).
  logic [19:0] longer;
  logic [2:0]  quarter;

  // OR both magnitudes in pairs of bits first, four bits to a LUT. The keep
  // attribute holds this level, since synthesis otherwise shares the
  // prefixes into a long chain of LUTs.
  (* keep *) logic [9:0] pair_set;

  for (genvar j = 0; j < 10; j++) begin : gen_pair_set
    assign pair_set[j] = |{magnitude_x[2*j+1:2*j], magnitude_y[2*j+1:2*j]};
  end

  for (genvar b = 0; b < 20; b++) begin : gen_longer
    if (b % 2 == 0) begin : gen_even
      assign longer[b] = |pair_set[9:b/2];
    end else if (b < 19) begin : gen_odd
      assign longer[b] = magnitude_x[b] || magnitude_y[b] || |pair_set[9:b/2+1];
    end else begin : gen_top
      assign longer[b] = magnitude_x[b] || magnitude_y[b];
    end
  end

  // Take t / 4 from the bit lengths 19 to 20, 15 to 18, 11 to 14, 7 to 10,
  // 3 to 6 and 1 to 2, which give 0 to 5
  assign quarter[2] = !(|pair_set[9:3]);
  assign quarter[1] = |pair_set[6:3] && !(|pair_set[9:7]);
  assign quarter[0] = (|pair_set[8:7] && !pair_set[9]) || (|pair_set[4:3] && !(|pair_set[9:5]))
                      || !(|pair_set[9:1]);

  // Keep a copy of t / 4 for each shifter, so that no select drives all
  // three. The keep attribute stops synthesis from merging the copies.
  (* keep *) logic [2:0] quarter_x;
  (* keep *) logic [2:0] quarter_w;
  (* keep *) logic [2:0] quarter_v;
  logic [19:0]           longer_registered;

  always_ff @(posedge clk_core) begin
    quarter_x <= quarter;
    quarter_w <= quarter;
    quarter_v <= quarter;
    longer_registered <= longer;
  end

  // Shift the vector by 4 (t / 4) and decide t mod 4. With n odd, t is odd,
  // and with n mod 4 equal to 3 or 0, bit 1 of t is set. The low bits of
  // v = w - 1 fill with ones.
  logic [VECTOR_WIDTH-1:0] x_quarter;
  logic [VECTOR_WIDTH-1:0] w_quarter;
  logic [VECTOR_WIDTH-1:0] v_quarter;
  logic [2:0]              sign_quarter;
  logic [15:0]             z_quarter;
  (* keep *) logic [1:0]   remainder_x;
  (* keep *) logic [1:0]   remainder_w;
  (* keep *) logic [1:0]   remainder_v;
  logic [1:0]              remainder_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*VECTOR_WIDTH-1:0] v_shifted;
  /* verilator lint_on UNUSEDSIGNAL */

  // Mark the leading bit, then OR the marks of the bit lengths that set each
  // bit of t mod 4. Plain AND and OR terms keep synthesis from folding them
  // into a synchronous reset.
  localparam logic [19:0] ODD_LENGTHS = 20'b01010101010101010101;
  localparam logic [19:0] LENGTHS_3_OR_0 = 20'b11001100110011001100;

  logic [19:0] leading;

  assign leading = longer_registered & ~{1'b0, longer_registered[19:1]};
  assign remainder_next[0] = |(leading & ODD_LENGTHS);
  assign remainder_next[1] = |(leading & LENGTHS_3_OR_0);

  assign v_shifted = {{3{v_two[VECTOR_WIDTH-1]}}, v_two, {(VECTOR_WIDTH-3){1'b1}}} << {quarter_v, 2'b00};

  always_ff @(posedge clk_core) begin
    x_quarter <= VECTOR_WIDTH'({3'b000, x_two[VECTOR_WIDTH-1:3]} << {quarter_x, 2'b00});
    w_quarter <= VECTOR_WIDTH'({{3{w_two[VECTOR_WIDTH-1]}}, w_two[VECTOR_WIDTH-1:3]} << {quarter_w, 2'b00});
    v_quarter <= v_shifted[2*VECTOR_WIDTH-1:VECTOR_WIDTH];
    sign_quarter <= sign_two;
    z_quarter <= z_two;
    remainder_x <= remainder_next;
    remainder_w <= remainder_next;
    remainder_v <= remainder_next;
  end

  // Finish the normalization by t mod 4 ahead of the phi rotation's first
  // step, which has a cycle to itself
  logic [VECTOR_WIDTH-1:0] x_normal;
  logic [VECTOR_WIDTH-1:0] w_normal;
  logic [VECTOR_WIDTH-1:0] v_normal;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [VECTOR_WIDTH+2:0] v_remainder;
  /* verilator lint_on UNUSEDSIGNAL */

  assign x_normal = x_quarter << remainder_x;
  assign w_normal = w_quarter << remainder_w;
  assign v_remainder = {v_quarter, 3'b111} << remainder_v;
  assign v_normal = v_remainder[VECTOR_WIDTH+2:3];

  // Rotate the guard-bit vector for MHT, from its first step, and the
  // normalized one for phi. A vector with |MHx| or |MHy| of 8,192 or more has
  // an MHT far above 4,031 and codes as 255 whatever its rotation gives.
  // Below that, x and y stay under 2^19 in the guard-bit rotation, so it runs
  // 20 bits wide on the low bits of the start values.
  localparam int MAGNITUDE_WIDTH = 20;

  logic [MAGNITUDE_WIDTH-1:0] final_x;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]                final_z;
  logic [MAGNITUDE_WIDTH-1:0] w_magnitude_unused;
  logic [MAGNITUDE_WIDTH-1:0] v_magnitude_unused;
  logic [2:0]                 sign_magnitude_unused;
  logic [15:0]                z_magnitude_unused;
  logic [VECTOR_WIDTH-1:0]    x_phi_unused;
  logic [VECTOR_WIDTH-1:0]    w_phi_unused;
  logic [VECTOR_WIDTH-1:0]    v_phi_unused;
  logic [2:0]                 sign_phi_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  mht_cordic #(
    .WIDTH (MAGNITUDE_WIDTH),
    .FIRST (0),
    .LAST (11),
    .X_OUT (1'b1),
    .W_OUT (1'b0)
  ) magnitude_rotation (
    .clk_core,
    .x_in ({rotation_x, 4'b0000}),
    .w_in ({rotation_w, 4'b0000}),
    .v_in ({rotation_v, 4'b1111}),
    .w_sign_in (rotation_sign),
    .z_in (16'd0),
    .x_out (final_x),
    .w_out (w_magnitude_unused),
    .v_out (v_magnitude_unused),
    .w_sign_out (sign_magnitude_unused),
    .z_out (z_magnitude_unused)
  );

  mht_cordic #(
    .WIDTH (VECTOR_WIDTH),
    .FIRST (2),
    .LAST (10),
    .X_OUT (1'b0),
    .W_OUT (1'b0),
    .NEXT_ANGLE (1'b1)
  ) phi_rotation (
    .clk_core,
    .x_in (x_normal),
    .w_in (w_normal),
    .v_in (v_normal),
    .w_sign_in (sign_quarter),
    .z_in (z_quarter),
    .x_out (x_phi_unused),
    .w_out (w_phi_unused),
    .v_out (v_phi_unused),
    .w_sign_out (sign_phi_unused),
    .z_out (final_z)
  );

  // Carry the flags, tag and HT beside the rotations
  typedef struct packed {
    logic        central;
    logic        zero;
    logic        large_vector;
    logic        saturated;
    logic [1:0]  tag;
    logic [18:0] ht;
  } side_t;

  localparam int SIDE_STAGES = 6;

  logic [SIDE_STAGES:0]      stage_valid;
  side_t [SIDE_STAGES-1:0]   side;
  side_t                     final_side;
  logic                      final_valid;

  always_ff @(posedge clk_core) begin
    stage_valid <= rst_core ? '0 : {stage_valid[SIDE_STAGES-1:0], (close_2 && !drop_2) || (close_3 && !drop_3)};
    side <= {side[SIDE_STAGES-2:0], {start_central, pair_set == '0, longer[13], saturated_final, start_tag, ht_final}};
  end

  assign final_side = side[SIDE_STAGES-1];
  assign final_valid = stage_valid[SIDE_STAGES];

  // Remove the gain and the guard bits. An x above 262,143 codes as 255. The
  // product is registered inside the multiplier, which saves the route from
  // its output to fabric flip-flops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        over;
  logic        central_m;
  logic        zero_m;
  logic        saturated_m;
  logic [1:0]  tag_m;
  logic        valid_m;
  logic [7:0]  ht_quad;
  logic [7:0]  ht_quad_m;

  quad_linear #(
    .WIDTH (19)
  ) ht_coder (
    .value (final_side.ht),
    .code  (ht_quad)
  );

  logic [17:0] gain_operand;

  assign gain_operand = 18'(GAIN_INVERSE);

  /* verilator lint_off PINMISSING */
  MULT18X18D #(
    .REG_OUTPUT_CLK ("CLK0"),
    .GSR ("DISABLED")
  ) gain_multiplier (
    .A0 (final_x[0]), .A1 (final_x[1]), .A2 (final_x[2]), .A3 (final_x[3]), .A4 (final_x[4]),
    .A5 (final_x[5]), .A6 (final_x[6]), .A7 (final_x[7]), .A8 (final_x[8]), .A9 (final_x[9]),
    .A10 (final_x[10]), .A11 (final_x[11]), .A12 (final_x[12]), .A13 (final_x[13]), .A14 (final_x[14]),
    .A15 (final_x[15]), .A16 (final_x[16]), .A17 (final_x[17]),
    .B0 (gain_operand[0]), .B1 (gain_operand[1]), .B2 (gain_operand[2]), .B3 (gain_operand[3]),
    .B4 (gain_operand[4]), .B5 (gain_operand[5]), .B6 (gain_operand[6]), .B7 (gain_operand[7]),
    .B8 (gain_operand[8]), .B9 (gain_operand[9]), .B10 (gain_operand[10]), .B11 (gain_operand[11]),
    .B12 (gain_operand[12]), .B13 (gain_operand[13]), .B14 (gain_operand[14]),
    .B15 (gain_operand[15]), .B16 (gain_operand[16]), .B17 (gain_operand[17]),
    .SIGNEDA (1'b0), .SIGNEDB (1'b0), .SOURCEA (1'b0), .SOURCEB (1'b0),
    .CLK0 (clk_core), .CE0 (1'b1), .RST0 (1'b0),
    .P0 (product[0]), .P1 (product[1]), .P2 (product[2]), .P3 (product[3]), .P4 (product[4]),
    .P5 (product[5]), .P6 (product[6]), .P7 (product[7]), .P8 (product[8]), .P9 (product[9]),
    .P10 (product[10]), .P11 (product[11]), .P12 (product[12]), .P13 (product[13]), .P14 (product[14]),
    .P15 (product[15]), .P16 (product[16]), .P17 (product[17]), .P18 (product[18]), .P19 (product[19]),
    .P20 (product[20]), .P21 (product[21]), .P22 (product[22]), .P23 (product[23]), .P24 (product[24]),
    .P25 (product[25]), .P26 (product[26]), .P27 (product[27]), .P28 (product[28]), .P29 (product[29]),
    .P30 (product[30]), .P31 (product[31]), .P32 (product[32]), .P33 (product[33]), .P34 (product[34]),
    .P35 (product[35])
  );
  /* verilator lint_on PINMISSING */

  // Find the range of MHT from x beside the multiplier. MHT is below 64, 256,
  // 1024 and 4096 exactly when x is below these bounds.
  localparam logic [17:0] X_BELOW_64 = 18'd1674;
  localparam logic [17:0] X_BELOW_256 = 18'd6732;
  localparam logic [17:0] X_BELOW_1024 = 18'd26968;
  localparam logic [17:0] X_BELOW_4096 = 18'd107909;

  logic below_64;
  logic below_256;
  logic below_1024;
  logic below_4096;

  always_ff @(posedge clk_core) begin
    below_64 <= final_x[17:0] < X_BELOW_64;
    below_256 <= final_x[17:0] < X_BELOW_256;
    below_1024 <= final_x[17:0] < X_BELOW_1024;
    below_4096 <= final_x[17:0] < X_BELOW_4096;
    over <= final_x[MAGNITUDE_WIDTH-1:18] != '0 || final_side.large_vector;
    central_m <= final_side.central;
    zero_m <= final_side.zero;
    saturated_m <= final_side.saturated;
    tag_m <= final_side.tag;
    ht_quad_m <= ht_quad;
    valid_m <= final_valid && !rst_core;
  end

  // Round to the nearest GeV and code MHT in the quad-linear ranges. With
  // p = product >> 19, MHT is (p + 1) >> 1.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] p_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] mht;
  logic [7:0]  mht_quad;

  assign p_rounded = {1'b0, product[31:19]} + 14'd1;
  assign mht = p_rounded[12:1];

  always_comb
    if (below_64)
      mht_quad = {2'd0, mht[5:0]};
    else if (below_256)
      mht_quad = {2'd1, mht[7:2]};
    else if (below_1024)
      mht_quad = {2'd2, mht[9:4]};
    else if (below_4096)
      mht_quad = {2'd3, mht[11:6]};
    else
      mht_quad = 8'd255;

  // Hand out the full-grid codes and, one cycle later, the central codes
  logic [7:0] ht_result;
  logic [7:0] mht_result;
  logic [7:0] phi_result;

  assign ht_result = saturated_m ? 8'd255 : ht_quad_m;
  assign mht_result = (saturated_m || over) ? 8'd255 : mht_quad;
  assign phi_result = zero_m ? 8'd0 : final_z[15:8];

  always_ff @(posedge clk_core)
    if (rst_core) begin
      ht_code <= '0;
      mht_code <= '0;
      phi_code <= '0;
      tag <= '0;
      done <= 1'b0;
      central_ht_code <= '0;
      central_mht_code <= '0;
      central_phi_code <= '0;
      central_tag <= '0;
      central_done <= 1'b0;
    end else begin
      done <= valid_m && !central_m;
      central_done <= valid_m && central_m;
      if (valid_m && !central_m) begin
        ht_code <= ht_result;
        mht_code <= mht_result;
        phi_code <= phi_result;
        tag <= tag_m;
      end
      if (valid_m && central_m) begin
        central_ht_code <= ht_result;
        central_mht_code <= mht_result;
        central_phi_code <= phi_result;
        central_tag <= tag_m;
      end
    end

endmodule
