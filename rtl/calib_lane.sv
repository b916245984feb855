// Calibration lane

module calib_lane
  import mht_pkg::*;
#(
  parameter CALIBRATION_FILE = "rtl/mem/calibration_default.hex",
  parameter TRIG_FILE = "rtl/mem/cos_sin.hex"
) (
  input  logic            clk_core,
  input  logic            rst_core,
  input  raw_jet_t        jet_in,
  input  event_close_t    close_in,
  output calibrated_jet_t jet_out,
  output event_close_t    close_out,
  input  logic            table_write,
  input  logic [7:0]      table_address,
  input  logic [35:0]     table_data
);

  localparam int STAGES = 8;

  // multipliers
  localparam int MULTIPLIERS = 5;
  localparam int SQUARE = 0;
  localparam int LINEAR = 1;
  localparam int SQUARE_TERM = 2;
  localparam int X_PROJECTION = 3;
  localparam int Y_PROJECTION = 4;

  typedef struct packed {
    logic [1:0] tag;
    logic [5:0] eta;
    logic [5:0] phi;
    logic       flag;
  } carry_t;

  // A host write and a read of the same entry in one cycle may return either
  // word, so the collision check is waived.
  (* no_rw_check *) logic [35:0] calibration [256];
  (* rom_style = "logic" *) logic [23:0] trig [64];

  initial begin
    $readmemh(CALIBRATION_FILE, calibration);
    $readmemh(TRIG_FILE, trig);
  end

  always_ff @(posedge clk_core)
    if (table_write)
      calibration[table_address] <= table_data;

  // Multiplier blocks with their input and output registers, so that every
  // route to and from a block starts and ends at a register
  logic [MULTIPLIERS-1:0][17:0] multiplier_a;
  logic [MULTIPLIERS-1:0][17:0] multiplier_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MULTIPLIERS-1:0][35:0] multiplier_p;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : gen_multiplier
    // Leave the cascade, shift and ALU ports of the block open
    /* verilator lint_off PINMISSING */
    MULT18X18D #(
      .REG_INPUTA_CLK ("CLK0"),
      .REG_INPUTB_CLK ("CLK0"),
      .REG_OUTPUT_CLK ("CLK0"),
      .GSR ("DISABLED")
    ) multiplier (
      .A0 (multiplier_a[m][0]), .A1 (multiplier_a[m][1]), .A2 (multiplier_a[m][2]), .A3 (multiplier_a[m][3]),
      .A4 (multiplier_a[m][4]), .A5 (multiplier_a[m][5]), .A6 (multiplier_a[m][6]), .A7 (multiplier_a[m][7]),
      .A8 (multiplier_a[m][8]), .A9 (multiplier_a[m][9]), .A10 (multiplier_a[m][10]), .A11 (multiplier_a[m][11]),
      .A12 (multiplier_a[m][12]), .A13 (multiplier_a[m][13]), .A14 (multiplier_a[m][14]),
      .A15 (multiplier_a[m][15]), .A16 (multiplier_a[m][16]), .A17 (multiplier_a[m][17]),
      .B0 (multiplier_b[m][0]), .B1 (multiplier_b[m][1]), .B2 (multiplier_b[m][2]), .B3 (multiplier_b[m][3]),
      .B4 (multiplier_b[m][4]), .B5 (multiplier_b[m][5]), .B6 (multiplier_b[m][6]), .B7 (multiplier_b[m][7]),
      .B8 (multiplier_b[m][8]), .B9 (multiplier_b[m][9]), .B10 (multiplier_b[m][10]), .B11 (multiplier_b[m][11]),
      .B12 (multiplier_b[m][12]), .B13 (multiplier_b[m][13]), .B14 (multiplier_b[m][14]),
      .B15 (multiplier_b[m][15]), .B16 (multiplier_b[m][16]), .B17 (multiplier_b[m][17]),
      .SIGNEDA (1'b1), .SIGNEDB (1'b1), .SOURCEA (1'b0), .SOURCEB (1'b0),
      .CLK0 (clk_core), .CE0 (1'b1), .RST0 (1'b0),
      .P0 (multiplier_p[m][0]), .P1 (multiplier_p[m][1]), .P2 (multiplier_p[m][2]), .P3 (multiplier_p[m][3]),
      .P4 (multiplier_p[m][4]), .P5 (multiplier_p[m][5]), .P6 (multiplier_p[m][6]), .P7 (multiplier_p[m][7]),
      .P8 (multiplier_p[m][8]), .P9 (multiplier_p[m][9]), .P10 (multiplier_p[m][10]), .P11 (multiplier_p[m][11]),
      .P12 (multiplier_p[m][12]), .P13 (multiplier_p[m][13]), .P14 (multiplier_p[m][14]),
      .P15 (multiplier_p[m][15]), .P16 (multiplier_p[m][16]), .P17 (multiplier_p[m][17]),
      .P18 (multiplier_p[m][18]), .P19 (multiplier_p[m][19]), .P20 (multiplier_p[m][20]),
      .P21 (multiplier_p[m][21]), .P22 (multiplier_p[m][22]), .P23 (multiplier_p[m][23]),
      .P24 (multiplier_p[m][24]), .P25 (multiplier_p[m][25]), .P26 (multiplier_p[m][26]),
      .P27 (multiplier_p[m][27]), .P28 (multiplier_p[m][28]), .P29 (multiplier_p[m][29]),
      .P30 (multiplier_p[m][30]), .P31 (multiplier_p[m][31]), .P32 (multiplier_p[m][32]),
      .P33 (multiplier_p[m][33]), .P34 (multiplier_p[m][34]), .P35 (multiplier_p[m][35])
    );
    /* verilator lint_on PINMISSING */
  end

  // Carry the jet fields and the close alongside the arithmetic
  carry_t [STAGES-1:0]       carry;
  logic [STAGES-1:0]         jet_valid;
  event_close_t [STAGES-1:0] close_delay;
  logic [STAGES-1:0]         close_valid;

  always_ff @(posedge clk_core) begin
    carry <= {carry[STAGES-2:0], jet_in.tag, jet_in.eta, jet_in.phi, jet_in.flag};
    close_delay <= {close_delay[STAGES-2:0], close_in};
    if (rst_core) begin
      jet_valid <= '0;
      close_valid <= '0;
    end else begin
      jet_valid <= {jet_valid[STAGES-2:0], jet_in.valid};
      close_valid <= {close_valid[STAGES-2:0], close_in.valid};
    end
  end

  // Pick the energy range and read the coefficients
  logic [1:0] energy_range;
  logic [35:0] coefficient_word;

  always_comb begin
    if (jet_in.energy < 14'd64)
      energy_range = 2'd0;
    else if (jet_in.energy < 14'd256)
      energy_range = 2'd1;
    else if (jet_in.energy < 14'd1024)
      energy_range = 2'd2;
    else
      energy_range = 2'd3;
  end

  always_ff @(posedge clk_core)
    coefficient_word <= calibration[{jet_in.eta, energy_range}];

  // Square the raw sum, stages 1 and 2
  assign multiplier_a[SQUARE] = {4'd0, jet_in.energy};
  assign multiplier_b[SQUARE] = {4'd0, jet_in.energy};

  // Hold the coefficients and the raw sum
  logic [RAW_WIDTH-1:0] energy_1;
  logic [RAW_WIDTH-1:0] energy_2;
  logic signed [11:0]   c0_2;
  logic signed [11:0]   c1_2;
  logic signed [11:0]   c2_2;

  always_ff @(posedge clk_core) begin
    energy_1 <= jet_in.energy;
    energy_2 <= energy_1;
    {c2_2, c1_2, c0_2} <= coefficient_word;
  end

  // Form the linear and square terms, stages 3 and 4. The square q =
  // (E x E) >> 10 needs 18 bits unsigned, so the block takes q >> 1 and the
  // dropped bit adds c2 to the constant term.
  logic               odd_square_3;
  logic signed [11:0] c0_3;
  logic signed [11:0] c2_3;

  assign multiplier_a[LINEAR] = 18'(c1_2);
  assign multiplier_b[LINEAR] = {4'd0, energy_2};
  assign multiplier_a[SQUARE_TERM] = 18'(c2_2);
  assign multiplier_b[SQUARE_TERM] = {1'b0, multiplier_p[SQUARE][27:11]};

  always_ff @(posedge clk_core) begin
    odd_square_3 <= multiplier_p[SQUARE][10];
    c0_3 <= c0_2;
    c2_3 <= c2_2;
  end

  // Form the constant term and its copy less 2^22 for the clamp
  logic signed [31:0] constant_sum;
  logic signed [31:0] constant_4;
  logic [31:22]       constant_high_4;

  assign constant_sum = (32'(c0_3) <<< 8) + (odd_square_3 ? 32'(c2_3) : '0);

  always_ff @(posedge clk_core) begin
    constant_4 <= constant_sum;
    constant_high_4 <= constant_sum[31:22] - 10'd1;
  end

  // Reduce the three terms to two, stage 5. The second pair has 2^22
  // subtracted, so that its sign tells whether the total reaches 2^22.
  logic [31:0]  linear_term;
  logic [31:0]  square_term;
  logic [31:0]  sum_5;
  logic [31:0]  carry_5;
  logic [31:22] high_sum_5;
  logic [31:23] high_carry_5;

  assign linear_term = multiplier_p[LINEAR][31:0];
  assign square_term = {multiplier_p[SQUARE_TERM][30:0], 1'b0};

  always_ff @(posedge clk_core) begin
    sum_5 <= linear_term ^ square_term ^ constant_4;
    carry_5 <= {(linear_term[30:0] & square_term[30:0]) | (linear_term[30:0] & constant_4[30:0])
                | (square_term[30:0] & constant_4[30:0]), 1'b0};
    high_sum_5 <= linear_term[31:22] ^ square_term[31:22] ^ constant_high_4;
    high_carry_5 <= (linear_term[30:22] & square_term[30:22]) | (linear_term[30:22] & constant_high_4[30:22])
                    | (square_term[30:22] & constant_high_4[30:22]);
  end

  // Add and clamp, stage 6
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                 total;
  logic [31:0]                 total_less_limit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CALIBRATED_WIDTH-1:0] energy_6;
  logic signed [11:0]          cosine_6;
  logic signed [11:0]          sine_6;

  assign total = sum_5 + carry_5;
  assign total_less_limit = {high_sum_5, sum_5[21:0]} + {high_carry_5, carry_5[22:0]};

  always_ff @(posedge clk_core) begin
    if (total[31])
      energy_6 <= '0;
    else if (!total_less_limit[31])
      energy_6 <= '1;
    else
      energy_6 <= total[21:10];
    {cosine_6, sine_6} <= trig[carry[4].phi];
  end

  // Project onto x and y, stages 7 and 8. Bits 22 to 10 are kept, since
  // |E' COS| stays below 2^22.
  logic [CALIBRATED_WIDTH-1:0] energy_7;
  logic [CALIBRATED_WIDTH-1:0] energy_8;

  assign multiplier_a[X_PROJECTION] = {6'd0, energy_6};
  assign multiplier_b[X_PROJECTION] = 18'(cosine_6);
  assign multiplier_a[Y_PROJECTION] = {6'd0, energy_6};
  assign multiplier_b[Y_PROJECTION] = 18'(sine_6);

  always_ff @(posedge clk_core) begin
    energy_7 <= energy_6;
    energy_8 <= energy_7;
  end

  assign jet_out = {jet_valid[STAGES-1], carry[STAGES-1].tag, energy_8, multiplier_p[X_PROJECTION][22:10],
                    multiplier_p[Y_PROJECTION][22:10], carry[STAGES-1].eta, carry[STAGES-1].phi,
                    carry[STAGES-1].flag};
  assign close_out = {close_valid[STAGES-1], close_delay[STAGES-1].drop, close_delay[STAGES-1].tag,
                     close_delay[STAGES-1].ht_threshold};

endmodule
