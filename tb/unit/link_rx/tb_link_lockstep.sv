// Phase loop and framing against reference copies

`timescale 1ps/1ps

module tb_link_lockstep;

  localparam int LINES = 25;
  localparam int MAX_BCS = 131072;
  localparam longint BIT_TIME = 6250;

  int passed = 0;
  int failed = 0;
  int cycles = 600000;
  string case_dir = "build/link_rx/lockstep/case";

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  logic clk_capture = 1'b0;

  always #3125 clk_capture = !clk_capture;

  // phase loops on random lines
  logic             phase_reset = 1'b1;
  logic [LINES-1:0] line_pin = '0;
  logic             restart = 1'b0;
  logic             recenter = 1'b0;
  logic [1:0]       recentered;
  logic [1:0]       trained;
  logic [1:0]       lines_converged;
  logic [1:0][4:0]  lines_idle;
  logic [1:0][LINES-1:0] line_bit;

  link_phase phase (
    .clk_capture,
    .rst_capture     (phase_reset),
    .line_pin,
    .restart,
    .recenter,
    .recentered      (recentered[0]),
    .trained         (trained[0]),
    .lines_converged (lines_converged[0]),
    .lines_idle      (lines_idle[0]),
    .line_bit        (line_bit[0])
  );

  link_phase_reference phase_reference (
    .clk_capture,
    .rst_capture     (phase_reset),
    .line_pin,
    .restart,
    .recenter,
    .recentered      (recentered[1]),
    .trained         (trained[1]),
    .lines_converged (lines_converged[1]),
    .lines_idle      (lines_idle[1]),
    .line_bit        (line_bit[1])
  );

  // Drive every line with random bits, each with its own skew that drifts at its own rate and
  // turns back at 2.5 ns, so the loops step, swap samples and jump. Line 1 follows the frame
  // line half a bit late, so it samples in the other slot at nearly the frame line's delay,
  // and its visit right after the frame line's often sees the frame line's delay cross its own.
  longint frame_skew = 0;

  for (genvar n = 0; n < LINES; n++) begin : drive
    initial begin
      longint skew;
      longint rate;
      longint wander;
      longint when;
      skew = longint'($urandom_range(5000, 0)) - 2500;
      rate = longint'($urandom_range(12, 0)) - 6;
      wander = 0;
      for (longint i = 0; ; i++) begin
        skew = skew + rate;
        if (skew > 2500 || skew < -2500)
          rate = -rate;
        if ($urandom_range(20000, 0) == 0)
          rate = longint'($urandom_range(12, 0)) - 6;
        if (n == LINES - 1)
          frame_skew = skew;
        if (n == 1) begin
          wander = wander + longint'($urandom_range(2, 0)) - 1;
          if (wander > 150 || wander < -150)
            wander = 0;
          skew = frame_skew + BIT_TIME / 2 + wander;
        end
        when = 100000 + BIT_TIME * i + skew;
        if (when > $time)
          #(when - $time);
        line_pin[n] = n == LINES - 1 ? 1'(i % 4 < 2) : 1'($urandom);
      end
    end
  end

  // framing on the case's words, with bit errors and slips
  logic [24:0] link_words [MAX_BCS][4];
  int          bc_total = 0;
  logic        frame_reset = 1'b1;
  logic [24:0] frame_bit = '0;
  logic        host_retrain = 1'b0;
  logic        trained_in = 1'b0;
  logic        recentered_in = 1'b0;
  logic [11:0] orbit_length = 12'd3564;
  logic [1:0]       frame_recenter;
  logic [1:0]       write_enable;
  logic [1:0][8:0]  write_address;
  logic [1:0][35:0] write_data;
  logic [1:0]       column_written;
  logic [1:0][11:0] column_send;
  logic [1:0]       locked;
  logic [1:0]       frame_found;
  logic [1:0][15:0] parity_errors;
  logic [1:0][15:0] crc_errors;
  logic [1:0][15:0] retrain_count;

  link_frame frame (
    .clk_capture,
    .rst_capture    (frame_reset),
    .line_bit       (frame_bit),
    .orbit_length,
    .host_retrain,
    .trained        (trained_in),
    .recentered     (recentered_in),
    .recenter       (frame_recenter[0]),
    .write_enable   (write_enable[0]),
    .write_address  (write_address[0]),
    .write_data     (write_data[0]),
    .column_written (column_written[0]),
    .column_send    (column_send[0]),
    .locked         (locked[0]),
    .frame_found    (frame_found[0]),
    .parity_errors  (parity_errors[0]),
    .crc_errors     (crc_errors[0]),
    .retrain_count  (retrain_count[0])
  );

  link_frame_reference frame_reference (
    .clk_capture,
    .rst_capture    (frame_reset),
    .line_bit       (frame_bit),
    .orbit_length,
    .host_retrain,
    .trained        (trained_in),
    .recentered     (recentered_in),
    .recenter       (frame_recenter[1]),
    .write_enable   (write_enable[1]),
    .write_address  (write_address[1]),
    .write_data     (write_data[1]),
    .column_written (column_written[1]),
    .column_send    (column_send[1]),
    .locked         (locked[1]),
    .frame_found    (frame_found[1]),
    .parity_errors  (parity_errors[1]),
    .crc_errors     (crc_errors[1]),
    .retrain_count  (retrain_count[1])
  );

  task automatic load_case();
    int    file;
    int    value;
    string line;
    logic [24:0] words [16];
    file = $fopen({case_dir, "/stimulus.hex"}, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("cannot open %s/stimulus.hex", case_dir));
      return;
    end
    while ($fgets(line, file) && bc_total < MAX_BCS) begin
      if ($sscanf(line, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", value,
                  words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7],
                  words[8], words[9], words[10], words[11], words[12], words[13], words[14],
                  words[15]) != 17) begin
        check(1'b0, $sformatf("unparsed stimulus line %0d", bc_total));
        break;
      end
      for (int w = 0; w < 4; w++)
        link_words[bc_total][w] = words[w];
      bc_total++;
    end
    $fclose(file);
    $display("loaded %0d BCs", bc_total);
  endtask

  // Replay the words in a loop. Quiet stretches let the link lock, noisy ones flip bits,
  // and a slip now and then drops or repeats a word.
  int  word_index = 0;
  int  noise = 0;
  bit  loaded = 1'b0;

  always @(posedge clk_capture)
    if (loaded) begin
      if ($urandom_range(30000, 0) == 0)
        noise = $urandom_range(3, 0) == 0 ? 0 : $urandom_range(4000, 20);
      case ($urandom_range(200000, 0))
        0: word_index = word_index + 1;
        1: word_index = word_index - 1;
        default: ;
      endcase
      if (word_index < 0)
        word_index = 0;
      frame_bit <= link_words[(word_index / 4) % bc_total][word_index % 4] ^
                   (noise != 0 && $urandom_range(noise, 0) == 0 ? 25'(1) << $urandom_range(24, 0) : 25'd0);
      word_index++;
    end

  // answer the recenter request as the phase loop does, a few cycles later
  always @(posedge clk_capture) begin
    recentered_in <= frame_recenter[0] && $urandom_range(30, 0) == 0;
    if ($urandom_range(400000, 0) == 0)
      host_retrain <= 1'b1;
    else
      host_retrain <= 1'b0;
  end

  // restarts and resets of both kinds
  initial begin
    #50000;
    @(posedge clk_capture);
    phase_reset <= 1'b0;
    frame_reset <= 1'b0;
    trained_in  <= 1'b1;
    forever begin
      repeat ($urandom_range(150000, 20000)) @(posedge clk_capture);
      case ($urandom_range(3, 0))
        0: begin
          phase_reset <= 1'b1;
          frame_reset <= 1'b1;
          repeat ($urandom_range(40, 1)) @(posedge clk_capture);
          phase_reset <= 1'b0;
          frame_reset <= 1'b0;
        end
        1: begin
          restart <= 1'b1;
          @(posedge clk_capture);
          restart <= 1'b0;
        end
        2: begin
          trained_in <= 1'b0;
          repeat ($urandom_range(400, 1)) @(posedge clk_capture);
          trained_in <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  always @(posedge clk_capture)
    if ($urandom_range(3000, 0) == 0)
      recenter <= !recenter;

  // compare both pairs in every cycle
  int differences = 0;
  int forwarded_changes = 0;
  bit frame_applied = 1'b0;
  logic [6:0] frame_delay_before = '0;
  int swaps = 0;
  int jumps = 0;
  int search_clears = 0;
  int block_losses = 0;
  int locks = 0;

  always @(negedge clk_capture) begin
    if ({recentered[0], trained[0], lines_converged[0], lines_idle[0], line_bit[0], phase.load_n,
         phase.move_bus_q, phase.direction_bus, phase.select_bus} !==
        {recentered[1], trained[1], lines_converged[1], lines_idle[1], line_bit[1],
         phase_reference.load_n, phase_reference.move_bus_q, phase_reference.direction_bus,
         phase_reference.select_bus}) begin
      differences++;
      if (differences <= 5)
        $display("FAIL %0t ns: phase loop differs from the reference", $time / 1000);
    end
    if ({frame_recenter[0], write_enable[0], write_address[0], write_data[0], column_written[0],
         column_send[0], locked[0], frame_found[0], parity_errors[0], crc_errors[0], retrain_count[0]} !==
        {frame_recenter[1], write_enable[1], write_address[1], write_data[1], column_written[1],
         column_send[1], locked[1], frame_found[1], parity_errors[1], crc_errors[1], retrain_count[1]}) begin
      differences++;
      if (differences <= 5)
        $display("FAIL %0t ns: framing differs from the reference", $time / 1000);
    end

    // Count the visits right after the frame line's whose sample choice depends on the frame
    // line's new delay.
    if (frame_applied && phase.state_p.select[0] != phase.frame_select[0] &&
        (phase.frame_delay > phase.state_p.delay) != (frame_delay_before > phase.state_p.delay))
      forwarded_changes++;
    frame_applied      = phase.is_frame;
    frame_delay_before = phase.frame_delay;
    if (phase.swap_r && phase.transition_r)
      swaps++;
    if (phase.state_r.jumping && !phase.next.jumping)
      jumps++;

    // states 2, 3 and 4 are the frame search, the block search and lock
    if (int'(frame.state) == 2 && frame.strobe_miss && frame.frame_count != 0)
      search_clears++;
    if (int'(frame.state) == 3 && frame.strobe_miss)
      block_losses++;
    if (int'(frame.state) == 3 && frame.result && frame.result_last && frame.in_event && frame.result_good &&
        frame.result_crc)
      locks++;
  end

  initial begin
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("cycles=%d", cycles));
    load_case();
    if (bc_total < 1000) begin
      check(1'b0, "case too short");
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "tb_link_lockstep failed");
    end
    loaded = 1'b1;
    for (int step = 1; step <= 4; step++) begin
      repeat (cycles / 4) @(posedge clk_capture);
      $display("%0d cycles: %0d differences, %0d sample choices changed by a new frame delay, %0d swaps, %0d jumps, %0d frame counts cleared by a miss, %0d block searches lost, %0d locks",
               step * cycles / 4, differences, forwarded_changes, swaps, jumps, search_clears, block_losses,
               locks);
    end
    check(differences == 0, "ports differ from the reference");
    check(forwarded_changes > 0 && swaps > 0 && jumps > 0, "the phase loops missed a kind of move");
    check(search_clears > 0 && block_losses > 0 && locks > 0, "the framing missed a kind of state change");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_link_lockstep failed");
    $finish;
  end

endmodule
