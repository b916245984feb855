// Pad register test design

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
endmodule

module pad_case_pins (
  inout  wire  [15:0] sdram_dq,
  output logic [15:0] dq_in
);

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : data_pin
    BB pad (.I (1'b0), .T (1'b1), .O (dq_in[bit_index]), .B (sdram_dq[bit_index]));
  end

endmodule

module pad_case_controller (
  input  logic        clk_read,
  input  logic        clk_core,
  input  logic [15:0] sdram_dq_in,
  output logic        parity
);

  logic [15:0] captured;
  logic [15:0] rise_sample;
  logic [15:0] fall_sample;
  logic [15:0] fall_held;

  always_ff @(posedge clk_read)
    captured <= sdram_dq_in;

  always_ff @(posedge clk_core)
    rise_sample <= captured;

  always_ff @(negedge clk_core)
    fall_sample <= captured;

  always_ff @(posedge clk_core) begin
    fall_held <= fall_sample;
    parity <= ^(rise_sample ^ fall_held);
  end

endmodule

module pad_case_recorder (
  input  logic        clk_read,
  input  logic        clk_core,
  input  logic [15:0] dq_in,
  output logic        parity
);

  pad_case_controller controller (.clk_read, .clk_core, .sdram_dq_in (dq_in), .parity);

endmodule

module pad_case_control (
  input  logic        clk_read,
  input  logic        clk_core,
  input  logic [15:0] dq_in,
  output logic        parity
);

  pad_case_recorder recorder (.clk_read, .clk_core, .dq_in, .parity);

endmodule

module pad_case (
  input  logic        clk_read,
  input  logic        clk_core,
  inout  wire  [15:0] sdram_dq,
  output logic        parity
);

  logic [15:0] dq_in;

  pad_case_pins sdram_pins (.sdram_dq, .dq_in);
  pad_case_control control (.clk_read, .clk_core, .dq_in, .parity);

endmodule
