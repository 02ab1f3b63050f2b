// The runs of the testbench, one task per +test.

  // Gate-level runs fill uninitialised variables at random, so every one is set here.
  task automatic bench_start();
    errors = 0;
    finishing = 0;
    result_beats_checked = 0;
    vectors_checked = 0;
    model_vectors_checked = 0;
    reads_checked = 0;
    refreshes_done = 0;
    stream_errors_injected = 0;
    latency_seen = 0;
    held_data = 0;
    held_user = 0;
    held_checked = 0;
    refresh_cycles_worst = 0;
    job_busy = 0;
    host_request = 0;
    host_complete = 0;
    host_aborted = 0;
    host_counter = 0;
    host_raise_cycle = 0;
    irq_rise_open = 0;
    irq_rise_until = 0;
    irq_fall_open = 0;
    irq_fall_until = 0;
    irq_rise_cycle = 0;
    irq_previous = 0;
    queue_data.delete();
    queue_user.delete();
    queue_last.delete();
    queue_tag.delete();
    source_sets.delete();
    source_holding = 0;
    source_random = 0;
    source_gap_percent = 0;
    source_beats_sent = 0;
    beats_lost_in_reset = 0;
    beats_discarded = 0;
    vectors_finished = 0;
    measuring = 0;
    measure_vectors = 0;
    measure_first_cycle = 0;
    measure_last_cycle = 0;
    expect_head = 0;
    expect_tail = 0;
    reset_pending = 0;
    ready_seen_high = 0;
    ready_delay = 0;
    rst_n = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    s_axis_tdata = 0;
    s_axis_tuser = 0;
    scan_en = 0;
    scan_in = 0;
    stream_monitor_enable = 0;
    register_monitor_enable = 0;
    cycle = 0;
    table_count = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 128; i++) table_word[0][i] = 0;
    models_reset();
    stream_reset();
    host_state = HOST_IDLE;
    hold_mode = -1;
    stale_state = STALE_NONE;
    stale_drop_cycle = 0;
    stale_reset_seen = 0;
    stale_failed = 0;
    reset_at_beam = -1;
    reset_low_edge = 0;
    reset_high_edge = 0;
    reset_released = 0;
    quiet_from = QUIET_AFTER_RESET + 1;
    reset_remaining = 15;
    resets_applied = 1;
    irq_expect_cycle = -1;
    last_stream_error = -1000;
    power_up_phase = 0;
    if (test_name == "power_up") begin
      power_up_phase = 1;
      power_up_cycles = 16 + random_below(16);
      rst_n = 1;
      reset_remaining = 0;
      resets_applied = 0;
    end
    load_all_cases();
  endtask

  task automatic wait_ready();
    while (!(reset_released && cycle > reset_high_edge + READY_RISE + 1) || reset_pending) @(posedge clk);
  endtask

  task automatic reset_block(input int length);
    start_reset(length);
    while (rst_n) @(posedge clk);
    wait_ready();
  endtask

  task automatic stop_source();
    source_random = 0;
    wait_drained();
  endtask

  function automatic void print_figures();
    real per_vector;
    if (measure_vectors == 0) begin
      fail("no vectors measured for the figures");
      return;
    end
    per_vector = real'(measure_last_cycle - measure_first_cycle + 1) / real'(measure_vectors);
    $display("FIGURE cycles_per_vector %0.3f", per_vector);
    $display("FIGURE latency_cycles %0d", latency_seen);
    $display("FIGURE refresh_cycles %0d", refresh_cycles_worst);
    if (latency_seen == 0) fail("no latency measured");
    if (refresh_cycles_worst <= 0) fail("no refresh measured");
  endfunction

  // WORKLOAD
  // Sustained stream over refreshed and unrefreshed sets while four refreshes run.
  task automatic test_workload();
    int length;
    wait_ready();
    source_sets.push_back(0);
    source_sets.push_back(9);
    source_sets.push_back(17);
    source_sets.push_back(30);
    source_random = 1;
    measuring = 1;
    refresh_case(CASE_IDENTITY, 0, 0, length);
    send_case_stream(CASE_IDENTITY, 0);
    refresh_case(CASE_BASIC, 9, 1, length);
    send_case_stream(CASE_BASIC, 9);
    refresh_case(CASE_SATURATE, 17, 1, length);
    send_case_stream(CASE_SATURATE, 17);
    refresh_case(CASE_WIDE, 30, 1, length);
    send_case_stream(CASE_WIDE, 30);
    wait_cycles(3000);
    measuring = 0;
    stop_source();
    note($sformatf("%0d vectors streamed, %0d beats sent", vectors_finished, source_beats_sent));
    print_figures();
  endtask

  // REFRESH CASES
  task automatic test_refresh();
    int length;
    // near_floor has reports, so the neighbours take cases without reports
    int neighbour_cases [5] = '{CASE_IDENTITY, CASE_BASIC, CASE_SATURATE, CASE_BASIC, CASE_IDENTITY};
    wait_ready();
    note("identity, basic (refresh before any report) and saturate, then depol with its reports");
    refresh_case(CASE_IDENTITY, 0, 0, length);
    send_case_stream(CASE_IDENTITY, 0);
    note("basic into set 9 under a full-rate stream of set 9, then identity and saturate into set 9 without a stream");
    source_sets.push_back(9);
    source_random = 1;
    refresh_case(CASE_BASIC, 9, 1, length);
    stop_source();
    send_case_stream(CASE_BASIC, 9);
    wait_drained();
    refresh_case(CASE_IDENTITY, 9, 1, length);
    refresh_case(CASE_SATURATE, 9, 1, length);
    send_case_stream(CASE_SATURATE, 9);
    refresh_case(CASE_SATURATE, 3, 1, length);
    send_case_stream(CASE_SATURATE, 3);
    wait_drained();
    source_sets.delete();
    refresh_case(CASE_DEPOL, 31, 1, length);
    send_case_stream(CASE_DEPOL, 31);
    wait_drained();
    note("reset, then the five sets one bit away from set 22, then near_floor into set 22");
    reset_block(MINIMUM_RESET);
    // Each of the six sets is refreshed once after the reset, so all of them are written
    // to the same page. A set bit lost in a coefficient address then makes set 22 and
    // one neighbour share words, and the set written first reads the other's coefficients.
    /*verilator unroll_disable*/
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      refresh_case(neighbour_cases[bit_index], 22 ^ (1 << bit_index), 1, length);
    end
    refresh_case(CASE_NEAR_FLOOR, 22, 1, length);
    note("case streams of the six sets, then random vectors alternating between set 22 and each neighbour");
    send_case_stream(CASE_NEAR_FLOOR, 22);
    /*verilator unroll_disable*/
    for (int bit_index = 0; bit_index < 5; bit_index++) send_case_stream(neighbour_cases[bit_index], 22 ^ (1 << bit_index));
    /*verilator unroll_disable*/
    for (int v = 0; v < 40; v++) push_random_vector(v % 2 == 0 ? 22 : 22 ^ (1 << (v / 2 % 5)));
    wait_drained();
    read_all_registers();
    // a coefficient one LSB off moves an output field in about one vector in thirty
    /*verilator unroll_disable*/
    for (int v = 0; v < 256; v++) push_random_vector(22);
    wait_drained();
    note("all sets at once, with unrefreshed sets");
    source_sets.push_back(22);
    source_sets.push_back(23);
    source_sets.push_back(20);
    source_sets.push_back(18);
    source_sets.push_back(6);
    source_sets.push_back(0);
    source_sets.push_back(9);
    source_sets.push_back(3);
    source_sets.push_back(31);
    source_sets.push_back(1);
    source_sets.push_back(30);
    source_random = 1;
    wait_cycles(600);
    stop_source();
    read_all_registers();
  endtask

  // ERRORS
  task automatic test_errors();
    int length;
    logic [31:0] value;
    int skipped;
    wait_ready();
    source_sets.push_back(7);
    source_sets.push_back(8);
    note("identity on set 7, then singular_pivot and overflow on set 7: no commit, old set kept");
    refresh_case(CASE_IDENTITY, 7, 0, length);
    send_case_stream(CASE_IDENTITY, 7);
    refresh_case(CASE_SINGULAR_PIVOT, 7, 1, length);
    send_case_stream(CASE_SINGULAR_PIVOT, 7);
    refresh_case(CASE_OVERFLOW, 7, 1, length);
    send_case_stream(CASE_OVERFLOW, 7);
    note("overflow in a pivot row, in a pass and in a determinant: no commit");
    refresh_case(CASE_OVERFLOW_ROW, 7, 1, length);
    send_case_stream(CASE_OVERFLOW_ROW, 7);
    refresh_case(CASE_OVERFLOW_PASS, 7, 1, length);
    refresh_case(CASE_OVERFLOW_DET, 7, 1, length);
    send_case_stream(CASE_OVERFLOW_DET, 7);
    wait_drained();

    note("START and CHANNEL accesses while busy");
    load_channel(CASE_IDENTITY, 1);
    write_parameters(CASE_IDENTITY, 8);
    clear_status();
    start_refresh(CASE_IDENTITY);
    source_random = 1;
    wait_cycles(300);
    register_write(ADDRESS_CONTROL, 1);
    read_status(value);
    register_write(ADDRESS_CHANNEL + 17, 32'h1234_5678);
    register_read(ADDRESS_CHANNEL + 17, value);
    register_read(ADDRESS_CHANNEL + 200, value);
    read_status(value);
    finish_refresh(CASE_IDENTITY, length);
    stop_source();
    send_case_stream(CASE_IDENTITY, 8);
    wait_drained();
    clear_status();

    note("START after a refresh without reloading the channel");
    register_write(ADDRESS_CONTROL, 1);
    wait_cycles(300);
    read_status(value);
    read_all_registers();
    clear_status();

    note("START after a partial reload is refused and keeps LOADED and the window");
    skipped = random_below(256);
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) begin
      if (i != skipped) register_write(ADDRESS_CHANNEL + i, case_channel[CASE_IDENTITY][i]);
    end
    read_status(value);
    register_write(ADDRESS_CONTROL, 1);
    wait_cycles(100);
    read_status(value);
    register_read(ADDRESS_CHANNEL + (skipped + 1) % 256, value);
    register_read(ADDRESS_CHANNEL + (skipped + 17) % 256, value);
    clear_status();
    register_write(ADDRESS_CHANNEL + skipped, case_channel[CASE_IDENTITY][skipped]);
    read_status(value);
    write_parameters(CASE_IDENTITY, 10);
    clear_status();
    start_refresh(CASE_IDENTITY);
    finish_refresh(CASE_IDENTITY, length);
    clear_status();
    send_case_stream(CASE_IDENTITY, 10);
    wait_drained();

    note("reset, then singular_depol on an unrefreshed set");
    reset_block(MINIMUM_RESET);
    refresh_case(CASE_SINGULAR_DEPOL, 5, 1, length);
    send_case_stream(CASE_SINGULAR_DEPOL, 5);
    wait_drained();
    read_all_registers();

    note("reset, then overflow_depol, whose D(3) has an inverse out of range");
    reset_block(MINIMUM_RESET);
    refresh_case(CASE_OVERFLOW_DEPOL, 6, 1, length);
    send_case_stream(CASE_OVERFLOW_DEPOL, 6);
    wait_drained();
    read_all_registers();
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns [4] = '{32'hffff_ffff, 32'h0, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
    int read_write [8] = '{ADDRESS_SET, ADDRESS_ALPHA, ADDRESS_SCALE, ADDRESS_SHIFT,
                           ADDRESS_REPORT, ADDRESS_REPORT + 1, ADDRESS_REPORT + 2, ADDRESS_REPORT + 3};
    int read_only [9] = '{ADDRESS_ID, ADDRESS_CYCLES, ADDRESS_ACTIVE, ADDRESS_VALID, ADDRESS_DEPOL_VALID,
                          ADDRESS_DEPOL, ADDRESS_DEPOL + 13, ADDRESS_DEPOL + 31, ADDRESS_CONTROL};
    int length;
    wait_ready();

    note("reset values of the whole address space");
    /*verilator unroll_disable*/
    for (int address = 0; address < 1024; address++) register_read(address, value);

    note("read-write registers, patterns and walking ones");
    /*verilator unroll_disable*/
    foreach (read_write[r]) begin
      /*verilator unroll_disable*/
      foreach (patterns[p]) begin
        register_write(read_write[r], patterns[p]);
        register_read(read_write[r], value);
      end
      /*verilator unroll_disable*/
      for (int b = 0; b < 32; b++) begin
        register_write(read_write[r], 32'h1 << b);
        register_read(read_write[r], value);
      end
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      register_write(ADDRESS_CHANNEL + 17 * i, random_word());
      register_read(ADDRESS_CHANNEL + 17 * i, value);
    end

    note("writes to read-only registers and to unlisted addresses next to listed ones");
    /*verilator unroll_disable*/
    foreach (read_only[r]) register_write(read_only[r], random_word() & 32'hffff_fffe);
    read_all_registers();
    /*verilator unroll_disable*/
    for (int address = 0; address < 1024; address++) begin
      bit near;
      near = 0;
      if (address <= ADDRESS_DEPOL_VALID || address == ADDRESS_DEPOL || address == ADDRESS_DEPOL + 31
          || address == ADDRESS_CHANNEL || address == ADDRESS_CHANNEL + 255) near = 1;
      if (near) begin
        /*verilator unroll_disable*/
        for (int b = 0; b < 10; b++) begin
          int other;
          other = address ^ (1 << b);
          if (!listed_address(other)) register_write(other, random_word());
        end
      end
    end
    read_all_registers();

    note("STATUS: write one to clear, BUSY and LOADED unaffected");
    register_write(ADDRESS_CONTROL, 1);
    push_malformed(0, 4, 0);
    push_random_vector(4);
    push_random_vector(4);
    wait_drained();
    wait_cycles(40);
    read_status(value);
    register_write(ADDRESS_STATUS, 32'h08);
    read_status(value);
    register_write(ADDRESS_STATUS, 32'hffff_ff03);
    read_status(value);
    register_write(ADDRESS_STATUS, 32'h80);
    read_status(value);
    load_channel(CASE_IDENTITY, 0);
    register_write(ADDRESS_STATUS, 32'hffff_ffff);
    read_status(value);

    note("START held high for 60 cycles is taken once");
    apply_reports(CASE_IDENTITY);
    write_parameters(CASE_IDENTITY, 0);
    clear_status();
    hold_mode = 60;
    start_refresh(CASE_IDENTITY);
    hold_mode = -1;
    finish_refresh(CASE_IDENTITY, length);
    read_status(value);
    clear_status();
    send_case_stream(CASE_IDENTITY, 0);
    wait_drained();

    note("PILOT held high is applied once, a second PILOT waits for the first");
    register_write(ADDRESS_SHIFT, 3);
    /*verilator unroll_disable*/
    for (int e = 0; e < 4; e++) register_write(ADDRESS_REPORT + e, random_word());
    register_write(ADDRESS_PILOT, 2);
    /*verilator unroll_disable*/
    for (int e = 0; e < 4; e++) register_write(ADDRESS_REPORT + e, random_word());
    hold_mode = 45;
    register_write(ADDRESS_PILOT, 2);
    hold_mode = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) register_read(ADDRESS_DEPOL + 8 + i, value);
    register_write(ADDRESS_PILOT, 3);
    register_write(ADDRESS_PILOT, 4);
    register_write(ADDRESS_PILOT, 2);
    register_read(ADDRESS_DEPOL + 8, value);
    register_write(ADDRESS_PILOT, 2);
    register_read(ADDRESS_PILOT, value);
    register_write(ADDRESS_REPORT, random_word());
    register_write(ADDRESS_PILOT, 2);
    register_write(ADDRESS_SHIFT, 0);
    register_read(ADDRESS_DEPOL + 9, value);
    register_read(ADDRESS_DEPOL + 8, value);
    hold_mode = -1;
    read_all_registers();

    note("SCALE, ALPHA and SET next to every other request, back to back");
    hold_mode = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 48; i++) begin
      int address;
      address = random_below(3) == 0 ? ADDRESS_CHANNEL + random_below(256) : random_below(64);
      if (address == ADDRESS_CONTROL || address == ADDRESS_PILOT || address == ADDRESS_STATUS) address = ADDRESS_SHIFT;
      register_write(ADDRESS_SET + i % 3, random_word());
      if (i % 2 == 0) register_write(address, random_word());
      else register_read(address, value);
      register_read(ADDRESS_SET + (i + 1) % 3, value);
      register_write(ADDRESS_SET + (i + 2) % 3, random_word());
      register_read(ADDRESS_SET + i % 3, value);
    end
    hold_mode = -1;

    note("reads held high for a long time keep their data");
    hold_mode = 30;
    register_read(ADDRESS_ID, value);
    register_read(ADDRESS_DEPOL + 9, value);
    register_read(ADDRESS_SET, value);
    hold_mode = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) register_read(random_below(64), value);
    hold_mode = -1;
  endtask

  // REQUESTS DURING A REFRESH
  // A report equal to the current readback leaves the readback as it is, whatever the
  // shift, so the reports sent here cannot change the D(k) that the engine copies.
  task automatic neutral_report(input int beam);
    /*verilator unroll_disable*/
    for (int e = 0; e < 4; e++) register_write(ADDRESS_REPORT + e, tracker_read(beam, e));
    register_write(ADDRESS_PILOT, beam);
  endtask

  task automatic test_during_refresh();
    int length;
    int step;
    int beam;
    logic [31:0] status;
    logic [31:0] value;
    longint start;
    longint burst_end;
    int longest_pilot;
    int shortest_pilot;
    int loop_period;
    int pilots_waited;
    longint previous_raise;
    wait_ready();
    refresh_case(CASE_IDENTITY, 3, 0, length);
    source_sets.push_back(9);
    source_sets.push_back(3);
    source_random = 1;
    load_channel(CASE_DEPOL, 1);
    write_parameters(CASE_DEPOL, 9);
    clear_status();
    apply_reports(CASE_DEPOL);
    register_write(ADDRESS_ALPHA, case_params[CASE_DEPOL][1]);
    hold_mode = 0;
    register_write(ADDRESS_SCALE, case_params[CASE_DEPOL][2]);
    start_refresh(CASE_DEPOL);
    start = cycle;
    register_write(ADDRESS_SCALE, random_word());
    register_write(ADDRESS_SET, random_word());
    register_write(ADDRESS_ALPHA, random_word());
    step = 0;
    beam = 0;
    note("SET, ALPHA, SCALE, SHIFT, START, PILOT, CHANNEL and DEPOL requests while the refresh runs");
    hold_mode = 0;
    while (1) begin
      read_status(status);
      if (!status[BUSY]) break;
      case (step % 8)
        0: register_write(ADDRESS_SET, random_word());
        1: if (cycle - start < length / 2) register_write(ADDRESS_CONTROL, 1);
        2: register_write(ADDRESS_ALPHA, random_word());
        3: register_write(ADDRESS_SCALE, random_word());
        4: begin
          register_write(ADDRESS_SHIFT, random_word());
          neutral_report(beam);
          beam = (beam + 1) % 8;
        end
        5: if (cycle - start < length / 2) register_write(ADDRESS_CHANNEL + random_below(256), random_word());
        6: if (cycle - start < length / 2) register_read(ADDRESS_CHANNEL + random_below(256), value);
        default: register_write(ADDRESS_SET, 9);
      endcase
      step++;
      // DEPOL reads back to back until the next request
      burst_end = cycle + 20 + random_below(200);
      while (cycle < burst_end) register_read(ADDRESS_DEPOL + random_below(32), value);
      if (cycle - start > REFRESH_TIMEOUT) break;
    end
    hold_mode = -1;
    note($sformatf("%0d requests during the refresh", step));
    finish_refresh(CASE_DEPOL, length);
    note("depol again into set 3, with PILOT for beam 0 back to back through the copies of D(k)");
    load_channel(CASE_DEPOL, 1);
    write_parameters(CASE_DEPOL, 3);
    clear_status();
    /*verilator unroll_disable*/
    for (int e = 0; e < 4; e++) register_write(ADDRESS_REPORT + e, tracker_read(0, e));
    start_refresh(CASE_DEPOL);
    hold_mode = 0;
    step = 0;
    longest_pilot = 0;
    status[BUSY] = 1;
    while (status[BUSY]) begin
      register_write(ADDRESS_PILOT, 0);
      if (host_ack_cycle - host_raise_cycle > longest_pilot) longest_pilot = int'(host_ack_cycle - host_raise_cycle);
      if (step % 2 == 1) register_read(ADDRESS_DEPOL + (step / 2) % 4, value);
      if (step % 16 == 15) read_status(status);
      step++;
    end
    hold_mode = -1;
    note($sformatf("%0d PILOT writes during the refresh, the longest acknowledged after %0d cycles", step, longest_pilot));
    finish_refresh(CASE_DEPOL, length);
    send_case_stream(CASE_DEPOL, 3);

    // The copy of D(0) falls at a fixed cycle of the refresh, and the loop below
    // repeats with a fixed period, so one start offset in each period puts a
    // PILOT for beam 0 on the copy. PILOT carries random upper bits.
    note("depol into set 13 again and again, PILOT for beam 0 and DEPOL reads of beams 1 to 7 back to back, one cycle later each time");
    /*verilator unroll_disable*/
    for (int e = 0; e < 4; e++) register_write(ADDRESS_REPORT + e, tracker_read(0, e));
    loop_period = 0;
    pilots_waited = 0;
    /*verilator unroll_disable*/
    for (int offset = 0; loop_period == 0 || offset < loop_period; offset++) begin
      load_channel(CASE_DEPOL, 1);
      write_parameters(CASE_DEPOL, 13);
      clear_status();
      hold_mode = 0;
      start_refresh(CASE_DEPOL);
      wait_cycles(offset);
      shortest_pilot = ACK_TIMEOUT;
      longest_pilot = 0;
      previous_raise = -1;
      step = 0;
      while (!reg_irq && cycle - refresh_start_cycle < REFRESH_TIMEOUT) begin
        register_write(ADDRESS_PILOT, random_word() & 32'hffff_fff8);
        if (host_ack_cycle - host_raise_cycle < shortest_pilot) shortest_pilot = int'(host_ack_cycle - host_raise_cycle);
        if (host_ack_cycle - host_raise_cycle > longest_pilot) longest_pilot = int'(host_ack_cycle - host_raise_cycle);
        if (offset == 0 && previous_raise >= 0 && (loop_period == 0 || host_raise_cycle - previous_raise < loop_period)) begin
          loop_period = int'(host_raise_cycle - previous_raise);
        end
        previous_raise = host_raise_cycle;
        register_read(ADDRESS_DEPOL + 4 * (1 + step % 7) + (step / 7) % 4, value);
        step++;
      end
      hold_mode = -1;
      finish_refresh(CASE_DEPOL, length);
      register_read(ADDRESS_SCALE, value);
      if (longest_pilot > shortest_pilot) begin
        pilots_waited++;
        note($sformatf("start offset %0d: a PILOT waited %0d cycles more than the others", offset, longest_pilot - shortest_pilot));
      end
    end
    note($sformatf("%0d start offsets over a loop of %0d cycles, a PILOT met the copy of D(0) in %0d", loop_period, loop_period, pilots_waited));
    if (pilots_waited == 0) fail("no PILOT for beam 0 met the copy of D(0)");
    send_case_stream(CASE_DEPOL, 13);

    note("a report after DONE does not change the committed set");
    register_write(ADDRESS_REPORT + 1, 32'h1000_1000);
    register_write(ADDRESS_PILOT, 0);
    stop_source();
    send_case_stream(CASE_DEPOL, 9);
    wait_drained();
    read_all_registers();
  endtask

  // TRACKER
  task automatic test_tracker();
    int length;
    int beam;
    logic [31:0] value;
    logic [31:0] base [4];
    logic [31:0] target [4];
    int offsets [8] = '{40, -40, 63, -63, 1, -1, 33, -17};
    wait_ready();
    note("identity before any report");
    read_all_registers();
    note("tracker case: reports, readback and refresh");
    refresh_case(CASE_TRACKER, case_params_set(CASE_TRACKER), 0, length);
    send_case_stream(CASE_TRACKER, case_params_set(CASE_TRACKER));
    wait_drained();

    beam = 7;
    /*verilator unroll_disable*/
    for (int k = 7; k >= 0; k--) if (!depol_valid[k]) beam = k;
    note($sformatf("first report loads beam %0d, then a steady offset below 2^6 LSB converges", beam));
    /*verilator unroll_disable*/
    for (int e = 0; e < 4; e++) begin
      base[e] = random_word() & 32'h1fff_1fff;
      register_write(ADDRESS_REPORT + e, base[e]);
    end
    register_write(ADDRESS_SHIFT, 6);
    register_write(ADDRESS_PILOT, beam);
    /*verilator unroll_disable*/
    for (int e = 0; e < 4; e++) begin
      register_read(ADDRESS_DEPOL + 4 * beam + e, value);
      if (value != base[e]) fail($sformatf("first report did not load DEPOL %0d: 0x%08x", e, value));
    end
    /*verilator unroll_disable*/
    for (int e = 0; e < 4; e++) begin
      logic [15:0] low;
      logic [15:0] high;
      low = base[e][15:0] + 16'(offsets[2 * e]);
      high = base[e][31:16] + 16'(offsets[2 * e + 1]);
      target[e] = {high, low};
      register_write(ADDRESS_REPORT + e, target[e]);
    end
    hold_mode = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 400; i++) begin
      register_write(ADDRESS_PILOT, beam);
      if (i % 100 == 99) register_read(ADDRESS_DEPOL + 4 * beam + i / 100, value);
    end
    hold_mode = -1;
    /*verilator unroll_disable*/
    for (int e = 0; e < 4; e++) begin
      register_read(ADDRESS_DEPOL + 4 * beam + e, value);
      /*verilator unroll_disable*/
      for (int part = 0; part < 2; part++) begin
        int difference;
        difference = int'($signed(value[16 * part +: 16])) - int'($signed(target[e][16 * part +: 16]));
        if (difference > 1 || difference < -1) fail($sformatf("DEPOL %0d part %0d ends %0d LSB from the report", e, part, difference));
      end
    end

    note("every shift from 0 to 7");
    /*verilator unroll_disable*/
    for (int shift = 0; shift < 8; shift++) begin
      register_write(ADDRESS_SHIFT, shift);
      /*verilator unroll_disable*/
      for (int e = 0; e < 4; e++) register_write(ADDRESS_REPORT + e, random_word());
      register_write(ADDRESS_PILOT, shift);
      register_write(ADDRESS_PILOT, (shift + 3) % 8);
      /*verilator unroll_disable*/
      for (int e = 0; e < 4; e++) register_read(ADDRESS_DEPOL + 4 * shift + e, value);
    end
    read_all_registers();
  endtask

  function automatic int case_params_set(int which);
    return case_params[which][0] & 31;
  endfunction

  // MALFORMED STREAMS
  function automatic void push_malformed(int kind, int set, int other_set);
    logic [39:0] beats [8];
    /*verilator unroll_disable*/
    for (int beam = 0; beam < 8; beam++) beats[beam] = random_symbols();
    stream_errors_injected++;
    case (kind)
      0: for (int beam = 0; beam < 8; beam++) if (beam != 3) push_beat(beats[beam], set, beam, beam == 7, -1);
      1: for (int beam = 0; beam < 8; beam++) begin
        push_beat(beats[beam], set, beam, beam == 7, -1);
        if (beam == 5) push_beat(random_symbols(), set, beam, 0, -1);
      end
      2: for (int beam = 0; beam < 8; beam++) push_beat(beats[beam], set, beam, beam == 4 || beam == 7, -1);
      3: for (int beam = 0; beam < 8; beam++) push_beat(beats[beam], set, beam, 0, -1);
      4: for (int beam = 0; beam < 8; beam++) push_beat(beats[beam], beam == 6 ? other_set : set, beam, beam == 7, -1);
      5: for (int beam = 2; beam < 8; beam++) push_beat(beats[beam], set, beam, beam == 7, -1);
      6: for (int beam = 0; beam < 8; beam++) push_beat(beats[beam], set, beam, beam == 0 || beam == 7, -1);
      default: for (int beam = 0; beam < 8; beam++) push_beat(beats[beam], set, beam == 2 ? 6 : beam, beam == 7, -1);
    endcase
  endfunction

  task automatic test_stream_errors();
    int length;
    logic [31:0] status;
    string kinds [8] = '{"dropped beat", "repeated beat", "TLAST on beam 4", "TLAST missing on beam 7",
                         "set changed inside a vector", "vector starting at beam 2", "TLAST on beam 0", "wrong beam number"};
    wait_ready();
    refresh_case(CASE_BASIC, 9, 0, length);
    send_case_stream(CASE_BASIC, 9);
    wait_drained();
    wait_cycles(40);
    read_status(status);
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      source_gap_percent = round == 0 ? 0 : 35;
      /*verilator unroll_disable*/
      for (int kind = 0; kind < 8; kind++) begin
        note($sformatf("%s, %s", kinds[kind], round == 0 ? "source always valid" : "source with gaps"));
        push_random_vector(9);
        push_malformed(kind, 9, 0);
        push_random_vector(9);
        push_random_vector(0);
        push_random_vector(9);
        wait_drained();
        wait_cycles(40);
        read_status(status);
        if (!status[ERR_STREAM]) fail($sformatf("ERR_STREAM not set after a %s", kinds[kind]));
        register_write(ADDRESS_STATUS, 32'h08);
        read_status(status);
      end
    end
    note("clean vectors with gaps leave ERR_STREAM clear");
    source_gap_percent = 50;
    /*verilator unroll_disable*/
    for (int v = 0; v < 20; v++) push_random_vector(v % 2 == 0 ? 9 : 0);
    wait_drained();
    wait_cycles(40);
    read_status(status);
    source_gap_percent = 0;
    note("reset released in the middle of a vector");
    /*verilator unroll_disable*/
    for (int v = 0; v < 4; v++) push_random_vector(9);
    reset_at_beam = 3;
    start_reset(MINIMUM_RESET);
    while (rst_n) @(posedge clk);
    /*verilator unroll_disable*/
    for (int v = 0; v < 3; v++) push_random_vector(9);
    wait_drained();
    wait_cycles(40);
    read_status(status);
  endtask

  // RESET
  // A request raised in the first cycle after reset. Call it while rst_n is low.
  task automatic first_request(input int kind);
    logic [31:0] value;
    case (kind)
      0: register_read(ADDRESS_ID, value);
      1: register_write(ADDRESS_ALPHA, random_word());
      2: register_write(ADDRESS_SCALE, random_word());
      3: register_read(ADDRESS_DEPOL + 5, value);
      4: register_write(ADDRESS_SET, random_word());
      5: register_write(ADDRESS_PILOT, 1);
      6: register_write(ADDRESS_CHANNEL + random_below(256), random_word());
      default: register_read(ADDRESS_STATUS, value);
    endcase
    if (host_raise_cycle != reset_high_edge) fail("bench fault: the request was not raised in the first cycle after reset");
  endtask

  task automatic test_reset();
    int length;
    logic [31:0] value;
    longint sent_before;
    wait_ready();
    refresh_case(CASE_IDENTITY, 0, 0, length);
    source_sets.push_back(0);
    source_sets.push_back(1);
    source_random = 1;
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 8; phase++) begin
      source_gap_percent = phase >= 5 ? 40 : 0;
      wait_cycles(30 + random_below(8));
      sent_before = source_beats_sent;
      reset_at_beam = phase;
      start_reset(MINIMUM_RESET);
      while (rst_n) @(posedge clk);
      first_request(phase);
      wait_cycles(60);
      register_read(ADDRESS_ALPHA, value);
      register_read(ADDRESS_SCALE, value);
      register_read(ADDRESS_SET, value);
      register_read(ADDRESS_DEPOL + 4, value);
      register_read(ADDRESS_VALID, value);
      note($sformatf("reset in beam %0d: s_axis_tready sampled high %0d edges after release, %0d beats sent since, %0d lost at reset edges, %0d discarded in all",
                     phase, ready_delay, source_beats_sent - sent_before, beats_lost_in_reset, beats_discarded));
    end
    source_gap_percent = 0;

    note("reset while a register request is held");
    hold_mode = 40;
    fork
      register_read(ADDRESS_ID, value);
      begin
        wait_cycles(12);
        start_reset(MINIMUM_RESET);
      end
    join
    hold_mode = -1;
    wait_ready();
    read_all_registers();

    note("reset in the middle of a refresh: no commit, then a new refresh works");
    load_channel(CASE_IDENTITY, 1);
    write_parameters(CASE_IDENTITY, 0);
    clear_status();
    start_refresh(CASE_IDENTITY);
    wait_cycles(1500);
    reset_block(MINIMUM_RESET);
    read_all_registers();
    wait_cycles(7000);
    read_all_registers();
    refresh_case(CASE_IDENTITY, 0, 1, length);
    stop_source();
    send_case_stream(CASE_IDENTITY, 0);
    wait_drained();
  endtask

  // HELD REQUEST
  // A SHIFT write stays requested after its reg_ack into a reset of the minimum length,
  // and reg_req is first sampled low at a different edge each time, from 3 before the
  // first edge that samples rst_n high to 8 after it. A SET write follows as soon as
  // reg_ack is low, and no earlier than the first cycle after reset.
  task automatic test_held_request();
    logic [31:0] value;
    longint release_edge;
    longint raise_planned;
    wait_ready();
    /*verilator unroll_disable*/
    for (int position = -3; position <= 8; position++) begin
      // SHIFT acknowledged, then reset
      stale_arm();
      register_write(ADDRESS_SHIFT, 5);
      wait_cycles(random_below(4));
      start_reset(MINIMUM_RESET);
      while (rst_n) @(posedge clk);

      // SHIFT lowered, SET raised
      release_edge = reset_low_edge + MINIMUM_RESET + 1;
      stale_drop_cycle = release_edge + position - 1;
      raise_planned = release_edge + (position > -1 ? position : -1);
      register_write(ADDRESS_SET, 7);
      if (!stale_failed && host_raise_cycle != raise_planned) fail("bench fault: the SET request was not raised as soon as allowed");
      note($sformatf("edges from the release: SHIFT request first sampled low at %0d, SET request first sampled high at %0d, acknowledged at %0d",
                     position, host_raise_cycle + 1 - release_edge, host_ack_cycle - release_edge));

      // SHIFT back at its reset value, SET written
      register_read(ADDRESS_SHIFT, value);
      register_read(ADDRESS_SET, value);
    end
    read_all_registers();
  endtask

  // PAUSED VECTOR
  task automatic test_paused_vector();
    int length;
    logic [31:0] status;
    longint resumed;
    wait_ready();
    refresh_case(CASE_IDENTITY, 5, 0, length);
    note("beams 0 to 3 on set 5, then the source pauses");
    /*verilator unroll_disable*/
    for (int beam = 0; beam < 4; beam++) push_beat(random_symbols(), 5, beam, 0, -1);
    while (queue_data.size() != 0 || source_holding) @(posedge clk);
    note("a refresh of set 5 commits while the vector is paused");
    refresh_case(CASE_BASIC, 5, 1, length);
    note("a second refresh of set 5 must wait for the paused vector");
    load_channel(CASE_SATURATE, 1);
    write_parameters(CASE_SATURATE, 5);
    clear_status();
    start_refresh(CASE_SATURATE);
    wait_cycles(length + 1500);
    read_status(status);
    if (!status[BUSY] || status[DONE]) fail($sformatf("refresh of set 5 finished while a vector on its page was paused, STATUS 0x%02x", status));
    note("the vector resumes: all eight beats use the first matrix");
    /*verilator unroll_disable*/
    for (int beam = 4; beam < 8; beam++) push_beat(random_symbols(), 5, beam, beam == 7, -1);
    resumed = cycle;
    wait_drained();
    finish_refresh(CASE_SATURATE, length);
    if (model_cycles < resumed - refresh_start_cycle - 10) begin
      fail($sformatf("CYCLES reads %0d, but the refresh waited %0d cycles for the paused vector", model_cycles, resumed - refresh_start_cycle));
    end
    note($sformatf("the refresh that met the pause took %0d cycles, %0d of them paused", model_cycles, resumed - refresh_start_cycle));
    clear_status();
    send_case_stream(CASE_SATURATE, 5);
    wait_drained();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    int length;
    logic [31:0] value;
    int reset_at;
    wait_ready();
    refresh_case(CASE_BASIC, 9, 1, length);
    source_sets.push_back(9);
    source_sets.push_back(2);
    source_sets.push_back(20);
    source_random = 1;
    source_gap_percent = 30;
    reset_at = 100 + random_below(200);
    note($sformatf("random stream with gaps and 400 random register requests, reset after %0d", reset_at));
    /*verilator unroll_disable*/
    for (int i = 0; i < 400; i++) begin
      int draw;
      int address;
      draw = random_below(100);
      if (i == reset_at) reset_block(MINIMUM_RESET + random_below(8));
      if (random_below(60) == 0) push_malformed(random_below(8), 9, 2);
      if (draw < 30) begin
        address = random_below(64);
        if (random_below(4) == 0) address = ADDRESS_CHANNEL + random_below(64);
        register_read(address, value);
      end
      else if (draw < 40) register_read(random_below(1024), value);
      else if (draw < 50) register_write(ADDRESS_SET + random_below(3), random_word());
      else if (draw < 55) register_write(ADDRESS_SHIFT, random_word());
      else if (draw < 62) register_write(ADDRESS_REPORT + random_below(4), random_word());
      else if (draw < 68) register_write(ADDRESS_PILOT, random_word());
      else if (draw < 78) register_write(ADDRESS_CHANNEL + random_below(64), random_word());
      else if (draw < 85) register_read(ADDRESS_CHANNEL + random_below(64), value);
      else if (draw < 90) register_write(ADDRESS_STATUS, random_word());
      else if (draw < 93) register_write(ADDRESS_CONTROL, random_word() | 1);
      else if (draw < 97) begin
        address = random_below(1024);
        if (!listed_address(address)) register_write(address, random_word());
      end
      else wait_cycles(random_below(50));
    end
    stop_source();
    wait_cycles(40);
    read_all_registers();
  endtask

  // A PILOT would leave the tracker unfit for the cases with reports.
  function automatic int any_request_but_pilot();
    int kind;
    kind = random_below(7);
    return kind >= 5 ? kind + 1 : kind;
  endfunction

  // POWER-UP
  // The run starts from the simulator's random state (+verilator+rand+reset+2, seeded
  // with the run's own seed), with random inputs, and takes the minimum reset with a
  // beat waiting. Everything after it must be as after any reset.
  task automatic test_power_up();
    int length;
    int first_set;
    int second_set;
    logic [31:0] value;
    wait (cycle > 0);
    note($sformatf("start state before the first edge: m_axis_tdata 0x%012x, m_axis_tuser 0x%02x, reg_rdata 0x%08x",
                   start_data, start_user, start_rdata));
    // registers that start at zero or all ones show that the simulator was not asked to randomise them
    if (start_data == 0 || start_data == '1 || start_rdata == 0 || start_rdata == '1) begin
      fail("the block did not start from a random state; run power_up with +verilator+rand+reset+2 +verilator+seed+N");
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < 32; s++) source_sets.push_back(s);
    source_random = 1;

    note($sformatf("random inputs for %0d cycles, then %0d cycles of reset with a beat waiting", power_up_cycles, MINIMUM_RESET));
    while (power_up_phase || rst_n) @(posedge clk);
    first_request(any_request_but_pilot());
    wait_cycles(60);
    read_all_registers();
    note($sformatf("s_axis_tready sampled high %0d edges after release, %0d beats discarded", ready_delay, beats_discarded));

    note("every set unrefreshed: random vectors on all 32 sets give zero");
    wait_cycles(400);
    first_set = random_below(32);
    refresh_case(CASE_IDENTITY, first_set, 1, length);
    send_case_stream(CASE_IDENTITY, first_set);
    wait_cycles(200);

    second_set = (first_set + 1 + random_below(31)) % 32;
    note($sformatf("reset in the middle of a refresh of set %0d, with a request in the first cycle after it", second_set));
    load_channel(CASE_BASIC, 1);
    write_parameters(CASE_BASIC, second_set);
    clear_status();
    start_refresh(CASE_BASIC);
    wait_cycles(100 + random_below(6000));
    start_reset(MINIMUM_RESET);
    while (rst_n) @(posedge clk);
    first_request(any_request_but_pilot());
    wait_cycles(60);
    read_all_registers();
    wait_cycles(200);
    refresh_case(CASE_BASIC, second_set, 1, length);
    send_case_stream(CASE_BASIC, second_set);
    wait_cycles(200);
    stop_source();
    read_all_registers();
  endtask
