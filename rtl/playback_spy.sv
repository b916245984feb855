// Playback and input spy memories

module playback_spy (
  input  logic              clk_core,
  input  logic [1:0]        pass,
  input  logic              bcr_sample,

  input  logic [10:0]       playback_address,
  output logic [3:0][87:0]  playback_towers,

  input  logic              spy_write,
  input  logic [10:0]       spy_address,
  input  logic [3:0][87:0]  spy_towers,

  input  logic              host_request,
  input  logic              host_write,
  input  logic [15:0]       host_address,
  input  logic [31:0]       host_write_data,
  output logic              host_done,
  output logic [31:0]       host_read_data
);

  // serve the host in pass 2, after the feed has taken its word
  logic [11:0][31:0]     playback_held;
  logic [11:0][31:0]     spy_held;
  logic [3:0][31:0]      link_word;
  logic [3:0][31:0]      link_word_chosen;
  logic                  host_read_picked;
  logic                  host_read_held;
  logic [1:0]            read_link;
  logic [2:0]            read_playback_word;
  logic [2:0]            read_spy_word;

  logic        host_pending;
  logic        host_pending_write;
  logic [15:0] host_pending_address;
  logic [31:0] host_pending_data;
  logic        host_slot;
  logic        host_read_issued;
  logic        host_is_spy;
  logic [1:0]  host_link;
  logic [1:0]  host_word;
  logic [10:0] host_entry;

  assign host_slot = host_pending && pass == 2'd2;
  assign host_is_spy = host_pending_address[15];
  assign host_link = host_pending_address[14:13];
  assign host_entry = host_pending_address[12:2];
  assign host_word = host_pending_address[1:0];

  always_ff @(posedge clk_core) begin
    host_done <= 1'b0;
    host_read_issued <= 1'b0;
    if (host_request) begin
      host_pending <= 1'b1;
      host_pending_write <= host_write;
      host_pending_address <= host_address;
      host_pending_data <= host_write_data;
    end else if (host_slot) begin
      host_pending <= 1'b0;
      if (host_pending_write)
        host_done <= 1'b1;
      else
        host_read_issued <= 1'b1;
    end
    host_read_held <= host_read_issued;
    host_read_picked <= host_read_held;

    // pick the word in each link, then the link
    if (host_read_held)
      link_word <= link_word_chosen;
    if (host_read_picked) begin
      host_done <= 1'b1;
      host_read_data <= link_word[read_link];
    end
  end

  initial host_pending = 1'b0;

  // select with one-hot registers, word 3 has no select and reads as 0
  always_ff @(posedge clk_core) begin
    if (host_slot) begin
      read_link <= host_link;
      for (int word = 0; word < 3; word++) begin
        read_playback_word[word] <= !host_is_spy && host_word == 2'(word);
        read_spy_word[word] <= host_is_spy && host_word == 2'(word);
      end
    end
  end

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_word_chosen[link] = 32'd0;
      for (int word = 0; word < 3; word++)
        link_word_chosen[link] = link_word_chosen[link]
                               | (playback_held[3 * link + word] & {32{read_playback_word[word]}})
                               | (spy_held[3 * link + word] & {32{read_spy_word[word]}});
    end
  end

  // register the playback write enables for the next host slot
  // The enables reach blocks all over the die, so each one comes straight from a register that
  // takes the request state and the pass of the coming cycle. The coming pass is 2 exactly when
  // the pass is 1 and no BCR edge restarts the passes, so the enables are formed from the pass,
  // and the BCR sample, which comes from the I/O cell at the pin, enters only the last gate of
  // each enable. The edge is found against a register of the feed's own.
  logic            slot_next;
  logic            write_next;
  /* verilator lint_off UNUSEDSIGNAL */
  // The entry bits are not needed to pick the memory.
  logic [15:0]     address_next;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic [11:0] playback_write_early;
  (* keep *) logic        bcr_before;
  logic            bcr_rise;
  logic [11:0]     playback_write;

  always_comb begin
    slot_next = (host_request || (host_pending && !host_slot)) && pass == 2'd1;
    write_next = host_request ? host_write : host_pending_write;
    address_next = host_request ? host_address : host_pending_address;
    for (int link = 0; link < 4; link++)
      for (int word = 0; word < 3; word++)
        playback_write_early[3 * link + word] = slot_next && write_next
                                              && address_next[15:13] == {1'b0, 2'(link)}
                                              && address_next[1:0] == 2'(word);
  end

  assign bcr_rise = bcr_sample && !bcr_before;

  always_ff @(posedge clk_core) begin
    bcr_before <= bcr_sample;
    playback_write <= playback_write_early & {12{!bcr_rise}};
  end

  initial begin
    bcr_before = 1'b0;
    playback_write = '0;
  end

  // one 2048 x 32 memory per link, word and direction
  for (genvar link = 0; link < 4; link++) begin : gen_link
    for (genvar word = 0; word < 3; word++) begin : gen_word
      logic [10:0] playback_read_address;

      assign playback_read_address = (pass == 2'd0) ? playback_address : host_entry;

      playback_spy_block #(
        .WIDTH (32)
      ) playback_memory (
        .clk_core,
        .write_enable (playback_write[3 * link + word]),
        .write_address (host_entry),
        .write_data (host_pending_data),
        .read_address (playback_read_address),
        .read_data (playback_held[3 * link + word])
      );

      // word 2 holds three towers, and its top byte reads as 0
      if (word == 2) begin : gen_short
        logic [23:0] spy_short;

        playback_spy_block #(
          .WIDTH (24)
        ) spy_memory (
          .clk_core,
          .write_enable (spy_write),
          .write_address (spy_address),
          .write_data (spy_towers[link][87:64]),
          .read_address (host_entry),
          .read_data (spy_short)
        );

        assign spy_held[3 * link + word] = {8'd0, spy_short};
      end else begin : gen_full
        playback_spy_block #(
          .WIDTH (32)
        ) spy_memory (
          .clk_core,
          .write_enable (spy_write),
          .write_address (spy_address),
          .write_data (spy_towers[link][32*word +: 32]),
          .read_address (host_entry),
          .read_data (spy_held[3 * link + word])
        );
      end
    end

    assign playback_towers[link] = {playback_held[3 * link + 2][23:0], playback_held[3 * link + 1],
                                    playback_held[3 * link]};
  end

endmodule

// Block memory with registered output

/* verilator lint_off DECLFILENAME */
module playback_spy_block #(
  parameter int WIDTH = 32
) (
  input  logic             clk_core,
  input  logic             write_enable,
  input  logic [10:0]      write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [10:0]      read_address,
  output logic [WIDTH-1:0] read_data
);

  // Instantiate the blocks directly, because synthesis does not use their output registers.
  // The output register gives a word one cycle after its read, as a fabric register behind
  // the block would, but its short clock-to-output delay leaves the cycle for the route.
  localparam int BLOCKS = (WIDTH + 8) / 9;

  logic [9*BLOCKS-1:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9*BLOCKS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = (9 * BLOCKS)'(write_data);
  assign read_data = read_word[WIDTH-1:0];

  for (genvar block = 0; block < BLOCKS; block++) begin : gen_block
    logic [8:0] block_in;
    logic [8:0] block_out;

    assign block_in = write_word[9*block +: 9];
    assign read_word[9*block +: 9] = block_out;

    // Port A writes and port B reads, 2048 words of 9 bits each. The output pins of port A and
    // the upper half of port B are left open.
    /* verilator lint_off PINMISSING */
    DP16KD #(
      .DATA_WIDTH_A (9),
      .DATA_WIDTH_B (9),
      .REGMODE_A ("NOREG"),
      .REGMODE_B ("OUTREG"),
      .RESETMODE ("SYNC"),
      .WRITEMODE_A ("NORMAL"),
      .WRITEMODE_B ("NORMAL"),
      .CSDECODE_A ("0b000"),
      .CSDECODE_B ("0b000"),
      .GSR ("DISABLED")
    ) memory (
      .CLKA (clk_core), .CEA (1'b1), .OCEA (1'b1), .WEA (write_enable), .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (write_address[10]), .ADA12 (write_address[9]), .ADA11 (write_address[8]),
      .ADA10 (write_address[7]), .ADA9 (write_address[6]), .ADA8 (write_address[5]),
      .ADA7 (write_address[4]), .ADA6 (write_address[3]), .ADA5 (write_address[2]),
      .ADA4 (write_address[1]), .ADA3 (write_address[0]), .ADA2 (1'b0), .ADA1 (1'b0), .ADA0 (1'b0),
      .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0),
      .DIA11 (1'b0), .DIA10 (1'b0), .DIA9 (1'b0),
      .DIA8 (block_in[8]), .DIA7 (block_in[7]), .DIA6 (block_in[6]), .DIA5 (block_in[5]),
      .DIA4 (block_in[4]), .DIA3 (block_in[3]), .DIA2 (block_in[2]), .DIA1 (block_in[1]),
      .DIA0 (block_in[0]),
      .CLKB (clk_core), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (read_address[10]), .ADB12 (read_address[9]), .ADB11 (read_address[8]),
      .ADB10 (read_address[7]), .ADB9 (read_address[6]), .ADB8 (read_address[5]),
      .ADB7 (read_address[4]), .ADB6 (read_address[3]), .ADB5 (read_address[2]),
      .ADB4 (read_address[1]), .ADB3 (read_address[0]), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
      .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
      .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
      .DOB8 (block_out[8]), .DOB7 (block_out[7]), .DOB6 (block_out[6]), .DOB5 (block_out[5]),
      .DOB4 (block_out[4]), .DOB3 (block_out[3]), .DOB2 (block_out[2]), .DOB1 (block_out[1]),
      .DOB0 (block_out[0])
    );
    /* verilator lint_on PINMISSING */
  end

endmodule
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
// Block memory cell for synthesis

// The black-box library of the synthesis tool has no declaration of this cell, so its
// parameters and pins are declared here. Simulation takes the model of the cell instead.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter GSR = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
