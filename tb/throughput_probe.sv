module throughput_probe
  import cliffside_pkg::*;
();

  // causes of a lane cycle without a term
  typedef enum int {
    DEPENDENT_DEEPER,
    DEPENDENT_ALL,
    DEPENDENT_LAST,
    TAKEN_WRITE_BACK,
    TAKEN_TARGET,
    TAKEN_REMOVAL,
    TAKEN_ENTRY,
    LAST_WAITS_DEPENDENT,
    LAST_WAITS_TERMS,
    LAST_ONE_A_CYCLE,
    UNSORTED_HELD,
    UNSORTED,
    TAGS_IN_USE,
    SEARCH_UNDER_WAY,
    BYPASS_FULL,
    PRODUCER_WINDOW,
    EMIT_FULL,
    NO_EPOCH,
    CLOCK_STOPPED,
    UNCLASSIFIED,
    CAUSES
  } cause_t;

  localparam int WAITING = PAIR_BUFFERS - 1;
  localparam int DECISION_TO_LANE = 5;

  function automatic string cause_name(input int cause);
    case (cause)
      DEPENDENT_DEEPER: return "a  dependent, free term deeper in queue";
      DEPENDENT_ALL: return "a  dependent, every queued term";
      DEPENDENT_LAST: return "a  dependent, last term of update";
      TAKEN_WRITE_BACK: return "b  bank taken by write-back";
      TAKEN_TARGET: return "b  bank taken by target read";
      TAKEN_REMOVAL: return "b  bank taken by removal read";
      TAKEN_ENTRY: return "b  bank taken by entry write";
      LAST_WAITS_DEPENDENT: return "e  last term waits, own terms dependent";
      LAST_WAITS_TERMS: return "e  last term waits for own terms";
      LAST_ONE_A_CYCLE: return "e  last term, one a cycle";
      UNSORTED_HELD: return "e  unsorted, a full queue holds the pair";
      UNSORTED: return "e  terms not yet in bank queue";
      TAGS_IN_USE: return "c  tags all in use";
      SEARCH_UNDER_WAY: return "c  search not yet delivered";
      BYPASS_FULL: return "c  bypass entries full";
      PRODUCER_WINDOW: return "c  producer epoch window";
      EMIT_FULL: return "d  emit buffer full";
      NO_EPOCH: return "d  no epoch from ingest";
      CLOCK_STOPPED: return "d  clock gated";
      UNCLASSIFIED: return "   unclassified";
      default: return "?";
    endcase
  endfunction

  // idle lanes are charged to the banks left without a grant, those that held a term first
  function automatic int cause_rank(input int cause);
    case (cause)
      TAKEN_WRITE_BACK, TAKEN_TARGET, TAKEN_REMOVAL, TAKEN_ENTRY, LAST_ONE_A_CYCLE: return 0;
      DEPENDENT_DEEPER, DEPENDENT_ALL, DEPENDENT_LAST: return 1;
      LAST_WAITS_DEPENDENT, LAST_WAITS_TERMS: return 2;
      UNSORTED_HELD, UNSORTED: return 3;
      UNCLASSIFIED: return 5;
      default: return 4;
    endcase
  endfunction

  // the same charge with the banks that held no term ranked first, to show how much the ranking decides
  function automatic int supply_rank(input int cause);
    int rank;
    rank = cause_rank(cause);
    return (rank == 5) ? 5 : 4 - rank;
  endfunction

  longint window_cycles;
  longint took [LANES];
  longint lane_terms [LANES];
  longint lost [CAUSES][LANES];
  longint lost_supply_first [CAUSES];
  bit [DECISION_TO_LANE:1] window_delay;
  bit reported;
  bit failed;

  // window of the bench: decisions between the transfers of its first and its last output
  bit in_window;

  assign in_window = (cliffside_tb.window_first >= 0) && (cliffside_tb.out_index > cliffside_tb.window_first) &&
                     (cliffside_tb.out_index < cliffside_tb.window_last);

  // updates with terms that still wait for a producer, and banks with terms in the pair buffers, found once
  // a cycle
  bit [TAGS-1:0] update_dependent;
  bit [BANKS-1:0] unsorted;

  task automatic scan_buffers();
    update_dependent = '0;
    unsorted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int position = 0; position < BANK_QUEUE_DEPTH; position++) begin
        if (cliffside_tb.dut.u_bank_arbiter.queue_valid[bank][position] &&
            cliffside_tb.dut.u_bank_arbiter.queue_dependent[bank][position]) begin
          update_dependent[cliffside_tb.dut.u_bank_arbiter.queue_tag[bank][position]] = 1'b1;
        end
      end
    end
    for (int index = 0; index < PAIR_SLOTS; index++) begin
      if (cliffside_tb.dut.u_bank_arbiter.head_valid && cliffside_tb.dut.u_bank_arbiter.head_mask[index]) begin
        unsorted[cliffside_tb.dut.u_bank_arbiter.head_slot[index][BANK_BITS-1:0]] = 1'b1;
        if (cliffside_tb.dut.u_bank_arbiter.head_dependent[index]) begin
          update_dependent[cliffside_tb.dut.u_bank_arbiter.head_tag] = 1'b1;
        end
      end
      if (cliffside_tb.dut.u_bank_arbiter.arrival_valid && cliffside_tb.dut.u_bank_arbiter.arrival_mask[index]) begin
        unsorted[cliffside_tb.dut.u_bank_arbiter.arrival_slot[index][BANK_BITS-1:0]] = 1'b1;
        if (cliffside_tb.dut.u_bank_arbiter.arrival_dependent[index]) begin
          update_dependent[cliffside_tb.dut.u_bank_arbiter.arrival_tag] = 1'b1;
        end
      end
    end
    for (int buffer = 0; buffer < int'(cliffside_tb.dut.u_bank_arbiter.wait_count); buffer++) begin
      int place;
      place = (int'(cliffside_tb.dut.u_bank_arbiter.wait_head) + buffer) % WAITING;
      for (int index = 0; index < PAIR_SLOTS; index++) begin
        if (cliffside_tb.dut.u_bank_arbiter.wait_mask[place][index]) begin
          unsorted[cliffside_tb.dut.u_bank_arbiter.wait_slot[place][index][BANK_BITS-1:0]] = 1'b1;
          if (cliffside_tb.dut.u_bank_arbiter.wait_dependent[place][index]) begin
            update_dependent[cliffside_tb.dut.u_bank_arbiter.wait_tag[place]] = 1'b1;
          end
        end
      end
    end
  endtask

  // the head pair held because a bank queue has no room for its terms
  function automatic bit pair_held();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (cliffside_tb.dut.u_bank_arbiter.head_valid && !cliffside_tb.dut.u_bank_arbiter.bank_done[bank] &&
          !cliffside_tb.dut.u_bank_arbiter.sort_valid[bank][1]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // bank state at the arbiter's decision
  function automatic int bank_cause(input int bank);
    bit queued;
    bit free_queued;
    bit free_deeper;
    bit last_ready;
    bit last_dependent;
    bit last_waiting;
    bit last_waiting_dependent;
    queued = cliffside_tb.dut.u_bank_arbiter.queue_valid[bank][0];
    free_queued = (cliffside_tb.dut.u_bank_arbiter.queue_valid[bank][0] &&
                   !cliffside_tb.dut.u_bank_arbiter.queue_dependent[bank][0]) ||
                  (cliffside_tb.dut.u_bank_arbiter.queue_valid[bank][1] &&
                   !cliffside_tb.dut.u_bank_arbiter.queue_dependent[bank][1]);
    free_deeper = 1'b0;
    for (int position = 2; position < BANK_QUEUE_DEPTH; position++) begin
      if (cliffside_tb.dut.u_bank_arbiter.queue_valid[bank][position] &&
          !cliffside_tb.dut.u_bank_arbiter.queue_dependent[bank][position]) begin
        free_deeper = 1'b1;
      end
    end

    // last terms held for this bank
    last_ready = 1'b0;
    last_dependent = 1'b0;
    last_waiting = 1'b0;
    last_waiting_dependent = 1'b0;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (cliffside_tb.dut.u_bank_arbiter.final_pending[tag] && cliffside_tb.dut.u_bank_arbiter.final_has_term[tag] &&
          (int'(cliffside_tb.dut.u_bank_arbiter.final_slot_held[tag][BANK_BITS-1:0]) == bank) &&
          !(cliffside_tb.dut.u_bank_arbiter.final_found && (int'(cliffside_tb.dut.u_bank_arbiter.final_choice) == tag))) begin
        if (cliffside_tb.dut.u_bank_arbiter.pending_terms[tag] != '0) begin
          last_waiting = 1'b1;
          if (update_dependent[tag]) begin
            last_waiting_dependent = 1'b1;
          end
        end else if (cliffside_tb.dut.u_bank_arbiter.final_dependent_held[tag]) begin
          last_dependent = 1'b1;
        end else begin
          last_ready = 1'b1;
        end
      end
    end

    // a term that could go: only a window-store access on the bank or the one last term a cycle stops it
    if (free_queued || last_ready) begin
      if (cliffside_tb.dut.u_bank_arbiter.blocked[bank]) begin
        case (cliffside_tb.dut.u_bank_arbiter.source)
          SOURCE_WRITE_BACK: return TAKEN_WRITE_BACK;
          SOURCE_TARGET: return TAKEN_TARGET;
          SOURCE_REMOVAL: return TAKEN_REMOVAL;
          default: return TAKEN_ENTRY;
        endcase
      end
      if (last_ready && !free_queued) begin
        return LAST_ONE_A_CYCLE;
      end
      return UNCLASSIFIED;
    end

    // terms held for their producers
    if (queued) begin
      return free_deeper ? DEPENDENT_DEEPER : DEPENDENT_ALL;
    end
    if (last_dependent) begin
      return DEPENDENT_LAST;
    end
    if (last_waiting) begin
      return last_waiting_dependent ? LAST_WAITS_DEPENDENT : LAST_WAITS_TERMS;
    end
    if (unsorted[bank]) begin
      return pair_held() ? UNSORTED_HELD : UNSORTED;
    end

    // nothing for the bank in the arbiter
    if (!cliffside_tb.dut.tag_available) begin
      return TAGS_IN_USE;
    end
    if ((cliffside_tb.dut.u_neighbor_search.target_valid != '0) || (cliffside_tb.dut.u_neighbor_search.read_valid != '0) ||
        cliffside_tb.dut.u_neighbor_search.classify_valid || cliffside_tb.dut.u_neighbor_search.filter_valid ||
        cliffside_tb.dut.u_neighbor_search.choice_valid) begin
      return SEARCH_UNDER_WAY;
    end
    if (!cliffside_tb.dut.u_neighbor_search.head_present) begin
      return NO_EPOCH;
    end
    if (!cliffside_tb.dut.u_neighbor_search.window_room) begin
      return PRODUCER_WINDOW;
    end
    if ((cliffside_tb.dut.u_update_tracker.emit_next - cliffside_tb.dut.emit_head) >= 4'(EMIT_ENTRIES)) begin
      return EMIT_FULL;
    end
    if (!cliffside_tb.dut.allocate_room) begin
      return BYPASS_FULL;
    end
    return UNCLASSIFIED;
  endfunction

  initial begin
    window_cycles = 0;
    window_delay = '0;
    reported = 1'b0;
    failed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      took[lane] = 0;
      lane_terms[lane] = 0;
      for (int cause = 0; cause < CAUSES; cause++) begin
        lost[cause][lane] = 0;
      end
    end
    for (int cause = 0; cause < CAUSES; cause++) begin
      lost_supply_first[cause] = 0;
    end
  end

  // one decision a cycle, read between clock edges
  always @(negedge cliffside_tb.clk) begin
    int used;
    int charged [BANKS];
    int order [BANKS];
    int supply_order [BANKS];
    int candidates;

    // terms that reach the lanes from decisions inside the window
    for (int lane = 0; lane < LANES; lane++) begin
      if (window_delay[DECISION_TO_LANE] && cliffside_tb.dut.lane_valid[lane]) begin
        lane_terms[lane]++;
      end
    end
    window_delay = {window_delay[DECISION_TO_LANE-1:1], in_window};

    if (in_window) begin
      window_cycles++;
      scan_buffers();
      used = $countones(cliffside_tb.dut.u_bank_arbiter.granted) + int'(cliffside_tb.dut.u_bank_arbiter.final_uses_bank);
      for (int lane = 0; lane < LANES && lane < used; lane++) begin
        took[lane]++;
      end

      // the banks left without a grant, ranked
      candidates = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (!cliffside_tb.dut.u_bank_arbiter.granted[bank] &&
            !(cliffside_tb.dut.u_bank_arbiter.final_uses_bank && (int'(cliffside_tb.dut.u_bank_arbiter.final_bank) == bank))) begin
          charged[candidates] = cliffside_tb.dut.u_clock_control.enable ? bank_cause(bank) : CLOCK_STOPPED;
          candidates++;
        end
      end
      for (int i = 0; i < candidates; i++) begin
        order[i] = charged[i];
        supply_order[i] = charged[i];
      end
      for (int i = 1; i < candidates; i++) begin
        for (int j = i; j > 0 && supply_rank(supply_order[j]) < supply_rank(supply_order[j-1]); j--) begin
          int swap;
          swap = supply_order[j];
          supply_order[j] = supply_order[j-1];
          supply_order[j-1] = swap;
        end
      end
      for (int i = 1; i < candidates; i++) begin
        for (int j = i; j > 0 && cause_rank(order[j]) < cause_rank(order[j-1]); j--) begin
          int swap;
          swap = order[j];
          order[j] = order[j-1];
          order[j-1] = swap;
        end
      end

      // lanes are filled in bank order, so the idle lanes are the highest ones
      for (int lane = used; lane < LANES; lane++) begin
        if (lane - used < candidates) begin
          lost[order[lane - used]][lane]++;
          lost_supply_first[supply_order[lane - used]]++;
        end
      end
    end

    if (!reported && (cliffside_tb.window_first >= 0) && (cliffside_tb.out_index >= cliffside_tb.window_last) &&
        (window_delay == '0)) begin
      report();
      reported = 1'b1;
    end
  end

  task automatic report();
    longint bench_cycles;
    longint lane_cycles;
    longint took_total;
    longint idle_total;
    longint sum [LANES];
    longint sum_total;
    bench_cycles = cliffside_tb.window_end_cycle - cliffside_tb.window_start_cycle;
    lane_cycles = longint'(LANES) * window_cycles;
    took_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      took_total += took[lane];
    end
    idle_total = lane_cycles - took_total;

    $display("PROBE window outputs %0d to %0d, %0d cycles (bench %0d), %0d lanes, %0d lane cycles",
             cliffside_tb.window_first, cliffside_tb.window_last - 1, window_cycles, bench_cycles, LANES, lane_cycles);
    $display("PROBE cycles_per_shot %0.3f", real'(window_cycles) / real'(cliffside_tb.window_last - 1 - cliffside_tb.window_first));
    $display("PROBE lane_cycles_per_term %0.4f (%0d terms granted)", real'(lane_cycles) / real'(took_total), took_total);
    $display("PROBE %-42s %8s %6s   %s", "cause", "total", "share", "lanes 0 to 5");
    $display("PROBE %-42s %8d %5.2f%%   %0d %0d %0d %0d %0d %0d", "   term taken", took_total,
             100.0 * real'(took_total) / real'(lane_cycles), took[0], took[1], took[2], took[3], took[4], took[5]);
    for (int cause = 0; cause < CAUSES; cause++) begin
      longint total;
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        total += lost[cause][lane];
      end
      $display("PROBE %-42s %8d %5.2f%%   %0d %0d %0d %0d %0d %0d", cause_name(cause), total,
               100.0 * real'(total) / real'(lane_cycles), lost[cause][0], lost[cause][1], lost[cause][2],
               lost[cause][3], lost[cause][4], lost[cause][5]);
    end

    $display("PROBE ranked with banks that held no term first:");
    for (int cause = 0; cause < CAUSES; cause++) begin
      $display("PROBE supply first %-42s %8d", cause_name(cause), lost_supply_first[cause]);
    end

    // every lane cycle is a term or exactly one cause
    sum_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum[lane] = took[lane];
      for (int cause = 0; cause < CAUSES; cause++) begin
        sum[lane] += lost[cause][lane];
      end
      sum_total += sum[lane];
      if (sum[lane] != window_cycles) begin
        $error("PROBE lane %0d: %0d terms and causes against %0d cycles", lane, sum[lane], window_cycles);
        failed = 1'b1;
      end
      if (lane_terms[lane] != took[lane]) begin
        $error("PROBE lane %0d: %0d terms at the lane against %0d granted", lane, lane_terms[lane], took[lane]);
        failed = 1'b1;
      end
    end
    if (sum_total != lane_cycles) begin
      $error("PROBE %0d terms and causes against %0d lane cycles", sum_total, lane_cycles);
      failed = 1'b1;
    end
    if (window_cycles != bench_cycles || window_cycles == 0) begin
      $error("PROBE window of %0d cycles against the bench's %0d", window_cycles, bench_cycles);
      failed = 1'b1;
    end
    $display("PROBE %0d idle lane cycles, sum of terms and causes %0d of %0d", idle_total, sum_total, lane_cycles);
    if (failed) begin
      $display("PROBE FAIL");
      $fatal(1, "throughput probe check failed");
    end
    $display("PROBE PASS");
  endtask

  final begin
    if (!reported) begin
      $display("PROBE FAIL: the window never closed");
    end
  end

endmodule

bind cliffside_tb throughput_probe u_throughput_probe ();
