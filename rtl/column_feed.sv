// Aligned column feed

module column_feed
  import mht_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_core,
  input  logic [1:0]         pass,
  input  logic               bcr_sample,
  input  logic [11:0]        bcn,
  input  logic               running,
  input  logic               bcr_error,

  input  logic [11:0]        orbit_length,
  input  logic [5:0]         align_delay,
  input  logic [7:0]         seed_threshold,
  input  logic [11:0]        ht_threshold,
  input  logic [4:0]         central_band,
  input  logic [11:0]        central_threshold,
  input  logic               playback_enable,
  input  logic [5:0]         playback_events,
  input  logic               spy_arm,
  input  logic [5:0]         spy_events,

  output logic [6:0]         link_read_address,
  output logic               link_read_enable,
  output logic [1:0]         link_read_word,
  input  logic [3:0][35:0]   link_read_data,
  input  logic [3:0]         link_locked,

  input  logic               host_request,
  input  logic               host_write,
  input  logic [15:0]        host_address,
  input  logic [31:0]        host_write_data,
  output logic               host_done,
  output logic [31:0]        host_read_data,

  output column_t            column_towers,
  output column_info_t       column_info,
  output event_info_t        event_info,
  output logic [3:0]         link_zeroed,
  output logic               spy_done
);

  // read schedule, one BC ahead
  // The send count of the next BC is formed over the three passes from the count that follows
  // bcn, one carry chain per pass, so the three word reads can start in pass 0. bcn holds for
  // the whole BC. An off-schedule BCR makes one read wrong, and that event is suppressed anyway.
  // The feed works from a copy of the orbit length taken a cycle after the register block's,
  // so that the route from the register block carries no arithmetic.
  logic [11:0] orbit_local;

  always_ff @(posedge clk_core)
    orbit_local <= orbit_length;

  initial orbit_local = DEFAULT_ORBIT_LENGTH;

  logic [11:0] send_count;
  logic [11:0] send_check;
  logic [11:0] next_bcn;
  logic [12:0] send_difference;

  always_ff @(posedge clk_core) begin
    if (pass == 2'd0)
      next_bcn <= (bcn + 12'd1 >= orbit_local) ? 12'd0 : bcn + 12'd1;
    if (pass == 2'd1)
      send_difference <= {1'b0, next_bcn} - {7'd0, align_delay};
    if (pass == 2'd2) begin
      send_count <= send_difference[12] ? send_difference[11:0] + orbit_local : send_difference[11:0];
      send_check <= send_count;
    end
  end

  // mark the reads made on the current schedule
  // Each stage of the send count carries a flag that is cleared in every stage at once while the
  // core is stopped and when ALIGN_DELAY or ORBIT_LENGTH changes. Only an entry whose flag
  // survived to the check was read on the count that the core now runs, so only such an entry
  // may set the column index or count as good.
  logic [17:0] schedule_seen;
  logic        schedule_change;
  logic        schedule_flush_now;
  logic        next_current;
  logic        difference_current;
  logic        count_current;
  logic        check_current;
  logic        entry_current;
  logic        count_in_orbit;
  logic        check_in_orbit;
  logic        entry_trains;

  assign schedule_change = schedule_seen != {orbit_local, align_delay};
  assign schedule_flush_now = !running || schedule_change;

  always_ff @(posedge clk_core) begin
    schedule_seen <= {orbit_local, align_delay};
    if (rst_core || schedule_flush_now) begin
      next_current       <= 1'b0;
      difference_current <= 1'b0;
      count_current      <= 1'b0;
      check_current      <= 1'b0;
      entry_current      <= 1'b0;
      entry_trains       <= 1'b0;
    end else begin
      if (pass == 2'd0)
        next_current <= 1'b1;
      if (pass == 2'd1)
        difference_current <= next_current;
      if (pass == 2'd2) begin
        count_current <= difference_current;
        check_current <= count_current;
      end
      if (pass == 2'd0) begin
        entry_current <= check_current;
        entry_trains <= check_current && check_in_orbit;
      end
    end
  end

  // mark the reads of the current orbit
  // In the first ALIGN_DELAY BCs of an orbit the read point names counts of the previous
  // orbit. After an ORBIT_LENGTH change, or before the first BCR, that orbit was counted on
  // another length or phase, and an entry left there can pass the bunch check on the new count
  // although it was sent at another time. Such a read may count as good, but only a read whose
  // send count did not wrap, one of the current orbit, may set the column index.
  always_ff @(posedge clk_core) begin
    if (pass == 2'd2) begin
      count_in_orbit <= !send_difference[12];
      check_in_orbit <= count_in_orbit;
    end
  end

  // issue three word reads per BC
  assign link_read_enable = running;
  assign link_read_address = send_count[6:0];
  assign link_read_word = pass;

  // collect the registered words
  logic [35:0] word0 [4];
  logic [35:0] word1 [4];
  logic [35:0] word2 [4];

  always_ff @(posedge clk_core) begin
    for (int link = 0; link < 4; link++) begin
      if (pass == 2'd1)
        word0[link] <= link_read_data[link];
      if (pass == 2'd2)
        word1[link] <= link_read_data[link];
      if (pass == 2'd0)
        word2[link] <= link_read_data[link];
    end
  end

  // expect a bunch number from the schedule before the bunch word arrives
  logic       column_trained;
  logic [5:0] column_counter;
  logic [3:0][5:0]   tag_column;
  logic [3:0]        tag_event_bit;
  logic [11:0]       expected_bunch [4];
  logic [3:0]        column_agrees;
  logic [3:0][5:0]   adopt_column;
  logic [3:0][5:0]   adopt_column_next;
  logic [3:0][7:0]   adopt_column_marks;
  logic [5:0]        column_counter_next;
  logic [7:0]        column_counter_marks;

  // mark columns 0 to 6 one-hot in bits 0 to 6 and column 63 in bit 7
  function automatic logic [7:0] column_marks(input logic [5:0] column);
    logic [7:0] marks;
    for (int slot = 0; slot < 7; slot++)
      marks[slot] = column == 6'(slot);
    marks[7] = column == 6'd63;
    return marks;
  endfunction

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      tag_column[link] = {word1[link][35:33], word0[link][34:32]};
      tag_event_bit[link] = word1[link][32];
    end
  end

  always_ff @(posedge clk_core) begin
    if (pass == 2'd0) begin
      for (int link = 0; link < 4; link++) begin
        logic [12:0] difference;
        difference = {1'b0, send_check} - {7'd0, tag_column[link]};
        expected_bunch[link] <= difference[12] ? difference[11:0] + orbit_local : difference[11:0];
        column_agrees[link] <= !column_trained || tag_column[link] == column_counter;
        adopt_column[link] <= column_trained ? column_counter : tag_column[link];
        adopt_column_next[link] <= column_trained ? column_counter + 6'd1 : tag_column[link] + 6'd1;
        adopt_column_marks[link] <= column_marks(column_trained ? column_counter : tag_column[link]);
      end
      column_counter_next <= column_counter + 6'd1;
      column_counter_marks <= column_marks(column_counter);
    end
  end

  // accept entries whose bunch number matches the schedule
  // The compare is split into kept halves of two-bit matches. Synthesis otherwise chains the
  // compare and the column choice after it, which is the longest path of pass 1.
  (* keep *) logic [23:0]     bunch_pair_match;
  (* keep *) logic [3:0]      bunch_low_match;
  (* keep *) logic [3:0]      bunch_high_match;
  logic [3:0]                 accepted;
  logic [3:0][87:0]           tag_towers;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      logic [11:0] bunch;
      logic [11:0] expected;
      bunch = {word2[link][35:32], word2[link][31:24]};
      expected = expected_bunch[link];
      for (int pair = 0; pair < 6; pair++)
        bunch_pair_match[6*link + pair] = bunch[2*pair +: 2] == expected[2*pair +: 2];
      bunch_low_match[link] = word0[link][35] && &bunch_pair_match[6*link +: 3];
      bunch_high_match[link] = &bunch_pair_match[6*link + 3 +: 3];
      accepted[link] = bunch_low_match[link] && bunch_high_match[link];
      tag_towers[link] = {word2[link][23:0], word1[link][31:0], word0[link][31:0]};
    end
  end

  // follow the link column index
  // Before the first accepted entry of the current orbit the core has no column index, so that
  // entry sets it and every accepted entry of the same BC counts as good. The candidates already
  // hold the core's own index once it is trained, so only the accept decisions are left for
  // pass 1. An accepted entry that cannot set the index, one of the previous orbit or one read
  // in flight at a start or a schedule change, does not give the column either: the core's own
  // count does. Otherwise its column 63 would close an event out of turn.
  logic [3:0] adopted;
  logic [5:0] column_now;
  logic [5:0] column_now_next;
  logic [7:0] column_now_marks;
  logic [3:0] column_ok;
  logic       first_found;

  // pick the lowest accepted link as a balanced tree
  (* keep *) logic        pick_low_found;
  (* keep *) logic [19:0] pick_low;
  (* keep *) logic [19:0] pick_last;
  (* keep *) logic [19:0] pick_high;

  always_comb begin
    adopted = accepted & {4{entry_trains}};
    pick_low_found = adopted[0] || adopted[1];
    pick_low = adopted[0] ? {adopt_column_marks[0], adopt_column_next[0], adopt_column[0]}
                          : {adopt_column_marks[1], adopt_column_next[1], adopt_column[1]};
    pick_last = adopted[3] ? {adopt_column_marks[3], adopt_column_next[3], adopt_column[3]}
                           : {column_counter_marks, column_counter_next, column_counter};
    pick_high = adopted[2] ? {adopt_column_marks[2], adopt_column_next[2], adopt_column[2]} : pick_last;
    {column_now_marks, column_now_next, column_now} = pick_low_found ? pick_low : pick_high;
    first_found = |adopted;
    column_ok = accepted & column_agrees & {4{entry_current}};
  end

  // register the checked column
  logic [3:0]       checked_ok;
  logic [3:0]       checked_event_bit;
  logic [3:0][87:0] checked_towers;
  logic [5:0]       checked_column;
  logic [7:0]       checked_marks;
  logic             checked_first;
  logic             checked_last;
  logic [11:0]      checked_send;
  logic             checked_valid;

  // follow the link column index again after a schedule change
  // A new ALIGN_DELAY or ORBIT_LENGTH moves the read point, so the core's own
  // index no longer matches the entries. The event being read is dropped.
  logic schedule_moved;
  logic schedule_flush;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      schedule_moved <= 1'b0;
      schedule_flush <= 1'b0;
    end else begin
      if (schedule_change)
        schedule_moved <= 1'b1;
      else if (pass == 2'd1)
        schedule_moved <= 1'b0;
      if (pass == 2'd1)
        schedule_flush <= schedule_moved;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      column_trained <= 1'b0;
      column_counter <= 6'd0;
      checked_valid <= 1'b0;
    end else if (pass == 2'd1) begin
      checked_valid <= running;
      if (schedule_moved)
        column_trained <= 1'b0;
      else if (running)
        column_trained <= column_trained || first_found;
      if (running)
        column_counter <= column_now_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pass == 2'd1) begin
      checked_ok <= column_ok;
      checked_event_bit <= tag_event_bit;
      checked_towers <= tag_towers;
      checked_column <= column_now;
      checked_marks <= column_now_marks;
      checked_send <= send_check;
    end
  end

  assign checked_first = checked_marks[0];
  assign checked_last = checked_marks[7];

  // playback and spy memories
  logic [4:0]        playback_event;
  logic [4:0]        playback_read_event;
  logic [4:0]        playback_event_next;
  logic              playback_active;
  logic              playback_active_now;
  logic [3:0][87:0]  playback_towers;
  logic [4:0]        spy_event;
  logic              spy_pending;
  logic              spy_active;
  logic              spy_write;
  logic [3:0][87:0]  spy_towers;
  logic [5:0]        spy_column;

  // choose the next playback event while the last column is presented
  always_ff @(posedge clk_core) begin
    if (rst_core)
      playback_read_event <= 5'd0;
    else if (pass == 2'd2 && checked_valid && checked_last)
      playback_read_event <= playback_event_next;
  end

  always_comb begin
    if (playback_active && {1'b0, playback_event} + 6'd1 < playback_events)
      playback_event_next = playback_event + 5'd1;
    else
      playback_event_next = 5'd0;
  end

  playback_spy memories (
    .clk_core,
    .pass,
    .bcr_sample,
    .playback_address ({playback_read_event, column_counter}),
    .playback_towers,
    .spy_write,
    .spy_address ({spy_event, spy_column}),
    .spy_towers,
    .host_request,
    .host_write,
    .host_address,
    .host_write_data,
    .host_done,
    .host_read_data
  );

  // decide zeroing per link
  logic [3:0] link_clean;
  logic [3:0] link_bad_seen;
  logic [3:0] link_all_good;
  logic       event_whole;
  logic [3:0] error_at_first;
  logic [3:0] error_after_first;
  logic [3:0] error_now;
  logic [3:0] zero_now;
  logic [3:0] error_event;
  logic [3:0] event_link_error;

  // take the event state terms in pass 1
  // The event state changes only at the pass 2 edge, so these terms still hold when the
  // column is presented, and the wide tower select starts from registers.
  always_ff @(posedge clk_core) begin
    if (pass == 2'd1) begin
      error_at_first <= ~(link_all_good & {4{event_whole}});
      error_after_first <= ~link_clean | link_bad_seen;
    end
  end

  assign playback_active_now = checked_first ? playback_enable : playback_active;

  always_comb begin
    error_now = (checked_first ? error_at_first : error_after_first) | ~checked_ok;
    zero_now = playback_active_now ? 4'd0 : error_now;
    error_event = checked_first ? error_now : (event_link_error | error_now);
  end

  // choose each link's towers
  logic [351:0] presented_towers;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      if (playback_active_now)
        presented_towers[88*link +: 88] = playback_towers[link];
      else if (zero_now[link])
        presented_towers[88*link +: 88] = 88'd0;
      else
        presented_towers[88*link +: 88] = checked_towers[link];
    end
  end

  // pick the event number
  logic [6:0]      event_bits [4];
  logic [3:0]      event_bits_ok;
  logic [6:0]      event_number;
  logic [6:0]      event_number_next;

  always_comb begin
    event_number_next = event_number + 7'd1;
    for (int link = 3; link >= 0; link--)
      if (event_bits_ok[link])
        event_number_next = event_bits[link];
  end

  // event bookkeeping
  logic [1:0]  event_tag;
  logic [11:0] event_bunch;
  logic [7:0]  event_seed_threshold;
  logic [11:0] event_ht_threshold;
  logic [4:0]  event_central_band;
  logic [11:0] event_central_threshold;
  logic        event_bcr_error;
  logic        event_playback;
  logic        spy_next_event;

  assign spy_next_event = {1'b0, spy_event} + 6'd1 < spy_events;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      link_clean <= 4'd0;
      link_bad_seen <= 4'd0;
      link_all_good <= 4'd0;
      event_whole <= 1'b0;
      event_tag <= 2'd0;
      event_bcr_error <= 1'b0;
      event_link_error <= 4'd0;
      event_playback <= 1'b0;
      playback_active <= 1'b0;
      playback_event <= 5'd0;
      column_info <= '0;
      column_towers <= '0;
      link_zeroed <= 4'd0;
      spy_pending <= 1'b0;
      spy_active <= 1'b0;
      spy_done <= 1'b0;
      spy_event <= 5'd0;
      spy_write <= 1'b0;
    end else begin
      spy_write <= 1'b0;
      if (bcr_error)
        event_bcr_error <= 1'b1;
      if (spy_arm) begin
        spy_pending <= 1'b1;
        spy_active <= 1'b0;
        spy_done <= 1'b0;
      end

      // present at the start of the next BC
      if (pass == 2'd2) begin
        column_info.valid <= checked_valid;

        if (checked_valid) begin
          event_link_error <= error_event;

          // open an event at column 0
          if (checked_first) begin
            link_clean <= event_whole ? link_all_good : 4'd0;
            link_all_good <= checked_ok & link_locked;
            link_bad_seen <= ~checked_ok;
            event_whole <= column_trained || playback_enable;
            event_tag <= event_tag + 2'd1;
            event_bunch <= checked_send;
            event_seed_threshold <= seed_threshold;
            event_ht_threshold <= ht_threshold;
            event_central_band <= central_band;
            event_central_threshold <= central_threshold;
            event_bcr_error <= bcr_error;
            event_playback <= playback_enable;
            playback_active <= playback_enable;
            playback_event <= playback_read_event;
          end else begin
            link_all_good <= link_all_good & checked_ok & link_locked;
            link_bad_seen <= link_bad_seen | ~checked_ok;
          end

          // drop the event read across a schedule change
          if (schedule_flush)
            event_whole <= 1'b0;

          column_info.column <= checked_column;
          column_info.tag <= checked_first ? event_tag + 2'd1 : event_tag;
          column_info.bunch <= checked_first ? checked_send : event_bunch;
          column_info.seed_threshold <= checked_first ? seed_threshold : event_seed_threshold;
          column_info.ht_threshold <= checked_first ? ht_threshold : event_ht_threshold;
          column_info.central_band <= checked_first ? central_band : event_central_band;
          column_info.central_threshold <= checked_first ? central_threshold : event_central_threshold;

          column_towers <= presented_towers;
          spy_towers <= presented_towers;
          link_zeroed <= zero_now;

          // spy the presented columns
          if (checked_first) begin
            if (spy_pending) begin
              spy_pending <= 1'b0;
              spy_active <= 1'b1;
              spy_event <= 5'd0;
              spy_write <= 1'b1;
            end else if (spy_active && spy_next_event) begin
              spy_event <= spy_event + 5'd1;
              spy_write <= 1'b1;
            end else if (spy_active) begin
              spy_active <= 1'b0;
              spy_done <= 1'b1;
            end
          end else begin
            spy_write <= spy_active;
          end
          spy_column <= checked_column;
        end
      end
    end
  end

  // step the event number and summary once per BC
  // These registers sit beside the record builder, far from the pass decode, so they take the
  // BC's update from a register of their own, loaded in pass 1 from running as checked_valid is.
  // BCR edges fall in pass 2 while the core runs, so the step lines up with pass 2.
  (* keep *) logic event_step;

  always_ff @(posedge clk_core)
    event_step <= !rst_core && pass == 2'd1 && running;

`ifndef SYNTHESIS
  always @(posedge clk_core)
    if (!rst_core && event_step != (pass == 2'd2 && checked_valid))
      $fatal(1, "column_feed: the event step is out of line with pass 2");
`endif

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      event_number <= 7'd0;
      event_bits_ok <= 4'd0;
      event_info <= '0;
    end else if (event_step) begin
      event_info.valid <= 1'b0;

      // take the event number bits of columns 0 to 6
      if (checked_first) begin
        event_bits_ok <= checked_ok;
        for (int link = 0; link < 4; link++)
          event_bits[link] <= {6'd0, checked_event_bit[link]};
      end else begin
        if (|checked_marks[6:1])
          event_bits_ok <= event_bits_ok & checked_ok;
        for (int slot = 1; slot < 7; slot++)
          if (checked_marks[slot])
            for (int link = 0; link < 4; link++)
              event_bits[link][slot] <= checked_event_bit[link];
      end

      // close the event at column 63
      // A schedule change whose flush reaches this BC drops the event here, because the flush
      // clears event_whole only at this same edge.
      if (checked_last) begin
        event_number <= event_number_next;
        event_info.valid <= 1'b1;
        event_info.tag <= event_tag;
        event_info.bunch <= event_bunch;
        event_info.event_number <= event_number_next;
        event_info.link_error <= event_playback ? 4'd0 : error_event;
        event_info.playback <= event_playback;
        event_info.complete <= event_whole && !schedule_flush && !event_bcr_error && !bcr_error;
      end
    end
  end

endmodule
