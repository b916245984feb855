// SPI slave

module spi_slave #(
  parameter logic [31:0] IDENTIFIER = 32'h544D4801,
  parameter logic [15:0] VERSION = {mht_pkg::RELEASE_MAJOR, mht_pkg::RELEASE_MINOR}
) (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  input  logic        board_reset,

  // domain status, asynchronous
  input  logic        pll_locked,
  input  logic        rst_core,
  input  logic        rst_tx,
  input  logic [3:0]  rst_capture,
  input  logic [15:0] pll_losses_gray,

  // RESET_CONTROL
  output logic        hold_core_reset,
  output logic        hold_tx_reset,
  output logic [3:0]  hold_capture_reset,

  // core access handshake
  output logic        access_request,
  output logic        access_write,
  output logic [23:0] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_request_epoch,
  input  logic        access_acknowledge,
  input  logic        access_refused,
  input  logic [3:0]  access_acknowledge_epoch,
  input  logic        access_bad_address,
  input  logic [31:0] access_read_data,
  input  logic [3:0]  access_epoch
);

  localparam logic [7:0] COMMAND_READ  = 8'h00;
  localparam logic [7:0] COMMAND_WRITE = 8'h80;

  localparam logic [7:0] STATUS_OK          = 8'h01;
  localparam logic [7:0] STATUS_IN_RESET    = 8'h02;
  localparam logic [7:0] STATUS_TIMEOUT     = 8'h03;
  localparam logic [7:0] STATUS_ABORTED     = 8'h04;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h05;
  localparam logic [7:0] STATUS_BAD_COMMAND = 8'h06;
  localparam logic [7:0] STATUS_BUSY        = 8'h07;

  // Chip select and the board reset pin reset the frame directly. Chip select falls at least half
  // a clock before the first rising edge, so no release synchronizer is needed and none can eat
  // the first bits of a frame.
  logic frame_reset;
  assign frame_reset = spi_cs_n || board_reset;

  assign spi_miso_enable = !spi_cs_n;

  // A board reset in mid-frame disarms the slave until chip select falls again, so the rest of
  // that frame is never decoded from a shifted bit count.
  logic armed;

  always_ff @(negedge spi_cs_n or posedge board_reset)
    if (board_reset)
      armed <= 1'b0;
    else
      armed <= 1'b1;

  // synchronize domain status
  logic       pll_locked_sync;
  logic       rst_core_sync;
  logic       rst_tx_sync;
  logic [3:0] rst_capture_sync;

  cdc_bit_sync #(.WIDTH(7), .INITIAL(7'b1111110)) status_synchronizer (
    .clk      (spi_sck),
    .data_in  ({rst_capture, rst_tx, rst_core, pll_locked}),
    .data_out ({rst_capture_sync, rst_tx_sync, rst_core_sync, pll_locked_sync})
  );

  // synchronize the Gray coded PLL loss count
  logic [15:0] losses_gray_sync;
  logic [15:0] losses;

  cdc_bit_sync #(.WIDTH(16)) loss_synchronizer (
    .clk      (spi_sck),
    .data_in  (pll_losses_gray),
    .data_out (losses_gray_sync)
  );

  always_comb
    for (int b = 0; b < 16; b++)
      losses[b] = ^(losses_gray_sync >> b);

  // handshake state
  logic        access_start;
  logic        access_idle;
  logic        access_refusal;
  logic        response_bad_address;
  logic [31:0] response_data;

  // shift in MOSI
  logic [6:0]  bit_count = '0;
  logic [62:0] incoming;
  logic [63:0] received;

  assign received = {incoming[62:0], spi_mosi};

  always_ff @(posedge spi_sck)
    incoming <= received[62:0];

  // find the launch points
  logic        launch_read;
  logic        launch_write;
  logic        launch;
  logic [23:0] launch_address;
  logic [31:0] launch_data;
  logic        launch_local;

  assign launch_read    = armed && bit_count == 7'd31 && received[31:24] == COMMAND_READ;
  assign launch_write   = armed && bit_count == 7'd63 && received[63:56] == COMMAND_WRITE;
  assign launch         = launch_read || launch_write;
  assign launch_address = launch_read ? received[23:0] : received[55:32];
  assign launch_data    = received[31:0];
  assign launch_local   = launch_address < 24'd16;

  assign access_start = launch && !launch_local && !rst_core_sync && access_idle;

  // serve local registers
  // The registers that take the core's answer keep their names, so that the crossing bounds can
  // name them. Synthesis otherwise names some of them after the nets that they drive.
  logic [5:0]  reset_control;
  (* keep *) logic [7:0] last_status;
  logic [31:0] local_value;

  logic [3:0] local_index;
  logic       local_known;
  assign local_index = launch_address[3:0];
  assign local_known = local_index <= 4'd4;

  always_comb
    case (local_index)
      4'd0:    local_value = IDENTIFIER;
      4'd1:    local_value = {16'd0, last_status, 1'b0, rst_capture_sync, rst_tx_sync, rst_core_sync,
                              pll_locked_sync};
      4'd2:    local_value = {26'd0, reset_control};
      4'd3:    local_value = {16'd0, losses};
      4'd4:    local_value = {16'd0, VERSION};
      default: local_value = 32'd0;
    endcase

  assign hold_core_reset    = reset_control[0];
  assign hold_tx_reset      = reset_control[1];
  assign hold_capture_reset = reset_control[5:2];

  // resolve the core answer
  logic [7:0] resolved_status;

  always_comb
    if (access_refusal)
      resolved_status = STATUS_ABORTED;
    else if (response_bad_address)
      resolved_status = STATUS_BAD_ADDRESS;
    else
      resolved_status = STATUS_OK;

  // track the frame
  // The frame registers take their reset values at configuration too, because chip select can
  // sit high from power-up, so their asynchronous reset may never see an edge before a frame.
  logic        frame_read = 1'b0;
  logic        frame_core = 1'b0;
  logic        frame_waiting = 1'b0;
  (* keep *) logic [7:0]  frame_status = STATUS_BAD_COMMAND;
  (* keep *) logic [31:0] frame_data = '0;
  logic        decide;
  logic [7:0]  decided_status;
  logic [31:0] decided_data;
  (* keep *) logic [39:0] outgoing = '0;

  assign decide = armed && (frame_read ? bit_count == 7'd39 : bit_count == 7'd71);

  always_comb begin
    decided_status = frame_status;
    decided_data   = frame_data;
    if (frame_waiting) begin
      decided_status = access_idle ? resolved_status : STATUS_TIMEOUT;
      decided_data   = access_idle && resolved_status == STATUS_OK ? response_data : 32'd0;
    end
  end

  always_ff @(posedge spi_sck or posedge frame_reset)
    if (frame_reset) begin
      bit_count     <= '0;
      frame_read    <= 1'b0;
      frame_core    <= 1'b0;
      frame_waiting <= 1'b0;
      frame_status  <= STATUS_BAD_COMMAND;
      frame_data    <= '0;
      outgoing      <= '0;
    end else begin
      if (bit_count != 7'd80)
        bit_count <= bit_count + 1'b1;
      outgoing <= outgoing << 1;

      if (bit_count == 7'd31)
        frame_read <= launch_read;

      // launch or refuse
      if (launch) begin
        frame_core <= !launch_local;
        if (launch_local) begin
          frame_data   <= launch_read ? local_value : 32'd0;
          frame_status <= (launch_read && local_known) || launch_address == 24'd2 ? STATUS_OK : STATUS_BAD_ADDRESS;
        end else if (rst_core_sync)
          frame_status <= STATUS_IN_RESET;
        else if (!access_idle)
          frame_status <= STATUS_BUSY;
        else
          frame_waiting <= 1'b1;
      end

      // decide at the end of the turnaround
      if (decide)
        outgoing <= frame_read ? {decided_data, decided_status} : {decided_status, 32'd0};
    end

  always_ff @(negedge spi_sck or posedge frame_reset)
    if (frame_reset)
      spi_miso <= 1'b0;
    else
      spi_miso <= outgoing[39];

  // An access stays outstanding across frames until acknowledged, so a late answer still reaches
  // STATUS.
  logic outstanding;

  always_ff @(posedge spi_sck or posedge board_reset)
    if (board_reset) begin
      reset_control <= '0;
      last_status   <= '0;
      outstanding   <= 1'b0;
    end else begin
      if (outstanding && access_idle) begin
        outstanding <= 1'b0;
        last_status <= resolved_status;
      end
      if (access_start)
        outstanding <= 1'b1;

      if (launch_write && launch_address == 24'd2)
        reset_control <= launch_data[5:0];

      if (decide && frame_core && decided_status != STATUS_BUSY)
        last_status <= decided_status;
    end

  cdc_handshake_sender #(
    .REQUEST_WIDTH  (57),
    .RESPONSE_WIDTH (33),
    .EPOCH_WIDTH    (4)
  ) access_sender (
    .clk                 (spi_sck),
    .start               (access_start),
    .start_payload       ({launch_write, launch_address, launch_write ? launch_data : 32'd0}),
    .idle                (access_idle),
    .refused             (access_refusal),
    .response            ({response_bad_address, response_data}),
    .request             (access_request),
    .request_payload     ({access_write, access_address, access_write_data}),
    .request_epoch       (access_request_epoch),
    .acknowledge         (access_acknowledge),
    .acknowledge_refused (access_refused),
    .acknowledge_epoch   (access_acknowledge_epoch),
    .acknowledge_payload ({access_bad_address, access_read_data}),
    .receiver_epoch      (access_epoch)
  );

endmodule
