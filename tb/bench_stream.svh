// Symbol source, the block's stream rules and the result checks, with reset and ready.

  // SOURCE
  logic [39:0] queue_data [$];
  logic [7:0] queue_user [$];
  bit queue_last [$];
  int queue_tag [$];
  bit source_holding;
  logic [39:0] source_data;
  logic [7:0] source_user;
  bit source_last;
  int source_tag;
  bit source_random;
  int source_sets [$];
  int source_gap_percent;
  longint source_beats_sent;
  longint beats_lost_in_reset;

  // STREAM RULES
  bit stream_discarding;
  int stream_counter;
  int vector_set;
  bit vector_error;
  int vector_tag;
  int vector_table [2];
  longint vector_first_cycle;
  logic [39:0] vector_data [8];
  longint beats_discarded;
  longint vectors_finished;

  // throughput window
  bit measuring;
  longint measure_vectors;
  longint measure_first_cycle;
  longint measure_last_cycle;

  // EXPECTED RESULTS
  localparam int RING = 16;
  logic [47:0] expect_data [RING][2][8];
  longint expect_due [RING];
  int expect_set [RING];
  bit [1:0] expect_match [RING];
  int expect_head;
  int expect_tail;

  // RESET
  int reset_remaining;
  bit reset_pending;
  int reset_pending_length;
  int reset_at_beam;
  bit reset_released;
  longint reset_low_edge;
  longint reset_high_edge;
  longint quiet_from;
  bit ready_seen_high;
  int ready_delay;
  bit irq_previous;

  // stream file of a case, by tag
  logic [47:0] case_stream [CASES][256];
  int case_table [CASES];
  logic [31:0] case_params [CASES][8];

  // last result beat, held while m_axis_tvalid is low
  logic [47:0] held_data;
  logic [7:0] held_user;
  longint held_checked;

  function automatic void push_beat(logic [39:0] data, int set, int beam, bit last, int tag);
    queue_data.push_back(data);
    queue_user.push_back({set[4:0], beam[2:0]});
    queue_last.push_back(last);
    queue_tag.push_back(tag);
  endfunction

  function automatic logic [39:0] random_symbols();
    return {random_word(), random_word()} & 40'hff_ffff_ffff;
  endfunction

  function automatic void push_random_vector(int set);
    for (int beam = 0; beam < 8; beam++) push_beat(random_symbols(), set, beam, beam == 7, -1);
  endfunction

  function automatic void source_select();
    if (source_holding) return;
    if (queue_data.size() == 0 && source_random && source_sets.size() != 0) push_random_vector(source_sets[random_below(source_sets.size())]);
    if (queue_data.size() == 0) return;
    if (source_gap_percent > 0 && random_below(100) < source_gap_percent) return;
    source_data = queue_data.pop_front();
    source_user = queue_user.pop_front();
    source_last = queue_last.pop_front();
    source_tag = queue_tag.pop_front();
    source_holding = 1;
  endfunction

  function automatic void source_drive();
    if (source_holding) begin
      s_axis_tvalid = 1;
      s_axis_tdata = source_data;
      s_axis_tuser = source_user;
      s_axis_tlast = source_last;
    end
    else begin
      // junk while idle, which the block must ignore
      s_axis_tvalid = 0;
      s_axis_tdata = random_symbols();
      s_axis_tuser = random_word() & 8'hff;
      s_axis_tlast = random_word() & 1;
    end
    if (source_holding && s_axis_tready) begin
      source_beats_sent++;
      // a beat taken at the edge that samples reset low is lost
      if (rst_n) stream_take(source_data, source_user, source_last, source_tag);
      else beats_lost_in_reset++;
      source_holding = 0;
    end
  endfunction

  function automatic void stream_reset();
    stream_discarding = 1;
    stream_counter = 0;
    expect_head = expect_tail;
  endfunction

  // one beat taken by the block at edge cycle
  function automatic void stream_take(logic [39:0] data, logic [7:0] user, bit last, int tag);
    int beam;
    int set;
    bit wrong;
    beam = user[2:0];
    set = user[7:3];
    if (stream_discarding) begin
      if (beam != 0) begin
        beats_discarded++;
        return;
      end
      stream_discarding = 0;
      stream_counter = 0;
    end
    if (stream_counter == 0) begin
      vector_set = set;
      vector_error = 0;
      vector_tag = tag;
      vector_first_cycle = cycle;
      vector_table[0] = set_table[set];
      vector_table[1] = (window_open && window_set == set) ? window_new_table : set_table[set];
    end
    wrong = (beam != stream_counter) || (set != vector_set) || (last != (stream_counter == 7));
    if (wrong) begin
      vector_error = 1;
      model_sticky[ERR_STREAM] = 1;
      last_stream_error = cycle;
      if (irq_rise_until < cycle + 40) irq_rise_until = cycle + 40;
    end
    if (tag != vector_tag) vector_tag = -1;
    vector_data[stream_counter] = data;
    if (stream_counter == 7) begin
      finish_vector();
      if (vector_error) stream_discarding = 1;
      stream_counter = 0;
    end
    else stream_counter++;
  endfunction

  function automatic void finish_vector();
    int slot;
    slot = expect_tail % RING;
    if (expect_tail - expect_head >= RING) fail("bench fault: result ring full");
    for (int b = 0; b < 8; b++) begin
      expect_data[slot][0][b] = result_beam(vector_table[0], b, vector_data);
      expect_data[slot][1][b] = result_beam(vector_table[1], b, vector_data);
    end
    expect_due[slot] = cycle + LATENCY;
    expect_set[slot] = vector_set;
    expect_match[slot] = 2'b11;
    expect_tail++;
    vectors_finished++;
    if (measuring) begin
      if (measure_vectors == 0) measure_first_cycle = vector_first_cycle;
      measure_vectors++;
      measure_last_cycle = cycle;
    end
    // the model's own results for this vector
    if (vector_tag >= 0 && !vector_error && vector_table[0] == vector_table[1]) begin
      int which;
      int index;
      bit committed;
      which = vector_tag / 16;
      index = vector_tag % 16;
      committed = case_params[which][5][DONE];
      if (vector_table[0] == case_table[which] || (vector_table[0] == 0 && !committed)) begin
        model_vectors_checked++;
        for (int b = 0; b < 8; b++) begin
          if (expect_data[slot][0][b] != case_stream[which][16 * index + 8 + b]) begin
            fail($sformatf("bench and model stream file disagree: case %0d vector %0d beam %0d bench 0x%012x file 0x%012x",
                           which, index, b, expect_data[slot][0][b], case_stream[which][16 * index + 8 + b]));
          end
        end
      end
    end
  endfunction

  // RESULT CHECKS
  function automatic void check_results();
    if (cycle < quiet_from) return;

    // idle result port holds the last beat, zero after reset
    if (!m_axis_tvalid) begin
      if (m_axis_tlast) fail("m_axis_tlast high while m_axis_tvalid is low");
      if (reset_released && cycle > reset_high_edge && (m_axis_tdata != held_data || m_axis_tuser != held_user)) begin
        fail($sformatf("idle result port shows data 0x%012x tuser 0x%02x, the last beat was 0x%012x tuser 0x%02x",
                       m_axis_tdata, m_axis_tuser, held_data, held_user));
      end
      held_checked++;
    end
    else begin
      held_data = m_axis_tdata;
      held_user = m_axis_tuser;
    end

    if (m_axis_tvalid && m_axis_tuser[2:0] == 0 && expect_head != expect_tail) begin
      int seen;
      seen = int'(cycle - (expect_due[expect_head % RING] - LATENCY));
      if (seen > latency_seen) latency_seen = seen;
    end
    if (expect_head != expect_tail && cycle >= expect_due[expect_head % RING]) begin
      int slot;
      int beam;
      bit [1:0] match;
      slot = expect_head % RING;
      beam = int'(cycle - expect_due[slot]);
      if (!m_axis_tvalid) begin
        fail($sformatf("result beam %0d of a vector on set %0d missing (due %0d cycles after its beam 7)", beam, expect_set[slot], LATENCY + beam));
      end
      else begin
        if (m_axis_tuser != {expect_set[slot][4:0], beam[2:0]}) fail($sformatf("result tuser 0x%02x, expected set %0d beam %0d", m_axis_tuser, expect_set[slot], beam));
        if (m_axis_tlast != (beam == 7)) fail($sformatf("result tlast %0d on beam %0d", m_axis_tlast, beam));
        match = expect_match[slot];
        if (m_axis_tdata != expect_data[slot][0][beam]) match[0] = 0;
        if (m_axis_tdata != expect_data[slot][1][beam]) match[1] = 0;
        if (match == 0) begin
          fail($sformatf("result set %0d beam %0d data 0x%012x, expected 0x%012x%s", expect_set[slot], beam, m_axis_tdata, expect_data[slot][0][beam],
                         expect_data[slot][0][beam] == expect_data[slot][1][beam] ? "" : $sformatf(" or 0x%012x", expect_data[slot][1][beam])));
        end
        else expect_match[slot] = match;
        result_beats_checked++;
      end
      if (beam == 7) begin
        expect_head++;
        vectors_checked++;
      end
    end
    else if (m_axis_tvalid) begin
      if (expect_head != expect_tail) fail($sformatf("result beat %0d cycles after beam 7, expected %0d", cycle - (expect_due[expect_head % RING] - LATENCY), LATENCY));
      else fail($sformatf("result beat 0x%02x with no vector in flight", m_axis_tuser));
    end
  endfunction

  // RESET
  function automatic void start_reset(int length);
    reset_pending = 1;
    reset_pending_length = length;
  endfunction

  function automatic void reset_step();
    if (reset_pending && (reset_at_beam < 0 || (source_holding && source_user[2:0] == reset_at_beam))) begin
      reset_remaining = reset_pending_length;
      reset_pending = 0;
      reset_at_beam = -1;
    end
    if (reset_remaining > 0) begin
      reset_remaining--;
      if (rst_n) begin
        reset_low_edge = cycle;
        quiet_from = cycle + QUIET_AFTER_RESET + 1;
        reset_released = 0;
        resets_applied++;
        models_reset();
        stream_reset();
        host_reset();
        irq_rise_open = 0;
        irq_fall_open = 0;
        held_data = 0;
        held_user = 0;
      end
      rst_n = 0;
    end
    else begin
      if (!rst_n) begin
        reset_high_edge = cycle;
        reset_released = 1;
        ready_seen_high = 0;
      end
      rst_n = 1;
    end
    stream_monitor_enable = cycle >= quiet_from;
    register_monitor_enable = reset_released && cycle > reset_high_edge;
  endfunction

  function automatic bit port_held_in_reset();
    return cycle > reset_low_edge && (!reset_released || cycle <= reset_high_edge);
  endfunction

  // POWER-UP
  // Until its first reset the block runs from the simulator's random start state,
  // with random values on every input and no checks.
  function automatic void power_up_step();
    rst_n = 1;
    s_axis_tvalid = random_word() & 1;
    s_axis_tdata = random_symbols();
    s_axis_tuser = random_word() & 8'hff;
    s_axis_tlast = random_word() & 1;
    reg_req = random_word() & 1;
    reg_we = random_word() & 1;
    reg_addr = random_word() & 10'h3ff;
    reg_wdata = random_word();
  endfunction

  // The first reset starts in the cycle that ends the power-up, with a beat waiting.
  function automatic void power_up_end();
    power_up_phase = 0;
    reset_at_beam = -1;
    start_reset(MINIMUM_RESET);
  endfunction

  // READY AND ACK DURING RESET
  function automatic void check_ready();
    if (cycle < 2) return;
    if (port_held_in_reset()) begin
      if (s_axis_tready) fail("s_axis_tready high while reset is sampled low");
      if (reg_ack) fail("reg_ack high while reset is sampled low");
    end
    else if (reset_released && cycle <= reset_high_edge + READY_RISE) begin
      if (s_axis_tready && !ready_seen_high) ready_delay = int'(cycle - reset_high_edge);
      if (s_axis_tready) ready_seen_high = 1;
      else if (ready_seen_high) fail("s_axis_tready fell again after reset");
    end
    else if (!s_axis_tready) fail("s_axis_tready low outside reset");
    if (!reg_ack && reg_rdata != 0 && cycle >= quiet_from) fail($sformatf("reg_rdata 0x%08x while reg_ack is low", reg_rdata));
  endfunction

  // INTERRUPT
  function automatic void check_irq();
    bit rise_allowed;
    bit fall_allowed;
    if (cycle < quiet_from) begin
      irq_previous = 0;
      return;
    end
    rise_allowed = irq_rise_open > 0 || cycle <= irq_rise_until;
    fall_allowed = irq_fall_open > 0 || cycle <= irq_fall_until;
    if (reg_irq && !irq_previous) begin
      irq_rise_cycle = cycle;
      if (!rise_allowed) fail("reg_irq rose with no event that sets a STATUS bit");
    end
    if (!reg_irq && irq_previous && !fall_allowed) fail("reg_irq fell with no clear of STATUS");
    if (cycle == irq_expect_cycle && reg_irq != irq_expect_value) begin
      if (irq_expect_value ? !fall_allowed : !rise_allowed) fail($sformatf("reg_irq is %0d after STATUS read with bits 7:2 %s", reg_irq, irq_expect_value ? "set" : "clear"));
    end
    irq_previous = reg_irq;
  endfunction
