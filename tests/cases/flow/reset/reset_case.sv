// Reset assertion test designs

module case_reset_sync (
  input  logic clk,
  input  logic async_reset,
  output logic sync_reset
);

  (* async_reg = "true" *) logic [1:0] stage = 2'b11;

  always_ff @(posedge clk or posedge async_reset)
    if (async_reset)
      stage <= 2'b11;
    else
      stage <= {stage[0], 1'b0};

  assign sync_reset = stage[1];

endmodule

module reset_enable #(
  parameter bit CLOCKED = 1'b0
) (
  input  logic       clk_core,
  input  logic       board_rst_n,
  input  logic       finishing,
  input  logic [7:0] value,
  output logic [7:0] setting,
  output logic [7:0] count,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic [7:0] frame
);

  logic reset_held;
  logic rst_core;

  case_reset_sync core_reset (.clk (clk_core), .async_reset (!board_rst_n), .sync_reset (reset_held));

  // assert on the clock as well
  if (CLOCKED) begin : gen_clocked
    (* async_reg = "true" *) logic [1:0] settle = 2'b11;

    always_ff @(posedge clk_core)
      settle <= {settle[0], reset_held};

    assign rst_core = settle[1];
  end else begin : gen_held
    assign rst_core = reset_held;
  end

  // count the finished writes
  always_ff @(posedge clk_core)
    if (rst_core)
      count <= '0;
    else if (finishing)
      count <= count + 8'd1;

  // commit the setting outside reset
  // The core reset does not clear the setting, so with the held reset the setting and the count
  // can disagree about a write that finishes as the reset asserts.
  logic commit;

  assign commit = finishing && !rst_core;

  always_ff @(posedge clk_core)
    if (commit)
      setting <= value;

  // shift a frame on spi_sck, cleared by chip select
  logic [3:0] bit_count;

  always_ff @(posedge spi_sck or posedge spi_cs_n)
    if (spi_cs_n)
      bit_count <= '0;
    else
      bit_count <= bit_count + 4'd1;

  always_ff @(posedge spi_sck)
    if (bit_count < 4'd8)
      frame <= {frame[6:0], spi_mosi};

endmodule

module reset_clear (
  input  logic       clk_core,
  input  logic       board_rst_n,
  input  logic       frame_clear,
  input  logic       data_in,
  output logic [7:0] shift
);

  logic rst_core;

  case_reset_sync core_reset (.clk (clk_core), .async_reset (!board_rst_n), .sync_reset (rst_core));

  // clear on the frame pin at once and on the core reset at the clock
  // The frame pin takes the flip-flop's reset input, so the core reset reaches the data input.
  always_ff @(posedge clk_core or posedge frame_clear)
    if (frame_clear)
      shift <= '0;
    else if (rst_core)
      shift <= '0;
    else
      shift <= {shift[6:0], data_in};

endmodule

module reset_ebr (
  input  logic        clk_core,
  input  logic        board_rst_n,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [17:0] data,
  output logic [17:0] read_data
);

  logic rst_core;

  case_reset_sync core_reset (.clk (clk_core), .async_reset (!board_rst_n), .sync_reset (rst_core));

  // take the request
  logic        write_held;
  logic [8:0]  address_held;
  logic [17:0] data_held;

  always_ff @(posedge clk_core) begin
    write_held <= write;
    address_held <= address;
    data_held <= data;
  end

  // write outside reset
  logic [17:0] memory [0:511];

  always_ff @(posedge clk_core) begin
    if (write_held && !rst_core)
      memory[address_held] <= data_held;
    read_data <= memory[address_held];
  end

endmodule
