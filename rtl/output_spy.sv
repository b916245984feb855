// Output record spy

module output_spy (
  input  logic         clk_core,
  input  logic         rst_config,

  // records as sent
  input  logic         record_valid,
  input  logic [431:0] record,
  input  logic         hold,
  output logic [3:0]   pointer,

  // host reads
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [31:0]  read_data,
  output logic         ready
);

  localparam int WORDS = 14;

  // Each slot has 16 words of 32 bits. Words 14 and 15 are never written and read as 0.
  (* no_rw_check *)
  logic [31:0] memory [256];

  initial
    for (int n = 0; n < 256; n++)
      memory[n] = '0;

  logic [447:0] buffer;
  logic         writing;
  logic [3:0]   word;
  logic [3:0]   slot;

  // Copy the record word by word, one every cycle.
  always_ff @(posedge clk_core)
    if (rst_config) begin
      writing <= 1'b0;
      word    <= '0;
      slot    <= '0;
    end else if (writing) begin
      word <= word + 1'b1;
      if (word == 4'(WORDS - 1)) begin
        writing <= 1'b0;
        slot    <= slot + 1'b1;
      end
    end else if (record_valid && !hold) begin
      writing <= 1'b1;
      word    <= '0;
    end

  // Shift the record out from its low word, which spares the memory's write
  // data a 14-way select
  always_ff @(posedge clk_core)
    if (!writing && record_valid)
      buffer <= {16'd0, record};
    else if (writing)
      buffer <= buffer >> 32;

  always_ff @(posedge clk_core)
    if (writing)
      memory[{slot, word}] <= buffer[31:0];

  assign pointer = slot;

  // read for the host
  always_ff @(posedge clk_core) begin
    read_data <= memory[read_address];
    ready     <= read && !ready;
  end

endmodule
