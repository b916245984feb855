// Link line capture and phase loop

module link_phase #(
  parameter int LINES = 25
) (
  input  logic             clk_capture,
  input  logic             rst_capture,
  input  logic [LINES-1:0] line_pin,
  input  logic             restart,
  input  logic             recenter,
  output logic             recentered,
  output logic             trained,
  output logic             lines_converged,
  output logic [4:0]       lines_idle,
  output logic [LINES-1:0] line_bit
);

  /* verilator lint_off PROCASSINIT */ // registers take their value at configuration, several on purpose never reset

  localparam int FRAME = LINES - 1;
  localparam int LAST_INDEX = LINES - 1;
  localparam int RING = LINES - 4;
  localparam logic [6:0] START_DELAY = 7'd64;
  localparam logic [2:0] START_SELECT = 3'd3;
  localparam int WINDOW_ROUNDS = 64;

  // per-line loop state
  typedef struct packed {
    logic [2:0] select;
    logic [6:0] delay;
    logic [4:0] vote;
    logic [5:0] votes;
    logic       many;
    logic [2:0] run;
    logic       last_down;
    logic       converged;
    logic       jumping;
    logic       jump_down;
    logic       active;
    logic       idle;
  } line_state_t;

  localparam line_state_t START_STATE = {START_SELECT, START_DELAY, 21'd0};

  // visit order
  logic [4:0]       index = '0;
  logic [LINES-1:0] token = LINES'(1);

  always_ff @(posedge clk_capture) begin
    index <= index == 5'(LAST_INDEX) ? '0 : index + 5'd1;
    token <= {token[LINES-2:0], token[LINES-1]};
  end

  // bus from the loop to every line, registered because it spans the lines
  logic [2:0] select_bus = START_SELECT;
  logic       direction_bus = 1'b0;
  logic       move_bus = 1'b0;
  logic       move_bus_q = 1'b0;
  logic       load_n = 1'b0;

  // lines
  logic [LINES-1:0] delayed;
  logic [LINES-1:0] rise_sample;
  logic [LINES-1:0] fall_sample;
  logic [5:0]       samples [LINES];

  for (genvar n = 0; n < LINES; n++) begin : line
    logic       move = 1'b0;
    logic       direction = 1'b0;
    logic [2:0] select = START_SELECT;
    logic [3:0] history = '0;

    /* verilator lint_off PINCONNECTEMPTY */ // the end-of-range flag is not needed, the loop counts taps
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (64)
    ) delay_line (
      .A         (line_pin[n]),
      .LOADN     (load_n),
      .MOVE      (move),
      .DIRECTION (direction),
      .Z         (delayed[n]),
      .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX1F capture (
      .D    (delayed[n]),
      .SCLK (clk_capture),
      .RST  (1'b0),
      .Q0   (rise_sample[n]),
      .Q1   (fall_sample[n])
    );

    // Index 0 is the newest sample, so even indices are Q1 and odd ones Q0.
    assign samples[n] = {history, rise_sample[n], fall_sample[n]};

    always_ff @(posedge clk_capture) begin
      history     <= samples[n][3:0];
      line_bit[n] <= select < 3'd6 ? samples[n][select] : 1'b0;

      // take the loop's decision five cycles after the visit
      if (token[(n + 5) % LINES]) begin
        select    <= select_bus;
        direction <= direction_bus;
      end

      // Pulse MOVE for one cycle, a cycle after DIRECTION settles, because the delay
      // steps on its falling edge.
      if (token[(n + 7) % LINES])
        move <= 1'b0;
      else if (token[(n + 6) % LINES])
        move <= move_bus_q;
    end
  end

  // Restart every loop. The initial states are written for a whole round after the
  // restart, and a cycle late, because the flag is registered for its fan-out.
  logic init_pending = 1'b1;
  logic init_round = 1'b0;
  logic initializing = 1'b1;

  always_ff @(posedge clk_capture)
    initializing <= rst_capture || init_pending || init_round;

  // The line states circulate through a ring of registers and the three loop stages,
  // 25 cycles round, so a line's state reaches the loop once per visit.
  line_state_t [RING-1:0] ring = '0;
  line_state_t            state_a = '0;
  line_state_t            state_q = '0;
  line_state_t            state_r = '0;
  line_state_t            next;
  logic [3:0]             sample_group [4];
  logic [3:0]             sample_q = '0;
  logic [4:0]             index_a = '0;
  logic [4:0]             index_q = '0;
  logic [4:0]             index_p = '0;
  logic [4:0]             index_r = '0;
  line_state_t            state_p = '0;

  always_ff @(posedge clk_capture) begin
    state_a <= ring[0];
    state_q <= state_a;
    for (int k = 0; k < RING - 1; k++)
      ring[k] <= ring[k + 1];
    if (initializing)
      ring[RING-1] <= START_STATE;
    else
      ring[RING-1] <= next;

    index_a <= index;
    index_q <= index_a;
    index_p <= index_q;
    index_r <= index_p;
    state_p <= state_q;

    // pick the visited line's samples in two steps
    for (int g = 0; g < 4; g++)
      sample_group[g] <= 8 * g + int'(index[2:0]) < LINES ? samples[8 * g + int'(index[2:0])][3:0] : '0;
    sample_q <= sample_group[index_a[4:3]];
  end

  // frame line as seen at its last visit
  logic [6:0] frame_delay = START_DELAY;
  logic [2:0] frame_select = START_SELECT;
  logic       frame_jumping = 1'b0;
  logic       frame_converged = 1'b0;

  // round counters
  logic [5:0] round = '0;
  logic       window_end = 1'b0;

  // Run the phase detector and the vote limit checks a stage ahead of the decision, from
  // the samples and the state of the same visit, because the samples come from pins along
  // the bank edge and the loop state sits elsewhere.
  logic data_now;
  logic edge_sample;
  logic data_before;
  logic [4:0] limit_q;
  logic transition = 1'b0;
  logic late = 1'b0;
  logic vote_high = 1'b0;
  logic vote_low = 1'b0;

  always_comb begin
    if (!state_q.select[0])
      {data_before, edge_sample, data_now} = sample_q[2:0];
    else
      {data_before, edge_sample, data_now} = sample_q[3:1];
    limit_q = state_q.converged ? 5'd15 : 5'd3;
  end

  always_ff @(posedge clk_capture) begin
    transition <= data_now ^ data_before;
    late       <= (data_now ^ data_before) && edge_sample == data_now;
    vote_high  <= state_q.vote == limit_q;
    vote_low   <= state_q.vote == -limit_q;
  end

  // decide
  logic       want_up;
  logic       want_down;
  logic       at_end;
  logic       step_down;
  logic [2:0] offset;
  logic       frame_later = 1'b1;
  logic       is_frame = 1'b0;

  // mark the frame line's apply cycle a cycle ahead
  always_ff @(posedge clk_capture)
    is_frame <= index_p == 5'(FRAME);

  assign want_up   = transition && late && vote_high;
  assign want_down = transition && !late && vote_low;
  assign at_end    = want_up ? state_p.delay == 7'd127 : state_p.delay == 7'd0;
  // A move goes down exactly when the vote is early, so the step need not wait for the count.
  assign step_down = state_p.jumping ? state_p.jump_down : !late;

  // Take a data line's bit from the sample whose arrival is nearest to the frame line's.
  always_comb
    if (state_p.select[0] == frame_select[0])
      offset = 3'd0;
    else if (frame_later)
      offset = 3'd1;
    else
      offset = 3'b111;

  logic       transition_r = 1'b0;
  logic       step_r = 1'b0;
  logic       swap_r = 1'b0;
  logic       down_r = 1'b0;
  logic       up_r = 1'b0;
  logic       middle_r = 1'b0;
  logic [2:0] middle_select_r = '0;
  logic [6:0] delay_step_r = '0;
  logic [4:0] vote_sum_r = '0;
  logic [6:0] votes_plus_r = '0;
  logic [2:0] run_r = '0;
  logic [2:0] aligned_r = '0;
  logic       align_r = 1'b0;
  logic       jumping_r = 1'b0;

  always_ff @(posedge clk_capture) begin
    state_r      <= state_p;
    transition_r <= transition;
    step_r       <= state_p.jumping || ((want_up || want_down) && !at_end);
    swap_r       <= !state_p.jumping && (want_up || want_down) && at_end;
    down_r       <= want_down;
    up_r         <= want_up;
    middle_r     <= state_p.jumping && (state_p.jump_down ? state_p.delay == 7'd65 : state_p.delay == 7'd62);
    middle_select_r <= state_p.jump_down ? state_p.select + 3'd1 : state_p.select - 3'd1;
    delay_step_r <= state_p.delay + (step_down ? 7'h7F : 7'h01);
    vote_sum_r   <= state_p.vote + (late ? 5'h01 : 5'h1F);
    votes_plus_r <= {state_p.many, state_p.votes} + 7'd1;
    run_r        <= state_p.run != 3'd0 && want_down != state_p.last_down ?
                    (state_p.run == 3'd4 ? 3'd4 : state_p.run + 3'd1) : 3'd1;
    aligned_r    <= frame_select + offset;
    align_r      <= !state_p.jumping && !frame_jumping;
    // decide the next jumping flag a stage early, because the select logic waits on it
    jumping_r    <= state_p.jumping ? !(state_p.jump_down ? state_p.delay == 7'd3 : state_p.delay == 7'd124)
                                    : transition && (want_up || want_down) && at_end;
  end

  // Compare the delays of the line in stage q with the frame line's a stage early. While the
  // frame line is applied, its new delay is one of the apply stage's candidates, so the line
  // behind it compares against each of them from registers. Keep the choice an AND-OR,
  // because synthesis shares the compares of a select into one behind a multiplexer.
  logic below_top = 1'b1;
  logic at_bottom = 1'b1;
  logic later_than_frame;
  logic later_than_step;
  logic later_than_swap;
  logic later_than_held;

  // compare with the swap targets a stage earlier still
  always_ff @(posedge clk_capture) begin
    below_top <= state_a.delay < 7'd126;
    at_bottom <= state_a.delay == 7'd0;
  end

  assign later_than_frame = frame_delay > state_q.delay;
  assign later_than_step  = delay_step_r > state_q.delay;
  assign later_than_swap  = up_r ? below_top : at_bottom;
  assign later_than_held  = state_r.delay > state_q.delay;

  always_ff @(posedge clk_capture)
    frame_later <= (!is_frame && later_than_frame) ||
                   (is_frame && step_r && later_than_step) ||
                   (is_frame && !step_r && swap_r && later_than_swap) ||
                   (is_frame && !step_r && !swap_r && later_than_held);

  // apply
  logic move_now;
  logic move_down;

  always_comb begin
    next      = state_r;
    move_now  = step_r || swap_r;
    move_down = state_r.jumping ? state_r.jump_down : swap_r ? up_r : down_r;

    if (state_r.jumping) begin
      // Walk 125 taps towards the far end, and take the other sample at the half-way
      // tap, where both samples are equally far from the eye centre.
      next.delay = delay_step_r;
      if (middle_r)
        next.select = middle_select_r;
    end else if (transition_r) begin
      if (!state_r.many)
        {next.many, next.votes} = votes_plus_r;
      next.vote = vote_sum_r;
      if (step_r) begin
        next.delay     = delay_step_r;
        next.vote      = '0;
        next.last_down = down_r;
        next.run       = run_r;
      end else if (swap_r) begin
        // swap the samples at the end of the range
        next.delay     = up_r ? 7'd126 : 7'd1;
        next.vote      = '0;
        next.run       = '0;
        next.jump_down = up_r;
      end
    end
    next.jumping = jumping_r;
    next.converged = state_r.converged || (next.many && next.run == 3'd4);

    // look for edges over a window of rounds
    if (transition_r)
      next.active = 1'b1;
    if (window_end) begin
      next.idle   = !next.active;
      next.active = 1'b0;
    end

    // The frame line's position is left alone while it swaps, because its sample is
    // then off centre.
    if (is_frame) begin
      if (recenter && !next.jumping)
        next.select = next.select[0] ? 3'd3 : 3'd2;
    end else if (align_r)
      next.select = aligned_r;
  end

  // round results, one cycle behind the loop
  logic       line_ok = 1'b0;
  logic       line_idle = 1'b0;
  logic       round_last = 1'b0;
  logic       round_ok = 1'b1;
  logic [4:0] idle_count = '0;
  logic       all_ok = 1'b0;
  logic [4:0] idle_total = '0;

  assign trained         = all_ok;
  assign lines_converged = all_ok;
  assign lines_idle      = idle_total;

  always_ff @(posedge clk_capture) begin
    if (initializing)
      select_bus <= START_SELECT;
    else
      select_bus <= next.select;
    direction_bus <= move_down;
    move_bus      <= move_now && !initializing;
    move_bus_q    <= move_bus;
    load_n        <= !initializing;
    line_ok       <= is_frame ? next.converged : next.converged || (next.idle && frame_converged);
    line_idle     <= next.idle;
    round_last    <= index_r == 5'(LAST_INDEX);

    if (is_frame) begin
      frame_delay     <= next.delay;
      frame_select    <= next.select;
      frame_jumping   <= next.jumping;
      frame_converged <= next.converged;
    end

    if (index_r == 5'(LAST_INDEX)) begin
      round      <= round + 6'd1;
      window_end <= round == 6'(WINDOW_ROUNDS - 2);
    end

    if (round_last) begin
      round_ok   <= 1'b1;
      idle_count <= '0;
      all_ok     <= round_ok && line_ok && !initializing;
      idle_total <= idle_count + 5'(line_idle);
    end else begin
      round_ok   <= round_ok && line_ok;
      idle_count <= idle_count + 5'(line_idle);
    end

    // one round of initial states after every restart
    if (rst_capture || restart) begin
      init_pending <= 1'b1;
      init_round   <= 1'b0;
      all_ok       <= 1'b0;
    end else if (init_pending && index_r == 5'(LAST_INDEX)) begin
      init_pending <= 1'b0;
      init_round   <= 1'b1;
    end else if (init_round && index_r == 5'(LAST_INDEX))
      init_round <= 1'b0;
  end

  // Recentre the frame line's sample at its next visit, then let every data line follow
  // within one round.
  logic recenter_wait = 1'b0;
  logic recenter_done = 1'b0;

  assign recentered = recenter_done;

  always_ff @(posedge clk_capture) begin
    recenter_done <= 1'b0;
    if (initializing || !recenter)
      recenter_wait <= 1'b0;
    else if (is_frame && !next.jumping) begin
      recenter_wait <= 1'b1;
      recenter_done <= recenter_wait;
    end
  end

  /* verilator lint_on PROCASSINIT */

endmodule
