// Hold check case

module hold_case #(
  parameter bit LATE_CAPTURE = 1'b1,
  parameter bit GLOBAL_GATE  = 1'b0
) (
  input  logic       clk,
  input  logic       gate,
  input  logic [3:0] data_in,
  output logic [3:0] data_out
);

  logic       clk_global;
  logic       late_clock;
  logic       capture_clock;
  logic [3:0] sample;
  logic [3:0] launch;
  logic [3:0] capture;

  // buffer the clock onto a global
  DCCA clock_buffer (.CLKI(clk), .CE(1'b1), .CLKO(clk_global));

  // register the inputs twice
  always_ff @(posedge clk_global) begin
    sample <= data_in;
    launch <= sample;
  end

  // Gate the capture clock in a LUT. With four loads the gated clock stays
  // below nextpnr's global promotion threshold of five, so it reaches the
  // capture registers late through fabric routing.
  assign late_clock = clk_global & gate;

  // Buffer the gated clock onto a global instead. nextpnr gives a global net
  // no delay and leaves out the route from the gate to the buffer, so the late
  // capture goes unseen.
  if (GLOBAL_GATE) begin : gen_gate_global
    DCCA gate_buffer (.CLKI(late_clock), .CE(1'b1), .CLKO(capture_clock));
  end else begin : gen_gate_fabric
    assign capture_clock = late_clock;
  end

  // capture without logic between
  if (LATE_CAPTURE) begin : gen_late
    always_ff @(posedge capture_clock)
      capture <= launch;
  end else begin : gen_direct
    always_ff @(posedge clk_global)
      capture <= launch;
  end

  assign data_out = capture;

endmodule
