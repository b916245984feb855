// SPI host

`timescale 1ps/1ps

module spi_host #(
  parameter real HALF_PERIOD_PS = 25650.0
) (
  output logic sck = 1'b0,
  output logic cs_n = 1'b1,
  output logic mosi = 1'b0,
  input  logic miso
);

  localparam int FRAME_BITS = 80;
  localparam int LAUNCH_BIT = 64;

  // Frame bookkeeping
  longint frames = 0;
  real    last_launch_ps = 0.0;
  real    last_start_ps = 0.0;

  // Time from the start of a frame to the launch of a write
  function automatic real launch_offset_ps();
    return HALF_PERIOD_PS + 2.0 * HALF_PERIOD_PS * (LAUNCH_BIT - 1);
  endfunction

  // Time from the start of a frame to the start of the next, chip select gap included
  function automatic real frame_ps();
    return HALF_PERIOD_PS * real'(2 * FRAME_BITS + 3);
  endfunction

  // Run one 80-clock frame, mode 0, most significant bit first
  task automatic transfer(input logic [7:0] command, input logic [23:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic [7:0] status);
    logic [79:0] outgoing;
    logic [79:0] incoming;
    outgoing = {command, address, data, 16'h0000};
    incoming = '0;
    last_start_ps = $realtime;
    cs_n = 1'b0;
    mosi = outgoing[79];
    #(HALF_PERIOD_PS);
    for (int i = 0; i < FRAME_BITS; i++) begin
      mosi = outgoing[79 - i];
      if (i > 0)
        #(HALF_PERIOD_PS);
      sck = 1'b1;
      incoming[79 - i] = miso;
      if (i == LAUNCH_BIT - 1 && command == 8'h80)
        last_launch_ps = $realtime;
      if (i == 31 && command == 8'h00)
        last_launch_ps = $realtime;
      #(HALF_PERIOD_PS);
      sck = 1'b0;
    end

    // Leave one full period with chip select high
    #(HALF_PERIOD_PS);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2.0 * HALF_PERIOD_PS);
    frames++;
    read_data = incoming[39:8];
    status = incoming[7:0];
  endtask

endmodule
