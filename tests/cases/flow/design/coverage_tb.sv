// Coverage data testbench

module coverage_tb;

  logic clk = 1'b0;
  logic data = 1'b0;
  logic reset = 1'b1;
  logic data_out;
  logic reset_out;
  logic clocked_reset;

  cdc_bit_sync synchronizer (.clk, .data_in (data), .data_out);
  cdc_reset_sync reset_synchronizer (.clk, .async_reset (reset), .sync_reset (reset_out), .clocked_reset);

  // one handshake on a single clock
  logic       start = 1'b0;
  logic       idle;
  logic       refused;
  logic       response;
  logic       request;
  logic       request_payload;
  logic [3:0] request_epoch;
  logic       acknowledge;
  logic       acknowledge_refused;
  logic [3:0] acknowledge_epoch;
  logic       acknowledge_payload;
  logic [3:0] epoch;
  logic       receiver_start;
  logic       payload;

  cdc_handshake_sender sender (
    .clk, .start, .start_payload (1'b1), .idle, .refused, .response,
    .request, .request_payload, .request_epoch, .acknowledge, .acknowledge_refused,
    .acknowledge_epoch, .acknowledge_payload, .receiver_epoch (epoch)
  );

  cdc_handshake_receiver receiver (
    .clk, .reset (reset_out), .request, .request_payload, .request_epoch, .acknowledge,
    .acknowledge_refused, .acknowledge_epoch, .acknowledge_payload, .epoch,
    .start (receiver_start), .payload, .finish (receiver_start), .finish_payload (payload)
  );

  always #5 clk = !clk;

  // toggle the input and send one request
  initial begin
    repeat (3) @(posedge clk);
    reset = 1'b0;
    repeat (4) begin
      @(posedge clk);
      data = !data;
    end
    repeat (4) @(posedge clk);
    start = 1'b1;
    @(posedge clk);
    start = 1'b0;
    repeat (12) @(posedge clk);
    $display("coverage_tb: data_out %b reset_out %b idle %b response %b", data_out, reset_out, idle, response);
    $finish;
  end

endmodule
