// Link receiver unit testbench

`timescale 1ps/1ps

module tb_link_rx;

  localparam int MAX_BCS = 131072;
  localparam int LINES = 25;
  localparam longint BIT_TIME = 6250;
  localparam longint BC_TIME = 25000;
  localparam int TIMEOUT_US = 600;

  // settings from the command line
  string  case_dir = "build/link_rx/case";
  int     scenario = 1;
  int     align_delay = 8;
  longint drift_per_million = 4000;
  longint link_start = 6150;

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  // End with the count, and with a non-zero exit code when a check failed.
  task automatic finish();
`ifdef LOCKSTEP
    report_lockstep();
`endif
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "link_rx: %0d checks failed", failed);
    $finish;
  endtask

  // stimulus from the model
  logic [24:0] link_words [MAX_BCS][4];
  int          send_counts [MAX_BCS];
  int          bc_total = 0;
  int          orbit = 0;
  int          parity_bc = -1;
  int          crc_bc = -1;
  int          wake_bc = -1;
  bit          loaded = 1'b0;

  task automatic load_case();
    int    file;
    int    count;
    int    value;
    string line;
    string name;
    logic [24:0] words [16];

    file = $fopen({case_dir, "/stimulus.hex"}, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("cannot open %s/stimulus.hex", case_dir));
      finish();
    end
    while ($fgets(line, file)) begin
      count = $sscanf(line, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", value,
                      words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7],
                      words[8], words[9], words[10], words[11], words[12], words[13], words[14], words[15]);
      if (count != 17) begin
        check(1'b0, $sformatf("unparsed stimulus line %0d: %s", bc_total, line));
        finish();
      end
      send_counts[bc_total] = value;
      for (int w = 0; w < 4; w++)
        link_words[bc_total][w] = words[w];
      bc_total++;
    end
    $fclose(file);

    file = $fopen({case_dir, "/settings.txt"}, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("cannot open %s/settings.txt", case_dir));
      finish();
    end
    while ($fgets(line, file))
      if ($sscanf(line, "orbit_length %d", value) == 1)
        orbit = value;
    $fclose(file);

    file = $fopen({case_dir, "/errors.txt"}, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("cannot open %s/errors.txt", case_dir));
      finish();
    end
    while ($fgets(line, file)) begin
      name = "";
      if ($sscanf(line, "%s %d", name, value) != 2) begin
        check(1'b0, $sformatf("unparsed error line: %s", line));
        finish();
      end
      if (name == "parity")
        parity_bc = value;
      else if (name == "crc")
        crc_bc = value;
      else if (name == "wake")
        wake_bc = value;
    end
    $fclose(file);

    if (orbit == 0 || parity_bc < 0 || crc_bc < 0 || wake_bc < 0 || bc_total < 1000) begin
      check(1'b0, $sformatf("incomplete case in %s", case_dir));
      finish();
    end
    $display("loaded %0d BCs, orbit %0d, parity error at BC %0d, CRC error at BC %0d, line 5 wakes at BC %0d",
             bc_total, orbit, parity_bc, crc_bc, wake_bc);
  endtask

  // decoded column of a BC
  function automatic logic [95:0] frame_of(input int bc);
    logic [95:0] data;
    for (int w = 0; w < 4; w++)
      data[24 * w +: 24] = link_words[bc][w][23:0] ^ ((w == 1 || w == 3) ? 24'hFFFFFF : 24'h0);
    return data;
  endfunction

  function automatic bit corrupted(input int bc);
    return (bc / 4 == parity_bc / 4) || (bc / 4 == crc_bc / 4);
  endfunction

  // clocks
  logic clk_capture = 1'b0;
  logic clk_core = 1'b1;

  always #3125 clk_capture = !clk_capture;

  // Three core cycles make exactly one BC, so the edges are placed to the picosecond.
  initial begin : core_clock
    longint half = 0;
    forever begin
      half++;
      #((half * 12500) / 3 - $time);
      clk_core = !clk_core;
    end
  end

  // device under test
  logic        rst_capture = 1'b1;
  logic        rst_core = 1'b1;
  longint      core_reset_from = 0;
  longint      core_reset_until = 1 << 60;
  logic [24:0] line_pin = '0;
  logic [11:0] orbit_length = 12'd3564;
  logic        retrain_request = 1'b0;
  logic [6:0]  read_address = '0;
  logic        read_enable = 1'b0;
  logic [1:0]  read_word = '0;
  logic [35:0] read_data;
  logic        locked;
  logic        frame_found;
  logic        lines_converged;
  logic [4:0]  lines_idle;
  logic [15:0] parity_errors;
  logic [15:0] crc_errors;
  logic [15:0] retrain_count;
  logic        running = 1'b0;
  logic [11:0] bcn = '0;
  logic        arrival_clear = 1'b0;
  logic [7:0]  arrival_earliest;
  logic [7:0]  arrival_latest;
  logic        arrival_valid;

  link_rx #(
    .LINK (0)
  ) dut (
    .clk_capture,
    .rst_capture,
    .line_pin,
    .clk_core,
    .rst_core,
    .orbit_length,
    .retrain_request,
    .running,
    .bcn,
    .read_address,
    .read_enable,
    .read_word,
    .read_data,
    .locked,
    .frame_found,
    .lines_converged,
    .lines_idle,
    .parity_errors,
    .crc_errors,
    .retrain_count,
    .arrival_clear,
    .arrival_earliest,
    .arrival_latest,
    .arrival_valid
  );

`ifdef LOCKSTEP
  // reference receiver on the same pins
  logic [35:0] reference_read_data;
  logic        reference_locked;
  logic        reference_frame_found;
  logic        reference_lines_converged;
  logic [4:0]  reference_lines_idle;
  logic [15:0] reference_parity_errors;
  logic [15:0] reference_crc_errors;
  logic [15:0] reference_retrain_count;
  logic [7:0]  reference_arrival_earliest;
  logic [7:0]  reference_arrival_latest;
  logic        reference_arrival_valid;

  link_rx_reference #(
    .LINK (0)
  ) reference (
    .clk_capture,
    .rst_capture,
    .line_pin,
    .clk_core,
    .rst_core,
    .orbit_length,
    .retrain_request,
    .running,
    .bcn,
    .read_address,
    .read_enable,
    .read_word,
    .read_data (reference_read_data),
    .locked (reference_locked),
    .frame_found (reference_frame_found),
    .lines_converged (reference_lines_converged),
    .lines_idle (reference_lines_idle),
    .parity_errors (reference_parity_errors),
    .crc_errors (reference_crc_errors),
    .retrain_count (reference_retrain_count),
    .arrival_clear,
    .arrival_earliest (reference_arrival_earliest),
    .arrival_latest (reference_arrival_latest),
    .arrival_valid (reference_arrival_valid)
  );

  // compare the ports of the receiver, the phase loop and the framing in every cycle
  int lockstep_differences = 0;
  int lockstep_cycles = 0;

  function automatic logic [255:0] phase_ports(input bit use_reference);
    if (use_reference)
      return {reference.phase.recentered, reference.phase.trained, reference.phase.lines_converged,
              reference.phase.lines_idle, reference.phase.line_bit, reference.phase.load_n,
              reference.phase.move_bus_q, reference.phase.direction_bus, reference.phase.select_bus};
    return {dut.phase.recentered, dut.phase.trained, dut.phase.lines_converged, dut.phase.lines_idle,
            dut.phase.line_bit, dut.phase.load_n, dut.phase.move_bus_q, dut.phase.direction_bus,
            dut.phase.select_bus};
  endfunction

  function automatic logic [255:0] frame_ports(input bit use_reference);
    if (use_reference)
      return {reference.frame.recenter, reference.frame.write_enable, reference.frame.write_address,
              reference.frame.write_data, reference.frame.column_written, reference.frame.column_send,
              reference.frame.locked, reference.frame.frame_found, reference.frame.parity_errors,
              reference.frame.crc_errors, reference.frame.retrain_count};
    return {dut.frame.recenter, dut.frame.write_enable, dut.frame.write_address, dut.frame.write_data,
            dut.frame.column_written, dut.frame.column_send, dut.frame.locked, dut.frame.frame_found,
            dut.frame.parity_errors, dut.frame.crc_errors, dut.frame.retrain_count};
  endfunction

  always @(negedge clk_capture) begin
    lockstep_cycles++;
    if (phase_ports(1'b0) !== phase_ports(1'b1) || frame_ports(1'b0) !== frame_ports(1'b1)) begin
      lockstep_differences++;
      if (lockstep_differences <= 5)
        $display("FAIL %0t ns: phase loop or framing differs from the reference (phase %0d, frame %0d)",
                 $time / 1000, phase_ports(1'b0) !== phase_ports(1'b1),
                 frame_ports(1'b0) !== frame_ports(1'b1));
    end
  end

  always @(negedge clk_core)
    if ({read_data, locked, frame_found, lines_converged, lines_idle, parity_errors, crc_errors, retrain_count,
         arrival_earliest, arrival_latest, arrival_valid} !==
        {reference_read_data, reference_locked, reference_frame_found, reference_lines_converged,
         reference_lines_idle, reference_parity_errors, reference_crc_errors, reference_retrain_count,
         reference_arrival_earliest, reference_arrival_latest, reference_arrival_valid}) begin
      lockstep_differences++;
      if (lockstep_differences <= 5)
        $display("FAIL %0t ns: receiver ports differ from the reference", $time / 1000);
    end

  task automatic report_lockstep();
    $display("lockstep: %0d capture cycles, %0d differences", lockstep_cycles, lockstep_differences);
    check(lockstep_differences == 0, "ports differ from the reference receiver");
  endtask
`endif

  // line skews in ps against the frame line
  longint skew [LINES];

  function automatic longint fixed_skew(input int n);
    case (n)
      0: return 150;     1: return -50;     2: return 250;     3: return 1400;
      4: return 350;     5: return -1400;   6: return 500;     7: return 120;
      8: return -700;    9: return 900;     10: return 200;    11: return -300;
      12: return 1000;   13: return -1100;  14: return 275;    15: return 60;
      16: return -150;   17: return 700;    18: return 180;    19: return -900;
      20: return 1300;   21: return 400;    22: return -600;   23: return 800;
      default: return 0;
    endcase
  endfunction

  task automatic choose_skews();
    int unsigned state;
    if (scenario == 1) begin
      // The frame line settles near tap 4 on Q0. Lines a few taps late wrap to Q1 near
      // tap 120, half a bit from the frame line's sample, where the nearest sample is a tie.
      for (int n = 0; n < LINES; n++)
        skew[n] = fixed_skew(n);
    end else begin
      state = 32'(scenario) * 32'd2654435761;
      for (int n = 0; n < LINES; n++) begin
        state = state * 32'd1664525 + 32'd1013904223;
        skew[n] = n == LINES - 1 ? 0 : longint'(state % 2801) - 1400;
      end
      state = state * 32'd1664525 + 32'd1013904223;
      link_start = 6250 + longint'(state % 18750);
    end
  endtask

  // Drive every line from its own process: bit i of a line starts at the link start,
  // plus its skew and a slowly growing drift.
  for (genvar n = 0; n < LINES; n++) begin : drive
    initial begin
      longint when;
      wait (loaded);
      for (int i = 0; i < 4 * bc_total; i++) begin
        when = link_start + BIT_TIME * i + skew[n] + (drift_per_million * i) / 1000000;
        if (when > $time)
          #(when - $time);
        line_pin[n] = link_words[i / 4][i % 4][n];
      end
    end
  end

  // core side: read every link BC align_delay BCs after it was sent
  longint core_cycle = 0;
  int     read_bc [3];
  int     read_pass [3];
  bit     read_valid [3];
  logic [35:0] entry [3];
  bit     reading = 1'b0;

  // checker state
  typedef enum {WAITING, STEADY, DOWN} link_mode_t;
  link_mode_t mode = WAITING;
  int     allowed_from = 1 << 30;
  int     expected_return = -1;
  int     accepted_total = 0;
  int     rejected_total = 0;
  int     last_checked = -1;
  int     first_after_reset = -1;
  bit     first_after_reset_ok = 1'b0;
  int     relock_column = -1;
  longint write_time [MAX_BCS];
  longint margin_min = 1 << 40;

  task automatic judge_entry(input int bc);
    logic [95:0] sent;
    logic [87:0] towers;
    logic        good;
    logic [5:0]  column;
    logic [11:0] bunch;
    logic        event_bit;
    int          column_sent;
    int          bunch_sent;
    int          event_sent;
    logic [95:0] block_two;
    bit          accepted;

    towers    = {entry[2][23:0], entry[1][31:0], entry[0][31:0]};
    good      = entry[0][35];
    column    = {entry[1][35:33], entry[0][34:32]};
    event_bit = entry[1][32];
    bunch     = entry[2][35:24];
    accepted  = good && (int'(bunch) + int'(column)) % orbit == send_counts[bc];

    sent        = frame_of(bc);
    column_sent = bc % 64;
    bunch_sent  = (send_counts[bc] - column_sent + orbit) % orbit;
    block_two   = frame_of(bc - column_sent + 2);
    event_sent  = int'(block_two[95:89]);

    if (accepted) begin
      accepted_total++;
      check(towers == sent[87:0] && column == 6'(column_sent) && bunch == 12'(bunch_sent)
            && (column_sent >= 7 || event_bit == event_sent[column_sent]),
            $sformatf("BC %0d accepted with wrong contents (towers %s, column %0d, bunch %0d)",
                      bc, towers == sent[87:0] ? "match" : "differ", column, bunch));
      check(!corrupted(bc), $sformatf("BC %0d of a failing block accepted", bc));
      if (write_time[bc] > 0 && read_time(bc) - write_time[bc] < margin_min)
        margin_min = read_time(bc) - write_time[bc];
    end else
      rejected_total++;

    // Once the link runs, every column must be taken, except after a planned disturbance.
    // It then drops out until it relocks, and comes back at a column 0.
    case (mode)
      WAITING:
        if (accepted && column_sent == 0)
          mode = STEADY;
      STEADY:
        if (!accepted) begin
          check(bc >= allowed_from, $sformatf("BC %0d refused while the link was steady", bc));
          if (bc == parity_bc / 4 * 4 || bc == crc_bc / 4 * 4)
            $display("  %0t ns: refused from BC %0d, the start of the failing block", $time / 1000, bc);
          else if (allowed_from == parity_bc / 4 * 4 || allowed_from == crc_bc / 4 * 4)
            check(1'b0, $sformatf("refused from BC %0d, not from the start of the failing block", bc));
          mode = DOWN;
        end
      DOWN:
        if (accepted) begin
          check(column_sent == 0, $sformatf("relocked at column %0d of BC %0d", column_sent, bc));
          if (expected_return >= 0)
            check(bc == expected_return, $sformatf("back at BC %0d, expected BC %0d", bc, expected_return));
          $display("  %0t ns: columns good again from BC %0d (event %0d)", $time / 1000, bc, bc / 64);
          relock_column = bc;
          expected_return = -1;
          allowed_from = 1 << 30;
          mode = STEADY;
        end
      default: ;
    endcase

    if (bc == first_after_reset)
      first_after_reset_ok = accepted;
    last_checked = bc;
  endtask

  function automatic longint read_time(input int bc);
    return BC_TIME * longint'(bc + align_delay) + 25000 / 3;
  endfunction

  bit in_core_reset = 1'b1;
  bit core_reset_request = 1'b0;
  bit first_read_issued = 1'b0;

  always @(posedge clk_core) begin
    // collect the word of the read two edges ago
    if (read_valid[2]) begin
      entry[read_pass[2]] = read_data;
      if (read_pass[2] == 2 && read_bc[2] >= 0 && read_bc[2] < bc_total)
        judge_entry(read_bc[2]);
    end
    read_valid[2] = read_valid[1];
    read_bc[2]    = read_bc[1];
    read_pass[2]  = read_pass[1];

    // The core reset is driven from here, so that a read can start on the very edge
    // that releases it.
    core_cycle++;
    if (core_reset_request && core_cycle % 3 == 1) begin
      core_reset_from    = core_cycle + 3;
      core_reset_until   = core_cycle + 8;
      first_after_reset  = int'(core_reset_until / 3) - align_delay;
      core_reset_request = 1'b0;
    end
    in_core_reset = core_cycle >= core_reset_from && core_cycle < core_reset_until;
    rst_core      <= in_core_reset;
    bcn           <= 12'((send_counts[0] + int'(core_cycle / 3)) % orbit);
    read_bc[1]    = int'(core_cycle / 3) - align_delay;
    read_pass[1]  = int'(core_cycle % 3);
    read_valid[1] = reading && !in_core_reset && read_bc[1] >= 0 && read_bc[1] < bc_total;
    if (core_cycle == core_reset_until && core_reset_from > 0)
      first_read_issued = read_valid[1] && read_pass[1] == 0;
    if (read_valid[1]) begin
      read_enable  <= 1'b1;
      read_address <= 7'(send_counts[read_bc[1]] % 128);
      read_word    <= 2'(read_pass[1]);
    end else
      read_enable <= 1'b0;
  end

  // watch the buffer writes
  int  writes_in_reset = 0;
  int  slot_swaps_locked = 0;
  bit  frame_swapped_locked = 1'b0;

  // Sample at the falling edge, where the reset and the write enable have both settled
  // for the rising edge that follows.
  always @(negedge clk_capture) begin
    int estimate;
    if (dut.buffer.write_enable && rst_capture) begin
      writes_in_reset++;
      $display("  %0t ns: buffer write at address %0d during capture reset", $time / 1000, dut.buffer.write_address);
    end
    if (dut.buffer.write_enable && dut.buffer.write_address[1:0] == 2'd0 && dut.buffer.write_data[35]) begin
      estimate = int'(($time - link_start) / BC_TIME);
      for (int bc = estimate - 12; bc <= estimate; bc++)
        if (bc >= 0 && send_counts[bc] % 128 == int'(dut.buffer.write_address[8:2])) begin
          write_time[bc] = $time;
          note_arrival(bc, $time + 3125);
        end
    end
  end

  // Arrival bounds of every good write. The core learns of a write in the clk_core cycle
  // that begins more than 2 and at most 4 periods after the write edge, and the figure is
  // the board count of that cycle less the column's send count.
  localparam longint CORE_PERIOD_X3 = 25000;
  int     arrival_low = 1 << 30;
  int     arrival_high = -1;
  int     recent_low [4];
  int     recent_high [4];
  longint recent_time [4];
  int     arrivals_noted = 0;
  int     arrivals_checked = 0;

  longint pin_to_write_min = 1 << 40;
  longint pin_to_write_max = 0;

  task automatic note_arrival(input int bc, input longint when);
    longint pin_time;
    longint first;
    longint last;
    int     low;
    int     high;
    first = (3 * when + 2 * CORE_PERIOD_X3) / CORE_PERIOD_X3 + 1;
    last  = (3 * when + 4 * CORE_PERIOD_X3) / CORE_PERIOD_X3;
    low   = int'(first / 3) - bc;
    high  = int'(last / 3) - bc;
    if (low < arrival_low)
      arrival_low = low;
    if (high > arrival_high)
      arrival_high = high;
    for (int i = 3; i > 0; i--) begin
      recent_low[i]  = recent_low[i - 1];
      recent_high[i] = recent_high[i - 1];
      recent_time[i] = recent_time[i - 1];
    end
    recent_low[0]  = low;
    recent_high[0] = high;
    recent_time[0] = when;
    arrivals_noted++;

    // time from the column's first bit at the frame line pin to its write
    pin_time = link_start + BC_TIME * longint'(bc) + (drift_per_million * 4 * longint'(bc)) / 1000000;
    if (when - pin_time < pin_to_write_min)
      pin_to_write_min = when - pin_time;
    if (when - pin_time > pin_to_write_max)
      pin_to_write_max = when - pin_time;
  endtask

  // Start the bounds again at a clear, keeping the writes that the core may learn of after it.
  task automatic restart_bounds(input longint cleared);
    arrival_low  = 1 << 30;
    arrival_high = -1;
    for (int i = 0; i < 4; i++)
      if (recent_time[i] + 4 * CORE_PERIOD_X3 / 3 > cleared) begin
        if (recent_low[i] < arrival_low)
          arrival_low = recent_low[i];
        if (recent_high[i] > arrival_high)
          arrival_high = recent_high[i];
      end
  endtask

  task automatic clear_arrival(input string what);
    @(posedge clk_core) arrival_clear <= 1'b1;
    @(posedge clk_core) arrival_clear <= 1'b0;
    restart_bounds($time);
    wait_core(2);
    check(!arrival_valid && arrival_earliest == 8'd0 && arrival_latest == 8'd0,
          $sformatf("%s: arrival figures not cleared (valid %0d, %0d to %0d)", what, arrival_valid,
                    arrival_earliest, arrival_latest));
  endtask

  task automatic check_arrival(input string what);
    arrivals_checked++;
    check(arrival_valid, $sformatf("%s: no arrival figures", what));
    check(arrival_high >= 0 && arrival_earliest <= arrival_latest &&
          int'(arrival_earliest) >= arrival_low && int'(arrival_latest) <= arrival_high,
          $sformatf("%s: arrival %0d to %0d BC outside %0d to %0d BC from the writes", what,
                    arrival_earliest, arrival_latest, arrival_low, arrival_high));
    $display("  %0t ns: %s: arrival %0d to %0d BC, bounds from the writes %0d to %0d BC",
             $time / 1000, what, arrival_earliest, arrival_latest, arrival_low, arrival_high);
  endtask

  // Bit positions of the receiver's line state: select 30:28, delay 27:21, jumping 3, idle 0.
  localparam int JUMPING = 3;
  localparam int IDLE = 0;

  // keep the last state the loop wrote for every line
  logic [30:0] line_table [LINES];

  always @(posedge clk_capture)
    line_table[dut.phase.index_r] <= dut.phase.next;

  // note slot swaps while locked
  always @(posedge clk_capture)
    if (locked && dut.phase.state_r[JUMPING] && !dut.phase.next[JUMPING]) begin
      slot_swaps_locked++;
      if (dut.phase.index_r == 5'(LINES - 1))
        frame_swapped_locked = 1'b1;
      $display("  %0t ns: line %0d finished a slot swap while locked", $time / 1000, dut.phase.index_r);
    end

  // helpers for the sequence
  function automatic int link_bc_now();
    return int'(($time - link_start) / BC_TIME);
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_lock(input string what, output bit ok);
    longint start;
    start = $time;
    ok = 1'b0;
    while (($time - start) < longint'(TIMEOUT_US) * 1000000 && link_bc_now() < bc_total - 200) begin
      wait_core(30);
      if (locked) begin
        ok = 1'b1;
        break;
      end
    end
    check(ok, $sformatf("%s: no lock within %0d us", what, TIMEOUT_US));
    if (ok)
      $display("  %0t ns: %s: locked after %0d us (retrains %0d, parity errors %0d, CRC errors %0d, idle lines %0d)",
               $time / 1000, what, ($time - start) / 1000000, retrain_count, parity_errors, crc_errors, lines_idle);
  endtask

  task automatic wait_steady(input string what);
    int target;
    target = link_bc_now() + 200;
    while (!(mode == STEADY && last_checked > relock_column + 64 && last_checked >= target)
           && link_bc_now() < bc_total - 100)
      wait_core(30);
    check(mode == STEADY, $sformatf("%s: columns not taken again", what));
  endtask

  task automatic wait_bc(input int bc);
    while (link_bc_now() < bc)
      wait_core(3);
  endtask

  task automatic report_lines();
    int other_slot;
    int frame_slot;
    logic [30:0] line_state;
    line_state = line_table[LINES - 1];
    frame_slot = !line_state[28];
    other_slot = 0;
    $display("  frame line: slot Q%0d, tap %0d, sample %0d", frame_slot, line_state[27:21], line_state[30:28]);
    for (int n = 0; n < LINES - 1; n++) begin
      line_state = line_table[n];
      if (!line_state[IDLE] && int'(!line_state[28]) != frame_slot)
        other_slot++;
      $display("  line %2d: skew %5d ps, slot Q%0d, tap %3d, sample %0d%s", n, skew[n],
               !line_state[28], line_state[27:21], line_state[30:28], line_state[IDLE] ? ", idle" : "");
    end
    $display("  %0d data lines sample in the other slot than the frame line", other_slot);
    if (scenario == 1)
      check(other_slot >= 4, "fewer than four lines half a bit from the frame line's sample");
  endtask

  // sequence
  int before_parity;
  int before_crc;
  int before_retrain;
  int target_bc;
  bit ok;

  initial begin
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("scenario=%d", scenario));
    void'($value$plusargs("align_delay=%d", align_delay));
    void'($value$plusargs("drift=%d", drift_per_million));
    for (int i = 0; i < 3; i++) begin
      read_valid[i] = 1'b0;
      read_bc[i] = -1;
      read_pass[i] = 0;
    end
    for (int i = 0; i < MAX_BCS; i++)
      write_time[i] = 0;
    load_case();
    choose_skews();
    orbit_length = 12'(orbit);
    $display("scenario %0d: link starts at %0d ps, drift %0d ps per million bits, align delay %0d BC",
             scenario, link_start, drift_per_million, align_delay);
    loaded = 1'b1;

    // power-up reset
    #1us;
    @(posedge clk_capture) rst_capture <= 1'b0;
    @(posedge clk_core) core_reset_until = core_cycle + 1;
    reading = 1'b1;
    running = 1'b1;
    $display("step 1: train and lock from reset");
    wait_lock("first lock", ok);
    if (!ok)
      finish();
    check(lines_converged, "lines not converged at lock");
    report_lines();
    wait_steady("first lock");
    check(link_bc_now() < wake_bc ? lines_idle == 5'd1 : 1'b1, "line 5 not reported idle");
    $display("  %0t ns: steady, %0d columns taken, idle lines %0d", $time / 1000, accepted_total, lines_idle);
    check_arrival("first lock");

    // The monitor measures only while the board count runs, and a clear empties it.
    $display("step 1a: arrival monitor clear and stop");
    running = 1'b0;
    wait_core(30);
    clear_arrival("clear while stopped");
    wait_core(300);
    check(!arrival_valid, "arrival measured while the board count was stopped");
    running = 1'b1;
    restart_bounds($time);
    wait_core(300);
    check_arrival("after the board count restarts");

    // parity error
    $display("step 2: parity error in BC %0d", parity_bc);
    wait_bc(wake_bc - 100);
    allowed_from = wake_bc;
    wait_bc(wake_bc + 64);
    wait_steady("after line 5 woke");
    allowed_from = 1 << 30;

    // idle lines are judged over windows of 1,600 cycles
    wait_bc(wake_bc + 1000);
    check(lines_idle == 5'd0, "line 5 still reported idle after its edges returned");
    wait_bc(parity_bc - 100);
    check(mode == STEADY, "not steady before the parity error");
    before_parity = parity_errors;
    before_crc = crc_errors;
    before_retrain = retrain_count;
    allowed_from = parity_bc / 4 * 4;
    expected_return = (parity_bc / 64 + 3) * 64;
    wait_bc(expected_return + 100);
    check(mode == STEADY, "parity error: not back by event + 3");
    check(parity_errors == 16'(before_parity + 1), $sformatf("parity errors %0d, expected %0d", parity_errors, before_parity + 1));
    check(crc_errors == 16'(before_crc), "parity error counted as a CRC error");
    check(retrain_count == 16'(before_retrain + 1), "parity error: retrain not counted");

    check_arrival("after the parity error");

    // CRC error
    $display("step 3: CRC error in BC %0d", crc_bc);
    wait_bc(crc_bc - 100);
    check(mode == STEADY, "not steady before the CRC error");
    before_parity = parity_errors;
    before_crc = crc_errors;
    before_retrain = retrain_count;
    allowed_from = crc_bc / 4 * 4;
    expected_return = (crc_bc / 64 + 3) * 64;
    wait_bc(expected_return + 100);
    check(mode == STEADY, "CRC error: not back by event + 3");
    check(crc_errors == 16'(before_crc + 1), $sformatf("CRC errors %0d, expected %0d", crc_errors, before_crc + 1));
    check(parity_errors == 16'(before_parity), "CRC error counted as a parity error");
    check(retrain_count == 16'(before_retrain + 1), "CRC error: retrain not counted");

    // host retrain
    $display("step 4: retrain command");
    before_retrain = retrain_count;
    allowed_from = link_bc_now() - 12;
    @(posedge clk_core) retrain_request <= 1'b1;
    @(posedge clk_core) retrain_request <= 1'b0;
    wait_core(200);
    check(!locked && !lines_converged, "retrain command: still locked or converged");
    wait_lock("retrain command", ok);
    check(retrain_count == 16'(before_retrain + 1), "retrain command not counted once");
    wait_steady("retrain command");

    check_arrival("after the retrain command");

    // capture reset in mid-traffic
    $display("step 5: capture reset for 40 cycles");
    allowed_from = link_bc_now() - 12;
    @(posedge clk_capture) rst_capture <= 1'b1;
    repeat (40) @(posedge clk_capture);
    rst_capture <= 1'b0;
    wait_core(200);
    check(!locked, "capture reset: still locked");
    wait_lock("capture reset", ok);
    check(retrain_count == 16'd0, "capture reset: counters not cleared");
    wait_steady("capture reset");

    // A long capture reset outlasts the orbit, so the buffer holds entries one orbit old.
    // A retrain command arrives during it and must run once after the release.
    $display("step 6: capture reset for 30 us with a retrain command during it");
    allowed_from = link_bc_now() - 12;
    @(posedge clk_capture) rst_capture <= 1'b1;
    #2us;
    clear_arrival("clear in capture reset");
    #8us;
    check(!arrival_valid, "arrival measured while the receiver was in capture reset");
    @(posedge clk_core) retrain_request <= 1'b1;
    @(posedge clk_core) retrain_request <= 1'b0;
    #20us;
    check(retrain_count == 16'd0, "retrain command performed during the capture reset");
    @(posedge clk_capture) rst_capture <= 1'b0;
    wait_core(300);
    check(retrain_count == 16'd1, $sformatf("held retrain command: count %0d, expected 1", retrain_count));
    wait_lock("long capture reset", ok);
    check(retrain_count == 16'd1, "long capture reset: extra retrains");
    wait_steady("long capture reset");
    check_arrival("after the long capture reset");

    // core reset, then a read in its first cycle
    $display("step 7: core reset, read in the first cycle after it");
    core_reset_request = 1'b1;
    while (core_reset_request)
      wait_core(1);
    wait (rst_core);
    wait_core(2);
    check(rst_core && !arrival_valid, "arrival figures kept over a core reset");
    restart_bounds($time);
    wait_core(18);
    check(core_reset_until % 3 == 0, "core reset does not end before a pass 0");
    check(first_read_issued, "no read on the edge that releases the core reset");
    check(first_after_reset_ok, $sformatf("read of BC %0d in the first cycle after the core reset", first_after_reset));
    wait_core(600);
    check(mode == STEADY, "core reset disturbed the link");
    check_arrival("after the core reset");

    // summary
    check(writes_in_reset == 0, $sformatf("%0d buffer writes during capture reset", writes_in_reset));
    if (scenario == 1)
      check(frame_swapped_locked, "the frame line never swapped slots while locked");
    check(accepted_total > 1000, "too few columns taken");
    check(arrivals_checked == 6, $sformatf("%0d arrival checks ran, expected 6", arrivals_checked));
    $display("columns taken %0d, refused %0d, slot swaps while locked %0d (frame line %0d)",
             accepted_total, rejected_total, slot_swaps_locked, frame_swapped_locked);
    $display("smallest margin from the write of word 0 to its read: %0d ps", margin_min);
    $display("from the frame line pin to the write of word 0: %0d to %0d ps over %0d writes",
             pin_to_write_min, pin_to_write_max, arrivals_noted);
    finish();
  end

  // give up when the stimulus runs out
  initial begin
    wait (loaded);
    #(link_start + BC_TIME * bc_total);
    check(1'b0, "stimulus ran out before the sequence ended");
    finish();
  end

endmodule
