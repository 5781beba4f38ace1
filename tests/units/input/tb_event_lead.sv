// Event lead recovery bench

`timescale 1ns / 1ps

module tb_event_lead;

  localparam real PERIOD = 13.333;
  localparam int  WATCHDOG = 3000;
  localparam int  FLIP_FLOPS = 6;

  // Recovery bounds in events dropped or skipped and in core_clk cycles, for one- and two-beat events sent
  // every cycle from a free fetch. None is proved for these recoveries. Without a reset after the
  // perturbation, the one-beat bounds to the lead right for good take the recovery proof's figures of
  // 3 events and 9 cycles, which it checks only to cycle 12 after the upset. The two-beat 17 cycles is
  // the proof's lower limit (16 fails, 17 undecided). The others are the worst seen over seeds 1 to 16
  // in both simulators on the release 2.0 RTL. A recovery with a reset after its perturbation counts
  // from the release of that reset. +bound_reported only reports misses.
  int bound_right_events_one = 3;
  int bound_right_cycles_one = 9;
  int bound_right_events_two = 4;
  int bound_right_cycles_two = 17;
  int bound_reset_right_events_one = 5;
  int bound_reset_right_cycles_one = 14;
  int bound_reset_right_events_two = 5;
  int bound_reset_right_cycles_two = 22;
  int bound_events_one = 6;
  int bound_cycles_one = 18;
  int bound_events_two = 6;
  int bound_cycles_two = 28;
  bit bound_checked = 1;
  int repeats = 12;
  int errors_shown = 30;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n;

  always #(PERIOD / 2.0) clk = !clk;

  // streams
  logic        cand_valid = 1'b0;
  logic        cand_ready;
  logic [3:0]  cand_event = '0;
  logic [7:0]  cand_road = '0;
  logic [71:0] cand_hits = '0;
  logic        cand_last = 1'b0;
  logic        cand_empty = 1'b0;
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [3:0]  hit_event = '0;
  logic [8:0]  hit_addr = '0;
  logic [31:0] hit_data = '0;
  logic        hit_last = 1'b0;
  logic        hit_empty = 1'b0;

  // between the units
  logic        hits_held;
  logic        cands_held;
  logic        run_core;
  logic        write_pointer;
  logic        write_open;
  logic        write_beat;
  logic        write_last;
  logic [3:0]  write_event;
  logic        read_pointer;
  logic        read_closed;
  logic        next_closed;
  logic        none_closed;
  logic [3:0]  read_event;
  logic        read_release;
  logic [1:0]  fetch_pending;
  logic        record_free;
  logic        fetch_idle;
  logic        take;
  logic [3:0]  take_event;
  logic [7:0]  take_road;
  logic [71:0] take_hits;
  logic        take_last;
  logic        take_empty;
  logic        take_buffer;
`ifndef RELEASE_1_7
  logic [3:0]  distance;
  logic        head_passed;
`endif
  logic [7:0]  dropped_gray;
  logic [7:0]  skipped_gray;
  logic        input_busy;
  logic        fetch_busy;

  // record
  logic         rec_road_valid;
  logic         rec_valid;
  logic         rec_empty;
  logic [3:0]   rec_event;
  logic [7:0]   rec_road;
  logic         rec_last;
  logic [127:0] rec_road_word;
  logic [79:0]  rec_radius;
  logic [127:0] rec_position;
  logic         rec_release = 1'b0;

  // Memory ports. The bench checks pairing, not the fetched words, so the read data is held at 0.
  logic [1:0]   store_csb0;
  logic [1:0]   store_web0;
  logic [17:0]  store_addr0;
  logic [63:0]  store_din0;
  logic [1:0]   store_clk1;
  logic [1:0]   store_csb1;
  logic [17:0]  store_addr1;
  logic [63:0]  store_dout1 = '0;
  logic [1:0]   wire_clk1;
  logic [1:0]   wire_csb1;
  logic [17:0]  wire_addr1;
  logic [63:0]  wire_dout1 = '0;
  logic [3:0]   road_clk1;
  logic [3:0]   road_csb1;
  logic [31:0]  road_addr1;
  logic [127:0] road_dout1 = '0;

  lrr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

`ifdef RELEASE_1_7
  lrr_event_lead u_event_lead (.*);
`else
  lrr_event_lead u_event_lead (.*, .head_valid (input_busy), .head_last (take_last));
`endif

  lrr_hit_rx u_hit_rx (.*);

  lrr_event_buffers u_event_buffers (.*);

  lrr_cand_in u_cand_in (.*, .core_busy (input_busy));

  lrr_fetch u_fetch (.*, .core_busy (fetch_busy));

  // Core copy of CTRL.run, through a synchronizer that the core reset clears, as in the top
  logic run_request = 1'b0;
  logic run_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_meta <= 1'b0;
      run_core <= 1'b0;
    end else begin
      run_meta <= run_request;
      run_core <= run_meta;
    end
  end

  // Lead register codes
  function automatic int lead_value(input logic [2:0] code);
`ifdef RELEASE_1_7
    case (code)
      3'b000:  return 0;
      3'b001:  return 1;
      3'b011:  return 2;
      3'b111:  return 3;
      3'b100:  return -1;
      3'b110:  return -2;
      3'b010:  return -4;
      default: return -3;
    endcase
`else
    return int'($signed(code));
`endif
  endfunction

  function automatic logic [2:0] lead_code(input int value);
    for (int c = 0; c < 8; c++) begin
      if (lead_value(3'(c)) == value) return 3'(c);
    end
    return 3'b000;
  endfunction

  function automatic int lead_register();
    return lead_value(u_event_lead.lead);
  endfunction

  // Release 1.7 names the second hresetn synchronizer stage q
  string flip_flop_name [FLIP_FLOPS] = '{
    "lead[0]", "lead[1]", "lead[2]", "full_reset_n", "u_ahb_reset.meta",
`ifdef RELEASE_1_7
    "u_ahb_reset.q"
`else
    "u_ahb_reset.held_n"
`endif
  };

  // Bookkeeping
  int cycle = 0;
  int errors = 0;
  int takes = 0;
  int lead_checks = 0;
  int resets = 0;
  int hreset_alone = 0;
  int full_resets = 0;
  int episodes = 0;
  int not_reached = 0;
  int upsets [FLIP_FLOPS][8];
  int upsets_to [FLIP_FLOPS][8];
  int cases [string];
  string phase = "start";

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= errors_shown) $display("ERROR at cycle %0d (%s): %s", cycle, phase, message);
    if (errors == errors_shown) $display("event_lead bench: further errors are counted, not shown");
  endtask

  // Advance to the point of a cycle where the bench changes resets, run and pauses
  task automatic next_cycle();
    @(posedge clk);
    #2;
  endtask

  // Event shapes
  typedef enum int {
    SHAPE_ONE,
    SHAPE_TWO,
    SHAPE_RANDOM
  } shape_t;

  shape_t shape = SHAPE_RANDOM;
  int     shape_first = 0;
  bit     stalls = 1'b1;
  int     hit_beats [int];
  int     cand_beats [int];

  // Make the beats of an event on both streams: 0 is one empty beat
  task automatic make_shape(input int event_number);
    int hits;
    int candidates;
    if (hit_beats.exists(event_number)) return;
    case (shape)
      SHAPE_ONE: begin
        hits       = $urandom_range(0, 3) == 0 ? 0 : 1;
        candidates = (hits == 0 || $urandom_range(0, 3) == 0) ? 0 : 1;
      end
      SHAPE_TWO: begin
        hits       = $urandom_range(0, 5) == 0 ? 0 : $urandom_range(1, 2);
        candidates = (hits == 0 || $urandom_range(0, 5) == 0) ? 0 : $urandom_range(1, 2);
      end
      default: begin
        hits       = $urandom_range(0, 7) == 0 ? 0 :
                     $urandom_range(0, 9) == 0 ? $urandom_range(5, 16) : $urandom_range(1, 4);
        candidates = (hits == 0 || $urandom_range(0, 5) == 0) ? 0 : $urandom_range(1, 3);
      end
    endcase
    hit_beats[event_number]  = hits;
    cand_beats[event_number] = candidates;
  endtask

  // True event numbers, kept by each source; the lead is their difference. They equal the counts at
  // the ports unless a source counts a beat that the block refused.
  int hit_next = 0;
  int cand_next = 0;
  int hit_true = 0;
  int cand_true = 0;
  int hit_epoch = 0;
  int cand_epoch = 0;
  bit hit_pause = 1'b0;
  bit cand_pause = 1'b0;
  bit hit_count_refused = 1'b0;
  bit cand_count_refused = 1'b0;
  logic hit_handshake = 1'b0;
  logic cand_handshake = 1'b0;
  logic hit_refused = 1'b0;
  logic cand_refused = 1'b0;

  function automatic int true_lead();
    return hit_next - cand_next;
  endfunction

  // A perturbation can let one stream run beyond the range, where the register holds the range's end
  function automatic int held_lead();
    return true_lead() > 3 ? 3 : true_lead() < -2 ? -2 : true_lead();
  endfunction

  always_ff @(posedge clk) begin
    hit_handshake  <= hit_valid && hit_ready;
    cand_handshake <= cand_valid && cand_ready;
    hit_refused    <= hit_valid && !hit_ready;
    cand_refused   <= cand_valid && !cand_ready;
  end

  // Recovery record: the lead is unknown from a perturbation to the first measurement after it
  typedef enum int {
    MEASURE_ONE,
    MEASURE_TWO,
    MEASURE_RANDOM
  } measure_t;

  typedef enum int {
    POINT_RIGHT,
    POINT_TAKE
  } point_t;

  bit       lead_known = 1'b0;
  bit       recovering = 1'b0;
  bit       perturbed = 1'b0;
  bit       unmeasured = 1'b0;
  bit       wrong_last = 1'b0;
  bit       missed = 1'b0;
  bit       gap_open = 1'b0;
  bit       refused_gap = 1'b0;
  bit       lost_hit = 1'b0;
  int       lost_event = 0;
  string    perturbation = "";
  measure_t measure = MEASURE_RANDOM;
  int       start_cycle = 0;
  int       perturb_dropped = 0;
  int       perturb_skipped = 0;
  int       last_dropped = 0;
  int       measurements = 0;
  int       worst_cycles [2][3];
  int       worst_events [2][3];
  string    worst_cycles_by [2][3];
  string    worst_events_by [2][3];
  int       measured [2][3];
  int       over_bound [2] = '{0, 0};
  int       listed_over = 0;
  int       open_at_end = 0;

  // Worst recovery of each case and traffic
  string episode = "";
  string recovery_case = "";
  bit    fetch_free = 1'b0;
  bit    after_reset = 1'b0;
  int    right_cycles = 0;
  int    right_events = 0;
  int    case_count [string];
  int    case_checked [string];
  int    case_cycles [string][2];
  int    case_events [string][2];

  function automatic string traffic_name(input measure_t traffic);
    return traffic == MEASURE_ONE ? "one-beat" : traffic == MEASURE_TWO ? "two-beat" : "random";
  endfunction

  function automatic measure_t shape_measure();
    return shape == SHAPE_ONE ? MEASURE_ONE : shape == SHAPE_TWO ? MEASURE_TWO : MEASURE_RANDOM;
  endfunction

  task automatic perturb(input string what);
    if (recovering) close_recovery();
    recovering      = 1'b1;
    perturbed       = 1'b1;
    unmeasured      = 1'b1;
    lead_known      = 1'b0;
    missed          = 1'b0;
    gap_open        = 1'b0;
    wrong_last      = 1'b0;
    perturbation    = what;
    measure         = shape_measure();
    recovery_case   = $sformatf("%s, %s", episode, traffic_name(measure));
    fetch_free      = fetch_idle && record_free && !take;
    after_reset     = 1'b0;
    right_cycles    = 0;
    right_events    = 0;
    start_cycle     = cycle;
    perturb_dropped = 0;
    perturb_skipped = 0;
    last_dropped    = -1000;
  endtask

  // Open the gap of a last beat counted without a reset: the block never sees that event end
  task automatic lose(input bit hits, input int event_number, input logic last);
    if (!refused_gap || !last) return;
    gap_open   = 1'b1;
    lost_hit   = hits;
    lost_event = event_number;
  endtask

  // Hit source
  initial begin
    wait (core_rst_n);
    forever begin
      int event_number;
      int epoch;
      int beats;
      epoch        = hit_epoch;
      event_number = hit_next;
      make_shape(event_number);
      beats = hit_beats[event_number] == 0 ? 1 : hit_beats[event_number];
      for (int b = 0; b < beats; b++) begin
        bit counted;
        // Present the next beat after the steering has seen the last one's lead
        #1.5;
        wait (!hit_pause || epoch != hit_epoch);
        if (epoch != hit_epoch) break;
        hit_valid = 1'b1;
        hit_true  = event_number;
        hit_event = 4'(event_number);
        hit_addr  = 9'($urandom);
        hit_data  = $urandom;
        hit_last  = b == beats - 1;
        hit_empty = hit_beats[event_number] == 0;
        counted   = 1'b0;
        do begin
          @(posedge clk);
          #1;
          if (hit_count_refused && hit_refused && epoch == hit_epoch) begin
            hit_count_refused = 1'b0;
            counted = 1'b1;
            perturb($sformatf("E3 on the hit stream, event %0d beat %0d of %0d", event_number, b + 1, beats));
            lose(1'b1, event_number, hit_last);
          end
        end while (!hit_handshake && !counted && epoch == hit_epoch);
        hit_valid = 1'b0;
        if (epoch != hit_epoch) break;
        if (hit_last) hit_next = event_number + 1;
        if (stalls && $urandom_range(0, 3) == 0) begin
          repeat ($urandom_range(1, 3)) begin
            @(posedge clk);
            #1;
          end
        end
      end
      if (epoch != hit_epoch) hit_valid = 1'b0;
    end
  end

  // Candidate source
  initial begin
    wait (core_rst_n);
    forever begin
      int event_number;
      int epoch;
      int beats;
      epoch        = cand_epoch;
      event_number = cand_next;
      make_shape(event_number);
      beats = cand_beats[event_number] == 0 ? 1 : cand_beats[event_number];
      for (int b = 0; b < beats; b++) begin
        bit counted;
        // Present the next beat after the steering has seen the last one's lead
        #1.5;
        wait (!cand_pause || epoch != cand_epoch);
        if (epoch != cand_epoch) break;
        cand_valid = 1'b1;
        cand_true  = event_number;
        cand_event = 4'(event_number);
        cand_road  = 8'($urandom);
        cand_hits  = {$urandom, $urandom, $urandom};
        cand_last  = b == beats - 1;
        cand_empty = cand_beats[event_number] == 0;
        counted    = 1'b0;
        do begin
          @(posedge clk);
          #1;
          if (cand_count_refused && cand_refused && epoch == cand_epoch) begin
            cand_count_refused = 1'b0;
            counted = 1'b1;
            perturb($sformatf("E3 on the candidate stream, event %0d beat %0d of %0d", event_number, b + 1, beats));
            lose(1'b0, event_number, cand_last);
          end
        end while (!cand_handshake && !counted && epoch == cand_epoch);
        cand_valid = 1'b0;
        if (epoch != cand_epoch) break;
        if (cand_last) cand_next = event_number + 1;
        if (stalls && $urandom_range(0, 3) == 0) begin
          repeat ($urandom_range(1, 6)) begin
            @(posedge clk);
            #1;
          end
        end
      end
    end
  end

  // Setup model: release each record at once, or after a random hold in random traffic
  int record_hold = 0;

  always @(posedge clk) begin
    #1;
    rec_release = 1'b0;
    if (rst_n && rec_valid) begin
      if (record_hold > 0 && stalls) begin
        record_hold--;
      end else begin
        rec_release = 1'b1;
        record_hold = $urandom_range(0, 9) == 0 ? $urandom_range(10, 60) : $urandom_range(0, 4);
      end
    end
  end

  // Follow the true event of each buffer and of the input register, and check every take
  int buffer_event [2] = '{0, 0};
  int head_event = 0;

  always @(posedge clk) begin
    int  head_distance;
    bit  measuring;

    // Find a measurement: the head meets a closed buffer at -3 to 4 while the clear is off
    head_distance = head_event - buffer_event[read_pointer];
    measuring     = input_busy && read_closed && u_event_lead.full_reset_n && head_distance >= -3 &&
                    head_distance <= 4;
    if (measuring) measurements++;
    if (measuring && unmeasured) begin
      unmeasured = 1'b0;
      lead_known = 1'b1;
    end
    // Close the gap at the first measurement past the lost event
    if (measuring && gap_open &&
        (lost_hit ? buffer_event[read_pointer] > lost_event : head_event > lost_event)) begin
      gap_open = 1'b0;
    end

    if (write_beat && write_last) buffer_event[write_pointer] = hit_true;
    if (cand_valid && cand_ready) head_event = cand_true;

    if (recovering && u_cand_in.drop && head_event != last_dropped) begin
      perturb_dropped++;
      last_dropped = head_event;
    end
    if (recovering && u_cand_in.skip) perturb_skipped++;

    if (take) begin
      takes++;
      if (head_event != buffer_event[read_pointer]) begin
        fail($sformatf("candidate of event %0d taken against the hits of event %0d (%0d and %0d modulo 16)",
                       head_event, buffer_event[read_pointer], take_event, read_event));
      end else if (take_event !== 4'(head_event)) begin
        fail($sformatf("take_event %0d for a candidate of event %0d", take_event, head_event));
      end
      // A take while a flip of the clear register holds the clear sets nothing
      if (perturbed && u_event_lead.full_reset_n) begin
        perturbed = 1'b0;
        note(POINT_TAKE, cycle + 1 - start_cycle, perturb_dropped + perturb_skipped);
      end
    end
  end

  // Keep the worst figures of each traffic and check the bounds
  task automatic note(input point_t point, input int cycles, input int events);
    int    cycles_bound;
    int    events_bound;
    string point_name;
    bit    checked;

    // Record the case
    if (!case_count.exists(recovery_case)) begin
      case_count[recovery_case]   = 0;
      case_checked[recovery_case] = 0;
      case_cycles[recovery_case]  = '{0, 0};
      case_events[recovery_case]  = '{0, 0};
    end
    // The bound assumes a free fetch, which a take in the cycle of an upset does not leave
    checked = measure != MEASURE_RANDOM && fetch_free;
    if (point == POINT_TAKE) case_count[recovery_case]++;
    if (point == POINT_TAKE && checked) case_checked[recovery_case]++;
    if (measure != MEASURE_RANDOM && !checked) return;
    if (cycles > case_cycles[recovery_case][point]) case_cycles[recovery_case][point] = cycles;
    if (events > case_events[recovery_case][point]) case_events[recovery_case][point] = events;

    // Find the bound
    if (point == POINT_RIGHT && after_reset) begin
      point_name   = "lead right";
      events_bound = measure == MEASURE_ONE ? bound_reset_right_events_one : bound_reset_right_events_two;
      cycles_bound = measure == MEASURE_ONE ? bound_reset_right_cycles_one : bound_reset_right_cycles_two;
    end else if (point == POINT_RIGHT) begin
      point_name   = "lead right";
      events_bound = measure == MEASURE_ONE ? bound_right_events_one : bound_right_events_two;
      cycles_bound = measure == MEASURE_ONE ? bound_right_cycles_one : bound_right_cycles_two;
    end else begin
      point_name   = "first take";
      events_bound = measure == MEASURE_ONE ? bound_events_one : bound_events_two;
      cycles_bound = measure == MEASURE_ONE ? bound_cycles_one : bound_cycles_two;
    end

    // After E3 without a reset the register stays one off the sources' numbering until a measurement
    // past the lost event, so a miss there is listed rather than failed, and kept out of the worst figures
    if (checked && refused_gap && (cycles > cycles_bound || events > events_bound)) begin
      listed_over++;
      if (listed_over <= 3) begin
        $display("event_lead bench: listed over the bound, %s %0d cycles and %0d events after %s from cycle %0d",
                 point_name, cycles, events, perturbation, start_cycle);
      end
      return;
    end

    // Keep the worst of each traffic
    measured[point][measure]++;
    if (cycles > worst_cycles[point][measure]) begin
      worst_cycles[point][measure] = cycles;
      worst_cycles_by[point][measure] = perturbation;
    end
    if (events > worst_events[point][measure]) begin
      worst_events[point][measure] = events;
      worst_events_by[point][measure] = perturbation;
    end
    if (!checked) return;

    // Check the bound
    if (cycles > cycles_bound || events > events_bound) begin
      over_bound[point]++;
      if (bound_checked) begin
        fail($sformatf("%s %0d cycles and %0d events after %s from cycle %0d (%s), bound %0d cycles and %0d events",
                       point_name, cycles, events, perturbation, start_cycle, recovery_case, cycles_bound,
                       events_bound));
      end else if (over_bound[point] <= 5) begin
        $display("event_lead bench: %s %0d cycles and %0d events after %s from cycle %0d, over %0d cycles or %0d events",
                 point_name, cycles, events, perturbation, start_cycle, cycles_bound, events_bound);
      end
    end
  endtask

  // Close a recovery at the end of its settling: the lead has been right since the cycle after the last
  // wrong one

  task automatic close_recovery();
    recovering = 1'b0;
    if (wrong_last) begin
      open_at_end++;
      fail($sformatf("lead register %0d still wrong at the end of the recovery, true lead %0d, after %s", lead_register(),
                     true_lead(), perturbation));
      return;
    end
    note(POINT_RIGHT, right_cycles, right_events);
  endtask

  // Compare the lead register with the true lead once both have taken the edge. Two cases are let
  // through and counted. While a perturbation holds the true lead beyond the range, the register holds
  // the range's end at each measurement, and an event that the stream behind completes steps it one
  // inward until the next. After a last beat counted without a reset, a measurement that still meets
  // the lost event's buffer or input register beat sets the lead one off; that is a listed miss.
  bit lead_wrong = 1'b0;
  int lead_before = 0;
  int range_steps = 0;
  int range_step_beats = 0;
  int listed_misses [2] = '{0, 0};

  function automatic bit stepped_in();
    return (lead_before > 3 && true_lead() == lead_before - 1 && lead_register() == held_lead() - 1) ||
           (lead_before < -2 && true_lead() == lead_before + 1 && lead_register() == held_lead() + 1);
  endfunction

  always @(posedge clk) begin
    #3;
    // Follow the lead through a recovery, reset cycles included
    if (recovering) begin
      if (lead_register() != true_lead()) begin
        wrong_last = 1'b1;
      end else if (wrong_last) begin
        wrong_last   = 1'b0;
        right_cycles = cycle - start_cycle;
        right_events = perturb_dropped + perturb_skipped;
      end
    end
    if (lead_known) begin
      lead_checks++;
      if (lead_register() == held_lead()) begin
        if (!recovering && (true_lead() < -2 || true_lead() > 3)) begin
          fail($sformatf("true lead %0d outside -2 to 3", true_lead()));
          lead_known = 1'b0;
          lead_wrong = 1'b1;
        end
      end else if (stepped_in()) begin
        range_steps++;
        if ((lead_before > 3 && hit_valid && hit_ready) || (lead_before < -2 && cand_valid && cand_ready)) begin
          range_step_beats++;
        end
      end else if (gap_open) begin
        if (!missed) begin
          missed = 1'b1;
          listed_misses[lost_hit]++;
          if (listed_misses[0] + listed_misses[1] <= 3) begin
            $display("event_lead bench: listed miss at cycle %0d, lead register %0d, true lead %0d after %s",
                     cycle, lead_register(), true_lead(), perturbation);
          end
        end
      end else begin
        fail($sformatf("lead register %0d (code %b), true lead %0d, %s", lead_register(), u_event_lead.lead,
                       true_lead(), perturbation == "" ? "no perturbation" : {"after ", perturbation}));
        lead_known = 1'b0;
        lead_wrong = 1'b1;
      end
    end
    lead_before = true_lead();
  end

  // With +mispair, give the input register the read buffer's event number once a beat meets a closed
  // buffer of another event, so that the pairing check is seen to fail
  int mispaired = 0;
  bit cases_started = 1'b0;

  initial begin
    if ($test$plusargs("mispair")) begin
      wait (cases_started);
      while (mispaired == 0) begin
        @(posedge clk);
        #2;
        if (rst_n && input_busy && read_closed && head_event != buffer_event[read_pointer]) begin
          u_cand_in.head_event = read_event;
          mispaired++;
          $display("event_lead bench: input register set to event %0d at cycle %0d, its beat is of event %0d",
                   read_event, cycle, head_event);
        end
      end
    end
  end

  // Catch a stop of both streams
  int since_take = 0;
  bit stuck = 1'b0;

  always @(posedge clk) begin
    since_take = (take || hit_pause || cand_pause) ? 0 : since_take + 1;
    if (since_take == WATCHDOG) begin
      fail($sformatf("no take for %0d cycles, lead register %0d, true lead %0d, hit_ready %b, cand_ready %b",
                     WATCHDOG, lead_register(), true_lead(), hit_ready, cand_ready));
      stuck = 1'b1;
    end
  end

  // Resets
  int last_release = 0;

  function automatic bit in_reset();
    return !core_rst_n || !hresetn || !rst_n;
  endfunction

  // Count a recovery from the last reset after its perturbation
  task automatic released();
    last_release = cycle;
    if (recovering) begin
      start_cycle     = cycle;
      fetch_free      = fetch_idle && record_free;
      after_reset     = 1'b1;
      perturb_dropped = 0;
      perturb_skipped = 0;
      if (!wrong_last) begin
        right_cycles = 0;
        right_events = 0;
      end
    end
  endtask

  task automatic core_reset(input int length);
    core_rst_n = 1'b0;
    resets++;
    repeat (length) next_cycle();
    core_rst_n = 1'b1;
    released();
  endtask

  task automatic hreset(input int length, input int run_delay);
    hresetn = 1'b0;
    run_request = 1'b0;
    hreset_alone++;
    repeat (length) next_cycle();
    hresetn = 1'b1;
    released();
    repeat (run_delay) next_cycle();
    run_request = 1'b1;
  endtask

  // Both resets overlapping; with restart, both sources begin again from one event
  task automatic full_reset(input bit restart);
    int core_length;
    int host_length;
    core_length = $urandom_range(8, 14);
    host_length = $urandom_range(4, 14);
    if (restart) lead_known = 1'b0;
    core_rst_n  = 1'b0;
    hresetn     = 1'b0;
    run_request = 1'b0;
    full_resets++;
    if (restart) begin
      int first;
      first = (hit_next > cand_next ? hit_next : cand_next) + $urandom_range(1, 20);
      hit_epoch++;
      cand_epoch++;
      hit_next  = first;
      cand_next = first;
      hit_count_refused  = 1'b0;
      cand_count_refused = 1'b0;
    end else begin
      perturb($sformatf("E5 full reset at lead %0d", true_lead()));
    end
    for (int n = 1; n <= 14; n++) begin
      next_cycle();
      if (n == core_length) core_rst_n = 1'b1;
      if (n == host_length) hresetn = 1'b1;
      if (core_rst_n && hresetn) break;
    end
    released();
    run_request = 1'b1;
    if (restart) begin
      recovering = 1'b0;
      perturbed  = 1'b0;
      unmeasured = 1'b0;
      wrong_last = 1'b0;
      lead_known = 1'b1;
      lead_wrong = 1'b0;
      stuck      = 1'b0;
      since_take = 0;
    end
  endtask

  // Bring the block back after a failure, so that the run goes on
  task automatic resynchronize();
    hit_pause  = 1'b0;
    cand_pause = 1'b0;
    full_reset(1'b1);
  endtask

  // Traffic control
  task automatic set_shape(input shape_t next_shape);
    shape       = next_shape;
    shape_first = (hit_next > cand_next ? hit_next : cand_next) + 1;
    stalls      = next_shape == SHAPE_RANDOM;
  endtask

  function automatic bit shaped();
    return hit_next >= shape_first && cand_next >= shape_first;
  endfunction

  // Drive the true lead to a goal by pausing one source between beats; a core reset frees a stall
  task automatic steer(input int goal, output bit reached);
    int waited;
    int still;
    int last_lead;
    waited    = 0;
    still     = 0;
    last_lead = 1000;
    reached   = 1'b0;
    while (waited < 2500) begin
      int lead;
      lead = true_lead();
      if (lead_known && !in_reset() && lead == goal && shaped()) begin
        reached = 1'b1;
        break;
      end
      hit_pause  = lead_known && shaped() && lead > goal;
      cand_pause = lead_known && shaped() && lead < goal;
      next_cycle();
      waited++;
      if (lead == last_lead && (hit_pause || cand_pause || !shaped())) begin
        still++;
      end else begin
        still = 0;
      end
      last_lead = lead;
      if (still >= 40) begin
        core_reset($urandom_range(8, 12));
        still = 0;
      end
      if (!lead_known && !perturbed) resynchronize();
    end
    hit_pause  = 1'b0;
    cand_pause = 1'b0;
  endtask

  // Reach a goal and hold both sources there until the fetch and records are free
  task automatic reach_quiet(input int goal, output bit reached);
    for (int attempt = 0; attempt < 20; attempt++) begin
      steer(goal, reached);
      if (!reached) return;
      hit_pause  = 1'b1;
      cand_pause = 1'b1;
      for (int waited = 0; waited < 100 && !(fetch_idle && record_free && !take); waited++) next_cycle();
      if (lead_known && true_lead() == goal && fetch_idle && record_free && !take && !in_reset()) return;
      hit_pause  = 1'b0;
      cand_pause = 1'b0;
    end
    reached = 1'b0;
  endtask

  // Wait for the first take and the lead right after a perturbation, then let traffic run on
  task automatic settle(input int cycles);
    int waited;
    waited = 0;
    while ((perturbed || wrong_last) && waited < WATCHDOG) begin
      next_cycle();
      waited++;
    end
    if (perturbed) begin
      fail($sformatf("no take within %0d cycles after %s", WATCHDOG, perturbation));
      perturbed = 1'b0;
    end
    repeat (cycles) next_cycle();
    if (recovering) close_recovery();
    if (lead_wrong || stuck || !lead_known) resynchronize();
  endtask

  // Upsets
  task automatic flip(input int flip_flop, input int from_state);
    int to_state;
    if (from_state < -2) u_event_lead.lead = lead_code(from_state);
    case (flip_flop)
      0, 1, 2: u_event_lead.lead = u_event_lead.lead ^ 3'(1 << flip_flop);
      3:       u_event_lead.full_reset_n = !u_event_lead.full_reset_n;
      4:       u_event_lead.u_ahb_reset.meta = !u_event_lead.u_ahb_reset.meta;
`ifdef RELEASE_1_7
      default: u_event_lead.u_ahb_reset.q = !u_event_lead.u_ahb_reset.q;
`else
      default: u_event_lead.u_ahb_reset.held_n = !u_event_lead.u_ahb_reset.held_n;
`endif
    endcase
    #0.5;
    to_state = lead_register();
    upsets[flip_flop][from_state + 4]++;
    upsets_to[flip_flop][to_state + 4]++;
    perturb($sformatf("flip of %s at lead %0d (true %0d, now %0d, %s)", flip_flop_name[flip_flop], from_state,
                      true_lead(), to_state, shape.name()));
  endtask

  // One upset: 0 and 1 with events of one and two beats sent every cycle from a quiet block, 2 in
  // random traffic, 3 inside a core reset, measured from its release, and 4 in the first cycle with a
  // beat in the input register against a closed buffer, which is a measuring cycle once the lead is right
  task automatic upset(input int flip_flop, input int from_state, input int variant);
    int goal;
    bit reached;
    episodes++;
    episode = variant == 3 ? $sformatf("flip of %s in a core reset", flip_flop_name[flip_flop]) :
              variant == 4 ? $sformatf("flip of %s at a compare", flip_flop_name[flip_flop]) :
              $sformatf("flip of %s", flip_flop_name[flip_flop]);
    set_shape(variant == 0 ? SHAPE_ONE : variant == 1 ? SHAPE_TWO :
              variant == 2 ? SHAPE_RANDOM : (from_state % 2 == 0) ? SHAPE_ONE : SHAPE_TWO);
    goal = from_state >= -2 ? from_state : $urandom_range(0, 5) - 2;
    if (variant == 2) begin
      steer(goal, reached);
    end else begin
      reach_quiet(goal, reached);
    end
    if (!reached) begin
      not_reached++;
      $display("event_lead bench: lead %0d not reached by cycle %0d for %s, variant %0d", goal, cycle, flip_flop_name[flip_flop],
               variant);
      hit_pause  = 1'b0;
      cand_pause = 1'b0;
      return;
    end

    if (variant == 3) begin
      int length;
      int at;
      length = $urandom_range(8, 12);
      at     = $urandom_range(0, length - 1);
      hit_pause   = 1'b0;
      cand_pause  = 1'b0;
      core_rst_n  = 1'b0;
      resets++;
      repeat (at) next_cycle();
      flip(flip_flop, from_state);
      repeat (length - at) next_cycle();
      core_rst_n = 1'b1;
      released();
    end else if (variant == 4) begin
      int waited;
      hit_pause  = 1'b0;
      cand_pause = 1'b0;
      waited     = 0;
      while (!(input_busy && read_closed) && waited < 100) begin
        @(posedge clk);
        #0.5;
        waited++;
      end
      #1.5;
      flip(flip_flop, from_state);
    end else begin
      hit_pause  = 1'b0;
      cand_pause = 1'b0;
      flip(flip_flop, from_state);
    end
    settle($urandom_range(20, 60));
  endtask

  // Recovery cases
  task automatic e3_plain(input bit hits, input shape_t traffic);
    int goal;
    bit reached;
    episodes++;
    set_shape(traffic);
    goal = $urandom_range(0, 5) - 2;
    steer(goal, reached);
    if (!reached) begin
      not_reached++;
      return;
    end
    refused_gap = 1'b1;
    episode = hits ? "E3 without a reset, hit stream" : "E3 without a reset, candidate stream";
    if (hits) begin
      hit_count_refused = 1'b1;
    end else begin
      cand_count_refused = 1'b1;
    end
    for (int waited = 0; waited < 500 && (hit_count_refused || cand_count_refused); waited++) next_cycle();
    hit_count_refused  = 1'b0;
    cand_count_refused = 1'b0;
    cases[hits ? "E3 without a reset, hit stream" : "E3 without a reset, candidate stream"]++;
    settle($urandom_range(20, 60));
    refused_gap = 1'b0;
  endtask

  // A core reset that falls 1 ns before an edge in which the source sees ready and counts the beat
  task automatic e3_reset(input bit hits, input shape_t traffic);
    int goal;
    bit reached;
    bit armed;
    episodes++;
    set_shape(traffic);
    goal = $urandom_range(0, 5) - 2;
    steer(goal, reached);
    if (!reached) begin
      not_reached++;
      return;
    end
    armed = 1'b0;
    episode = hits ? "E3 at a late core reset, hit stream" : "E3 at a late core reset, candidate stream";
    for (int tries = 0; tries < 200 && !armed; tries++) begin
      @(posedge clk);
      #(PERIOD - 2.0);
      if (hits ? (hit_valid && hit_ready) : (cand_valid && cand_ready)) begin
        if (hits) begin
          hit_count_refused = 1'b1;
        end else begin
          cand_count_refused = 1'b1;
        end
        armed = 1'b1;
        #1 core_rst_n = 1'b0;
        resets++;
      end
    end
    if (!armed) begin
      $display("event_lead bench: no transfer to cut on the %s stream", hits ? "hit" : "candidate");
      return;
    end
    repeat ($urandom_range(8, 12)) next_cycle();
    core_rst_n = 1'b1;
    released();
    hit_count_refused  = 1'b0;
    cand_count_refused = 1'b0;
    cases[hits ? "E3 at a late core reset, hit stream" : "E3 at a late core reset, candidate stream"]++;
    settle($urandom_range(20, 60));
  endtask

  // A full reset in mid-traffic that the sources do not follow
  task automatic e5(input int goal, input shape_t traffic);
    bit reached;
    episodes++;
    set_shape(traffic);
    steer(goal, reached);
    if (!reached) begin
      not_reached++;
      return;
    end
    episode = "E5";
    full_reset(1'b0);
    cases["E5"]++;
    settle($urandom_range(20, 60));
  endtask

  // A core reset one or two cycles after hresetn ends, with the sources going on; from three cycles on
  // the resets are separate and the lead must be kept
  task automatic e19(input int gap, input shape_t traffic);
    int goal;
    bit reached;
    episodes++;
    set_shape(traffic);
    goal = $urandom_range(0, 5) - 2;
    steer(goal, reached);
    if (!reached) begin
      not_reached++;
      return;
    end
    hresetn     = 1'b0;
    run_request = 1'b0;
    repeat ($urandom_range(4, 8)) next_cycle();
    hresetn     = 1'b1;
    run_request = 1'b1;
    repeat (gap) next_cycle();
    episode = $sformatf("E19, core reset %0d cycles after hresetn", gap);
    if (gap < 3) perturb($sformatf("E19 core reset %0d cycles after hresetn at lead %0d", gap, true_lead()));
    core_reset($urandom_range(8, 12));
    cases[$sformatf("E19, core reset %0d cycles after hresetn", gap)]++;
    settle($urandom_range(20, 60));
  endtask

  // A core reset before the first take after an upset or a full reset that the sources do not follow
  task automatic reset_in_recovery(input shape_t traffic);
    int goal;
    bit reached;
    episodes++;
    set_shape(traffic);
    goal = $urandom_range(0, 5) - 2;
    reach_quiet(goal, reached);
    if (!reached) begin
      not_reached++;
      return;
    end
    hit_pause  = 1'b0;
    cand_pause = 1'b0;
    episode    = "core reset during recovery";
    if ($urandom_range(0, 1) == 0) begin
      u_event_lead.lead = lead_code($urandom_range(0, 7) - 4);
      perturb($sformatf("lead set to %0d at lead %0d, core reset after", lead_register(), goal));
      next_cycle();
    end else begin
      full_reset(1'b0);
    end
    if (perturbed) begin
      core_reset($urandom_range(8, 12));
      cases["core reset during recovery"]++;
    end
    settle($urandom_range(20, 60));
  endtask

  // hresetn alone with the hits held at a lead of 3
  task automatic hreset_held();
    bit reached;
    episodes++;
    set_shape(SHAPE_RANDOM);
    steer(3, reached);
    if (!reached) begin
      not_reached++;
      return;
    end
    cand_pause = 1'b1;
    next_cycle();
    if (true_lead() == 3 && !hits_held) fail("hits not held at a lead of 3");
    hreset($urandom_range(4, 10), $urandom_range(2, 20));
    cand_pause = 1'b0;
    cases["hresetn alone at a lead of 3"]++;
    repeat ($urandom_range(40, 100)) next_cycle();
  endtask

  // Scan chain through the lead's flip-flops, in the order of the flip-flop names. The RTL has no scan
  // muxes, so a shift is deposited on the registers after each edge.
  function automatic logic [5:0] chain();
`ifdef RELEASE_1_7
    return {u_event_lead.u_ahb_reset.q, u_event_lead.u_ahb_reset.meta, u_event_lead.full_reset_n, u_event_lead.lead};
`else
    return {u_event_lead.u_ahb_reset.held_n, u_event_lead.u_ahb_reset.meta, u_event_lead.full_reset_n,
            u_event_lead.lead};
`endif
  endfunction

  task automatic load_chain(input logic [5:0] bits);
    u_event_lead.lead             = bits[2:0];
    u_event_lead.full_reset_n     = bits[3];
    u_event_lead.u_ahb_reset.meta = bits[4];
`ifdef RELEASE_1_7
    u_event_lead.u_ahb_reset.q    = bits[5];
`else
    u_event_lead.u_ahb_reset.held_n = bits[5];
`endif
  endtask

  // Scan shift in test mode from a quiet block, then either straight back to traffic with the sources
  // going on, or through a core reset in test mode that must clear the lead, with both sources restarting
  int scan_shifts = 0;
  int scan_clears = 0;

  task automatic scan_shift(input bit with_reset, input shape_t traffic);
    int goal;
    int length;
    bit reached;
    episodes++;
    episode = with_reset ? "scan shift, core reset in test mode" : "scan shift";
    set_shape(traffic);
    goal = $urandom_range(0, 5) - 2;
    reach_quiet(goal, reached);
    if (!reached) begin
      not_reached++;
      hit_pause  = 1'b0;
      cand_pause = 1'b0;
      return;
    end
    if (recovering) close_recovery();
    lead_known = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    length     = $urandom_range(3, 12);
    for (int n = 0; n < length; n++) begin
      @(posedge clk);
      #0.5;
      load_chain({chain(), 1'($urandom)});
    end
    next_cycle();
    scan_en = 1'b0;
    scan_shifts++;

    if (with_reset) begin
      int first;
      core_rst_n = 1'b0;
      resets++;
      #1;
      if (lead_register() != 0) fail($sformatf("core reset in test mode left the lead at %0d", lead_register()));
      first = (hit_next > cand_next ? hit_next : cand_next) + $urandom_range(1, 20);
      hit_epoch++;
      cand_epoch++;
      hit_next           = first;
      cand_next          = first;
      hit_count_refused  = 1'b0;
      cand_count_refused = 1'b0;
      repeat ($urandom_range(8, 12)) next_cycle();
      if (lead_register() != 0) fail($sformatf("lead %0d during a core reset in test mode", lead_register()));
      core_rst_n = 1'b1;
      repeat (4) next_cycle();
      test_mode  = 1'b0;
      released();
      scan_clears++;
      recovering = 1'b0;
      perturbed  = 1'b0;
      unmeasured = 1'b0;
      wrong_last = 1'b0;
      lead_known = 1'b1;
      lead_wrong = 1'b0;
      stuck      = 1'b0;
      since_take = 0;
      cases["scan shift, core reset in test mode"]++;
    end else begin
      test_mode = 1'b0;
      perturb($sformatf("scan shift of %0d cycles at lead %0d, lead now %0d, chain %b", length, goal, lead_register(),
                        chain()));
      cases["scan shift"]++;
    end
    hit_pause  = 1'b0;
    cand_pause = 1'b0;
    settle($urandom_range(20, 60));
  endtask

  // Random traffic with every kind of reset the rules allow
  task automatic traffic(input int count);
    set_shape(SHAPE_RANDOM);
    for (int n = 0; n < count; n++) begin
      int kind;
      repeat ($urandom_range(200, 900)) next_cycle();
      kind = $urandom_range(0, 99);
      if (kind < 35) begin
        core_reset($urandom_range(8, 12));
      end else if (kind < 50) begin
        hit_pause  = 1'b1;
        cand_pause = 1'b1;
        for (int waited = 0; waited < 300 && (input_busy || fetch_busy || hit_valid || cand_valid); waited++) begin
          next_cycle();
        end
        core_reset($urandom_range(8, 12));
        hit_pause  = 1'b0;
        cand_pause = 1'b0;
      end else if (kind < 70) begin
        hreset($urandom_range(4, 10), $urandom_range(2, 60));
      end else if (kind < 85) begin
        full_reset(1'b1);
      end else begin
        run_request = 1'b0;
        repeat ($urandom_range(1, 100)) next_cycle();
        run_request = 1'b1;
      end
      if (lead_wrong || stuck) resynchronize();
    end
  endtask

  // Summary
  task automatic summary();
    string line;
    $display("event_lead bench: upsets by flip-flop and lead state at the flip (-4 and -3 set by a flip in the same cycle)");
    $display("event_lead bench:   %-20s   -4   -3   -2   -1    0    1    2    3", "flip-flop");
    for (int f = 0; f < FLIP_FLOPS; f++) begin
      line = $sformatf("  %-20s", flip_flop_name[f]);
      for (int s = 0; s < 8; s++) line = {line, $sformatf(" %4d", upsets[f][s])};
      $display("event_lead bench: %s", line);
    end
    $display("event_lead bench: lead register right after the flip");
    for (int f = 0; f < FLIP_FLOPS; f++) begin
      line = $sformatf("  %-20s", flip_flop_name[f]);
      for (int s = 0; s < 8; s++) line = {line, $sformatf(" %4d", upsets_to[f][s])};
      $display("event_lead bench: %s", line);
    end
    foreach (cases[name]) $display("event_lead bench: %-45s %3d", name, cases[name]);
    $display("event_lead bench: worst recovery by case and traffic, in events and cycles, of the recoveries checked against the bound (all in random traffic)");
    $display("event_lead bench:   %-56s %5s %7s %13s %13s", "case", "count", "checked", "lead right", "first take");
    foreach (case_count[name]) begin
      $display("event_lead bench:   %-56s %5d %7d %5d %7d %5d %7d", name, case_count[name], case_checked[name],
               case_events[name][POINT_RIGHT], case_cycles[name][POINT_RIGHT], case_events[name][POINT_TAKE],
               case_cycles[name][POINT_TAKE]);
    end
    for (int m = 0; m < 3; m++) begin
      string traffic_label;
      traffic_label = m == 0 ? "one-beat events sent every cycle from a free fetch" :
                     m == 1 ? "two-beat events sent every cycle from a free fetch" : "random traffic";
      for (int p = 0; p < 2; p++) begin
        $display("event_lead bench: %s, %s: %0d recoveries, worst %0d cycles (%s), worst %0d events (%s)",
                 traffic_label, p == POINT_RIGHT ? "lead right for good" : "first take", measured[p][m],
                 worst_cycles[p][m], worst_cycles_by[p][m], worst_events[p][m], worst_events_by[p][m]);
      end
    end
    $display("event_lead bench: bound to the lead right, one beat %0d events %0d cycles, two beats %0d events %0d cycles",
             bound_right_events_one, bound_right_cycles_one, bound_right_events_two, bound_right_cycles_two);
    $display("event_lead bench: bound to the lead right after a reset, one beat %0d events %0d cycles, two beats %0d events %0d cycles",
             bound_reset_right_events_one, bound_reset_right_cycles_one, bound_reset_right_events_two,
             bound_reset_right_cycles_two);
    $display("event_lead bench: bound to the first take, one beat %0d events %0d cycles, two beats %0d events %0d cycles",
             bound_events_one, bound_cycles_one, bound_events_two, bound_cycles_two);
    $display("event_lead bench: %0d recoveries over the bound to the lead right, %0d over the bound to the first take",
             over_bound[POINT_RIGHT], over_bound[POINT_TAKE]);
    $display("event_lead bench: bounds %0s, %0d recoveries with the lead still wrong at their end", bound_checked ?
             "checked" : "reported", open_at_end);
    $display("event_lead bench: %0d episodes (%0d with the lead not reached), %0d core resets, %0d hresetn alone, %0d full resets",
             episodes, not_reached, resets, hreset_alone, full_resets);
    $display("event_lead bench: %0d listed misses, lead off after E3 without a reset until a measurement past the lost event (%0d on the hit stream, %0d on the candidate stream)",
             listed_misses[0] + listed_misses[1], listed_misses[1], listed_misses[0]);
    $display("event_lead bench: %0d listed over the bound, recoveries after E3 without a reset that wait for that measurement",
             listed_over);
    $display("event_lead bench: %0d listed steps, register one inward of a true lead beyond the range until the next measurement (%0d of them let a beat of the stream ahead in)",
             range_steps, range_step_beats);
    $display("event_lead bench: %0d takes checked, %0d measurements, lead checked in %0d cycles, %0d cycles", takes,
             measurements, lead_checks, cycle);
  endtask

  initial begin
    void'($value$plusargs("bound_right_events_one=%d", bound_right_events_one));
    void'($value$plusargs("bound_right_cycles_one=%d", bound_right_cycles_one));
    void'($value$plusargs("bound_right_events_two=%d", bound_right_events_two));
    void'($value$plusargs("bound_right_cycles_two=%d", bound_right_cycles_two));
    void'($value$plusargs("bound_reset_right_events_one=%d", bound_reset_right_events_one));
    void'($value$plusargs("bound_reset_right_cycles_one=%d", bound_reset_right_cycles_one));
    void'($value$plusargs("bound_reset_right_events_two=%d", bound_reset_right_events_two));
    void'($value$plusargs("bound_reset_right_cycles_two=%d", bound_reset_right_cycles_two));
    void'($value$plusargs("bound_events_one=%d", bound_events_one));
    void'($value$plusargs("bound_cycles_one=%d", bound_cycles_one));
    void'($value$plusargs("bound_events_two=%d", bound_events_two));
    void'($value$plusargs("bound_cycles_two=%d", bound_cycles_two));
    void'($value$plusargs("repeats=%d", repeats));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    if ($test$plusargs("bound_reported")) bound_checked = 1'b0;
`ifdef RELEASE_1_7
    $display("event_lead bench: release 1.7 units");
`endif

    // Power-on: both resets, then both sources from event 0
    repeat (10) next_cycle();
    hresetn    = 1'b1;
    core_rst_n = 1'b1;
    run_request = 1'b1;
    lead_known = 1'b1;
    released();

    phase = "traffic";
    $display("event_lead bench: random traffic with resets");
    traffic(30);
    $display("event_lead bench: %0d takes, %0d core resets, %0d hresetn alone, %0d full resets, %0d errors",
             takes, resets, hreset_alone, full_resets, errors);

    phase = "upsets";
    for (int f = 0; f < FLIP_FLOPS; f++) begin
      for (int r = 0; r < repeats; r++) begin
        for (int s = -4; s <= 3; s++) begin
          for (int v = 0; v < 5; v++) upset(f, s, v);
        end
      end
      $display("event_lead bench: upsets of %s done, %0d takes, %0d errors", flip_flop_name[f], takes, errors);
    end

    phase = "cases";
    cases_started = 1'b1;
    for (int n = 0; n < 2 * repeats; n++) begin
      e3_plain(1'b1, n % 3 == 0 ? SHAPE_ONE : n % 3 == 1 ? SHAPE_TWO : SHAPE_RANDOM);
      e3_plain(1'b0, n % 3 == 0 ? SHAPE_ONE : n % 3 == 1 ? SHAPE_TWO : SHAPE_RANDOM);
      e3_reset(1'b1, n % 2 == 0 ? SHAPE_ONE : SHAPE_TWO);
      e3_reset(1'b0, n % 2 == 0 ? SHAPE_ONE : SHAPE_TWO);
    end
    $display("event_lead bench: E3 done, %0d takes, %0d errors", takes, errors);
    for (int r = 0; r < repeats; r++) begin
      for (int goal = -2; goal <= 3; goal++) begin
        e5(goal, SHAPE_ONE);
        e5(goal, SHAPE_TWO);
        e5(goal, SHAPE_RANDOM);
      end
    end
    $display("event_lead bench: E5 done, %0d takes, %0d errors", takes, errors);
    for (int n = 0; n < 3 * repeats; n++) begin
      for (int gap = 1; gap <= 4; gap++) e19(gap, n % 3 == 0 ? SHAPE_ONE : n % 3 == 1 ? SHAPE_TWO : SHAPE_RANDOM);
    end
    $display("event_lead bench: E19 done, %0d takes, %0d errors", takes, errors);
    for (int n = 0; n < 4 * repeats; n++) reset_in_recovery(n % 2 == 0 ? SHAPE_ONE : SHAPE_TWO);
    for (int n = 0; n < 2 * repeats; n++) hreset_held();
    $display("event_lead bench: resets in recovery and hresetn at a lead of 3 done, %0d takes, %0d errors",
             takes, errors);
    for (int n = 0; n < 4 * repeats; n++) scan_shift(n % 2, n % 4 < 2 ? SHAPE_ONE : SHAPE_TWO);
    $display("event_lead bench: scan shifts done, %0d shifts, %0d cleared in test mode, %0d takes, %0d errors",
             scan_shifts, scan_clears, takes, errors);

    // Drain
    phase = "drain";
    set_shape(SHAPE_RANDOM);
    repeat (500) next_cycle();
    if (perturbed) fail($sformatf("no take after %s", perturbation));
    if (recovering) close_recovery();

    summary();
    if (not_reached > 0) fail($sformatf("%0d episodes did not reach their lead", not_reached));
    if (errors == 0) begin
      $display("event_lead bench: PASS");
    end else begin
      $display("event_lead bench: FAIL, %0d errors", errors);
      $fatal(1, "event_lead bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 20000000);
    $display("event_lead bench: FAIL, watchdog in %s", phase);
    $fatal(1, "watchdog");
  end

endmodule
