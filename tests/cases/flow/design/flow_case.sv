// Flow script test design

module flow_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  (* async_reg = "true" *) logic [1:0] stage = 2'b00;

  always_ff @(posedge clk)
    stage <= {stage[0], data_in};

  assign data_out = stage[1];

endmodule

module flow_reset_sync (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  (* async_reg = "true" *) logic [1:0] stage = 2'b11;

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in)
      stage <= 2'b11;
    else
      stage <= {stage[0], 1'b0};

  assign reset_out = stage[1];

endmodule

module flow_receiver (
  input  logic        clk_capture,
  input  logic        rst_capture,
  input  logic [3:0]  line_pin,
  input  logic        clk_core,
  input  logic [11:0] orbit_length,
  input  logic        orbit_toggle,
  input  logic [6:0]  read_address,
  output logic [35:0] read_data,
  output logic [7:0]  history_out,
  output logic        locked
);

  // capture four lines on both edges
  logic [3:0] rise;
  logic [3:0] fall;

  for (genvar line = 0; line < 4; line++) begin : gen_line
    IDDRX1F capture (
      .D (line_pin[line]),
      .SCLK (clk_capture),
      .RST (rst_capture),
      .Q0 (rise[line]),
      .Q1 (fall[line])
    );
  end

  // take the orbit length on the synchronized toggle
  logic        toggle_sync;
  logic        toggle_seen;
  logic [11:0] orbit_held;

  flow_sync orbit_synchronizer (.clk (clk_capture), .data_in (orbit_toggle), .data_out (toggle_sync));

  always_ff @(posedge clk_capture) begin
    toggle_seen <= toggle_sync;
    if (toggle_sync != toggle_seen)
      orbit_held <= orbit_length;
  end

  // assemble words and check them
  logic [35:0] word;
  logic [7:0]  check;
  logic [6:0]  write_address;
  logic [11:0] bunch;

  always_ff @(posedge clk_capture) begin
    if (rst_capture) begin
      word <= '0;
      check <= '0;
      write_address <= '0;
      bunch <= '0;
      locked <= 1'b0;
    end else begin
      word <= {word[27:0], rise, fall};
      check <= {check[6:0], ^word} ^ {8{check[7]}} & 8'h07;
      write_address <= write_address + 7'd1;
      bunch <= (bunch == orbit_held) ? 12'd0 : bunch + 12'd1;
      if (check == 8'h00 && bunch == 12'd0)
        locked <= 1'b1;
    end
  end

  // alignment buffer
  logic [35:0] buffer [0:127];

  always_ff @(posedge clk_capture)
    buffer[write_address] <= word ^ {bunch, bunch, bunch};

  always_ff @(posedge clk_core)
    read_data <= buffer[read_address];

  // check history in distributed memory
  logic [7:0] history [0:15];
  logic [7:0] history_word;

  always_ff @(posedge clk_capture)
    history[write_address[3:0]] <= check;

  always_ff @(posedge clk_core)
    history_word <= history[read_address[3:0]];

  assign history_out = history_word;

endmodule

module flow_engine (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [35:0] column,
  output logic [15:0] jet
);

  // slide a window of four columns
  logic [35:0] window [4];
  logic [11:0] sum [3];
  logic [11:0] best;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      for (int k = 0; k < 4; k++)
        window[k] <= '0;
      best <= '0;
    end else begin
      window[0] <= column;
      for (int k = 1; k < 4; k++)
        window[k] <= window[k-1];
      best <= (sum[0] > sum[1]) ? ((sum[0] > sum[2]) ? sum[0] : sum[2])
                                : ((sum[1] > sum[2]) ? sum[1] : sum[2]);
    end

    // The sums stay outside the reset branch. The core reset asserts without a clock, so it
    // must not enable a register that it does not clear.
    for (int k = 0; k < 3; k++)
      sum[k] <= window[0][12*k +: 12] + window[1][12*k +: 12] + window[2][12*k +: 12]
              + window[3][12*k +: 12];
  end

  assign jet = {4'd0, best};

endmodule

module flow_lane (
  input  logic        clk_core,
  input  logic [15:0] jet_in,
  input  logic [15:0] factor,
  output logic [17:0] jet_out
);

  logic [15:0] jet_reg;
  logic [31:0] product;

  always_ff @(posedge clk_core) begin
    jet_reg <= jet_in;
    product <= jet_reg * factor;
    jet_out <= product[31:14];
  end

endmodule

module flow_sorter (
  input  logic        clk_core,
  input  logic [17:0] jet_in [2],
  output logic [17:0] leading [4]
);

  // insert two jets per cycle
  logic [17:0] stage_one [4];

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++)
      stage_one[k] <= (jet_in[0] > leading[k]) ? jet_in[0] : leading[k];
    for (int k = 0; k < 4; k++)
      leading[k] <= (jet_in[1] > stage_one[k]) ? jet_in[1] : stage_one[k];
  end

endmodule

module flow_sums (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [17:0] jet_in [2],
  output logic [23:0] total
);

  always_ff @(posedge clk_core)
    if (rst_core)
      total <= '0;
    else
      total <= total + jet_in[0] + jet_in[1];

endmodule

module flow_transmitter (
  input  logic        clk_tx,
  input  logic        eclk_tx,
  input  logic        gearbox_reset,
  input  logic [23:0] transmit_word,
  output logic [5:0]  tx_data,
  output logic        tx_clk
);

  // take the word from clk_core at the designed phase
  logic [23:0] word;

  always_ff @(posedge clk_tx)
    word <= transmit_word;

  for (genvar pair = 0; pair < 6; pair++) begin : gen_pair
    ODDRX2F serializer (
      .D0 (word[4*pair]),
      .D1 (word[4*pair + 1]),
      .D2 (word[4*pair + 2]),
      .D3 (word[4*pair + 3]),
      .ECLK (eclk_tx),
      .SCLK (clk_tx),
      .RST (gearbox_reset),
      .Q (tx_data[pair])
    );
  end

  ODDRX2F clock_serializer (
    .D0 (1'b1),
    .D1 (1'b0),
    .D2 (1'b1),
    .D3 (1'b0),
    .ECLK (eclk_tx),
    .SCLK (clk_tx),
    .RST (gearbox_reset),
    .Q (tx_clk)
  );

endmodule

module flow_control (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        pll_lock,
  input  logic        clk_core,
  input  logic        rst_core,
  output logic [11:0] orbit_length,
  output logic [15:0] factor
);

  // shift the frame in on spi_sck
  logic [15:0] shift;
  logic [3:0]  bit_count;
  logic        request = 1'b0;
  logic [15:0] payload = '0;
  logic        lock_sync;

  flow_sync lock_synchronizer (.clk (spi_sck), .data_in (pll_lock), .data_out (lock_sync));

  always_ff @(posedge spi_sck) begin
    if (spi_cs_n) begin
      bit_count <= '0;
    end else begin
      shift <= {shift[14:0], spi_mosi};
      bit_count <= bit_count + 4'd1;
      if (bit_count == 4'd15) begin
        request <= !request;
        payload <= {shift[14:0], spi_mosi};
      end
    end
  end

  // perform the access on clk_core
  logic request_sync;
  logic seen;
  logic acknowledge = 1'b0;
  logic [15:0] answer;

  flow_sync request_synchronizer (.clk (clk_core), .data_in (request), .data_out (request_sync));

  always_ff @(posedge clk_core) begin
    seen <= request_sync;
    if (request_sync != seen) begin
      factor <= payload;
      orbit_length <= payload[11:0];
      answer <= {payload[7:0], payload[15:8]};
      acknowledge <= request_sync;
    end
  end

  // return the answer on spi_sck
  logic acknowledge_sync;
  logic [15:0] read_shift;

  flow_sync acknowledge_synchronizer (.clk (spi_sck), .data_in (acknowledge), .data_out (acknowledge_sync));

  always_ff @(negedge spi_sck)
    if (acknowledge_sync == request)
      read_shift <= answer;
    else
      read_shift <= {read_shift[14:0], lock_sync};

  assign spi_miso = read_shift[15];

endmodule

module flow_case (
  input  logic       bunch_clk,
  input  logic       bcr,
  input  logic [3:0] link0_data,
  output logic [5:0] tx_data,
  output logic       tx_clk,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       board_rst_n,
  output logic [2:0] status_led
);

  // clocks from the bunch clock
  logic clk_core;
  logic clk_capture;
  logic clk_edge;
  logic eclk_tx;
  logic clk_tx;
  logic pll_lock;

  (* FREQUENCY_PIN_CLKI = "40" *)
  (* FREQUENCY_PIN_CLKOP = "120" *)
  (* FREQUENCY_PIN_CLKOS = "240" *)
  (* FREQUENCY_PIN_CLKOS2 = "160" *)
  EHXPLLL #(
    .PLLRST_ENA ("DISABLED"),
    .INTFB_WAKE ("DISABLED"),
    .STDBY_ENABLE ("DISABLED"),
    .DPHASE_SOURCE ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV (1),
    .CLKFB_DIV (3),
    .FEEDBK_PATH ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV (4),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV (2),
    .CLKOS_CPHASE (1),
    .CLKOS_FPHASE (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV (3),
    .CLKOS2_CPHASE (1),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("DISABLED"),
    .CLKOS3_DIV (4),
    .CLKOS3_CPHASE (1),
    .CLKOS3_FPHASE (0)
  ) pll (
    .CLKI (bunch_clk),
    .CLKFB (clk_core),
    .PHASESEL1 (1'b0),
    .PHASESEL0 (1'b0),
    .PHASEDIR (1'b0),
    .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST (1'b0),
    .ENCLKOP (1'b0),
    .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0),
    .ENCLKOS3 (1'b0),
    .CLKOP (clk_core),
    .CLKOS (clk_edge),
    .CLKOS2 (clk_capture),
    .CLKOS3 (),
    .LOCK (pll_lock),
    .INTLOCK (),
    .REFCLK (),
    .CLKINTFB ()
  );

  // edge clock and divided transmitter clock
  logic eclk_stop;
  logic divider_reset;
  logic gearbox_reset;

  ECLKSYNCB edge_sync (.ECLKI (clk_edge), .STOP (eclk_stop), .ECLKO (eclk_tx));

  CLKDIVF #(.DIV ("2.0")) tx_divider (
    .CLKI (eclk_tx),
    .RST (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX (clk_tx)
  );

  // domain resets
  logic rst_core;
  logic rst_capture;
  logic rst_tx;

  flow_reset_sync core_reset (.clk (clk_core), .reset_in (!board_rst_n || !pll_lock), .reset_out (rst_core));
  flow_reset_sync capture_reset (.clk (clk_capture), .reset_in (!board_rst_n || !pll_lock), .reset_out (rst_capture));
  flow_reset_sync tx_reset (.clk (clk_tx), .reset_in (!board_rst_n || !pll_lock), .reset_out (rst_tx));

  // phase measurement on both clk_core edges
  logic tx_toggle = 1'b0;
  logic fall_sample;
  logic rise_sample;
  logic fall_held;
  logic [5:0] wait_count;

  always_ff @(posedge clk_tx)
    tx_toggle <= rst_tx ? 1'b0 : !tx_toggle;

  always_ff @(negedge clk_core)
    fall_sample <= tx_toggle;

  always_ff @(posedge clk_core) begin
    fall_held <= fall_sample;
    rise_sample <= tx_toggle;
    if (rst_core) begin
      wait_count <= '0;
      eclk_stop <= 1'b1;
      divider_reset <= 1'b1;
      gearbox_reset <= 1'b1;
    end else begin
      wait_count <= wait_count + 6'd1;
      divider_reset <= wait_count < 6'd16;
      eclk_stop <= wait_count < 6'd24;
      gearbox_reset <= fall_held != rise_sample;
    end
  end

  // bunch counter reset input register
  logic bcr_sample;

  always_ff @(posedge clk_core)
    bcr_sample <= bcr;

  // registers
  logic [11:0] orbit_length;
  logic [15:0] factor;

  flow_control control (
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .pll_lock,
    .clk_core, .rst_core, .orbit_length, .factor
  );

  // link receiver
  logic [6:0]  read_address;
  logic [35:0] read_data;
  logic        link_locked;
  logic        locked_sync;
  logic        orbit_toggle;
  logic [7:0]  history;

  for (genvar link = 0; link < 1; link++) begin : gen_link
    flow_receiver receiver (
      .clk_capture, .rst_capture, .line_pin (link0_data), .clk_core,
      .orbit_length, .orbit_toggle, .read_address, .read_data, .history_out (history),
      .locked (link_locked)
    );

    flow_sync locked_synchronizer (.clk (clk_core), .data_in (link_locked), .data_out (locked_sync));
  end

  // column feed
  logic [35:0] column;

  always_ff @(posedge clk_core) begin : feed
    if (rst_core || bcr_sample) begin
      read_address <= '0;
      orbit_toggle <= 1'b0;
    end else begin
      read_address <= read_address + 7'd1;
      if (read_address == 7'd127)
        orbit_toggle <= !orbit_toggle;
    end
    column <= read_data ^ {28'd0, history};
  end

  // engines and lanes
  logic [15:0] jet [2];
  logic [17:0] calibrated [2];

  for (genvar engine = 0; engine < 2; engine++) begin : gen_engine
    flow_engine engine_unit (
      .clk_core, .rst_core,
      .column (engine == 0 ? column : {column[17:0], column[35:18]}),
      .jet (jet[engine])
    );

    for (genvar lane = 0; lane < 1; lane++) begin : gen_lane
      flow_lane lane_unit (.clk_core, .jet_in (jet[engine]), .factor, .jet_out (calibrated[engine]));
    end
  end

  // sorter and sums
  logic [17:0] leading [4];
  logic [23:0] total;

  flow_sorter sorter (.clk_core, .jet_in (calibrated), .leading);
  flow_sums sums (.clk_core, .rst_core, .jet_in (calibrated), .total);

  // record builder
  logic [23:0] record_word;

  always_ff @(posedge clk_core) begin : builder
    record_word <= total ^ {leading[0][11:0], leading[1][11:0]} ^ {leading[2][11:0], leading[3][11:0]};
  end

  flow_transmitter transmitter (
    .clk_tx, .eclk_tx, .gearbox_reset, .transmit_word (record_word), .tx_data, .tx_clk
  );

  assign status_led = {locked_sync, pll_lock, !rst_core};

endmodule
