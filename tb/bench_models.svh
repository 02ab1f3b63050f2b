// Models of the coefficient sets, the tracker and the register map, as the interface states them.

  // SHARED STATE
  int irq_rise_open;
  longint irq_rise_until;
  int irq_fall_open;
  longint irq_fall_until;
  longint irq_expect_cycle;
  bit irq_expect_value;
  longint irq_rise_cycle;

  // COEFFICIENT TABLES
  // Table 0 is all zero and stands for a set that has not been refreshed.
  localparam int TABLES = 20;
  logic [63:0] table_word [TABLES][128];
  int table_count;
  int set_table [32];

  // refresh in flight
  bit window_open;
  int window_set;
  int window_old_table;
  int window_new_table;
  bit plan_ready;
  int plan_table;
  bit plan_commit;
  longint refresh_start_cycle;

  function automatic int new_table();
    if (table_count >= TABLES) begin
      fail("bench has no room for another coefficient table");
      return 0;
    end
    table_count++;
    return table_count - 1;
  endfunction

  // RESULT ARITHMETIC
  function automatic longint signed_field16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed_field10(logic [9:0] value);
    return longint'($signed(value));
  endfunction

  function automatic logic [11:0] round_result(longint accumulator);
    longint value;
    value = (accumulator + 64'sd8192) >>> 14;
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value[11:0];
  endfunction

  // output beam from the eight input beats of a vector
  function automatic logic [47:0] result_beam(int table_index, int output_beam, logic [39:0] beats [8]);
    longint h_i;
    longint h_q;
    longint v_i;
    longint v_q;
    h_i = 0;
    h_q = 0;
    v_i = 0;
    v_q = 0;
    for (int k = 0; k < 8; k++) begin
      logic [63:0] column0;
      logic [63:0] column1;
      longint xh_i;
      longint xh_q;
      longint xv_i;
      longint xv_q;
      longint p00_i;
      longint p00_q;
      longint p01_i;
      longint p01_q;
      longint p10_i;
      longint p10_q;
      longint p11_i;
      longint p11_q;
      column0 = table_word[table_index][16 * output_beam + 2 * k];
      column1 = table_word[table_index][16 * output_beam + 2 * k + 1];
      xh_i = signed_field10(beats[k][9:0]);
      xh_q = signed_field10(beats[k][19:10]);
      xv_i = signed_field10(beats[k][29:20]);
      xv_q = signed_field10(beats[k][39:30]);
      p00_i = signed_field16(column0[15:0]);
      p00_q = signed_field16(column0[31:16]);
      p10_i = signed_field16(column0[47:32]);
      p10_q = signed_field16(column0[63:48]);
      p01_i = signed_field16(column1[15:0]);
      p01_q = signed_field16(column1[31:16]);
      p11_i = signed_field16(column1[47:32]);
      p11_q = signed_field16(column1[63:48]);
      h_i += p00_i * xh_i - p00_q * xh_q + p01_i * xv_i - p01_q * xv_q;
      h_q += p00_i * xh_q + p00_q * xh_i + p01_i * xv_q + p01_q * xv_i;
      v_i += p10_i * xh_i - p10_q * xh_q + p11_i * xv_i - p11_q * xv_q;
      v_q += p10_i * xh_q + p10_q * xh_i + p11_i * xv_q + p11_q * xv_i;
    end
    return {round_result(v_q), round_result(v_i), round_result(h_q), round_result(h_i)};
  endfunction

  // TRACKER
  // State fields hold 7 more fraction bits than a report, 23 bits in all.
  int depol_state [8][4][2];
  bit depol_valid [8];

  function automatic bit tracker_clean();
    for (int k = 0; k < 8; k++) if (depol_valid[k]) return 0;
    return 1;
  endfunction

  function automatic void tracker_apply(int beam, int shift);
    for (int e = 0; e < 4; e++) begin
      for (int part = 0; part < 2; part++) begin
        int report;
        report = 32'(signed_field16(model_report[e][16 * part +: 16])) * 128;
        if (!depol_valid[beam]) depol_state[beam][e][part] = report;
        else depol_state[beam][e][part] = depol_state[beam][e][part] + ((report - depol_state[beam][e][part]) >>> shift);
      end
    end
    depol_valid[beam] = 1;
  endfunction

  function automatic logic [31:0] tracker_read(int beam, int element);
    logic [31:0] value;
    if (!depol_valid[beam]) return (element == 0 || element == 3) ? 32'h0000_4000 : 32'h0;
    for (int part = 0; part < 2; part++) begin
      int rounded;
      rounded = (depol_state[beam][element][part] + 64) >>> 7;
      if (rounded > 32767) rounded = 32767;
      if (rounded < -32768) rounded = -32768;
      value[16 * part +: 16] = rounded[15:0];
    end
    return value;
  endfunction

  // REGISTER MODEL
  logic [4:0] model_set;
  logic [15:0] model_alpha;
  logic [15:0] model_scale;
  logic [2:0] model_shift;
  logic [31:0] model_report [4];
  logic [31:0] model_cycles;
  bit model_cycles_known;
  logic [31:0] model_active;
  logic [31:0] model_valid;
  logic [7:2] model_sticky;
  logic [7:2] sticky_unknown;
  bit model_busy;
  logic [31:0] channel_value [256];
  bit channel_known [256];
  bit channel_written [256];
  int channel_written_count;
  longint last_stream_error;

  function automatic bit model_loaded();
    return channel_written_count == 256;
  endfunction

  function automatic bit listed_address(int address);
    if (address <= ADDRESS_PILOT) return 1;
    if (address >= ADDRESS_REPORT && address <= ADDRESS_DEPOL_VALID) return 1;
    if (address >= ADDRESS_DEPOL && address < ADDRESS_DEPOL + 32) return 1;
    if (address >= ADDRESS_CHANNEL && address < ADDRESS_CHANNEL + 256) return 1;
    return 0;
  endfunction

  // everything that a reset clears
  function automatic void models_reset();
    for (int s = 0; s < 32; s++) set_table[s] = 0;
    window_open = 0;
    plan_ready = 0;
    for (int k = 0; k < 8; k++) depol_valid[k] = 0;
    model_set = 0;
    model_alpha = 0;
    model_scale = 0;
    model_shift = 0;
    for (int e = 0; e < 4; e++) model_report[e] = 0;
    model_cycles = 0;
    model_cycles_known = 1;
    model_active = 0;
    model_valid = 0;
    model_sticky = 0;
    sticky_unknown = 0;
    model_busy = 0;
    for (int i = 0; i < 256; i++) begin
      channel_known[i] = 0;
      channel_written[i] = 0;
    end
    channel_written_count = 0;
  endfunction

  // expected read data, with the bits that the model can't predict masked out
  function automatic void expected_read(int address, output logic [31:0] value, output logic [31:0] mask);
    value = 0;
    mask = 32'hffff_ffff;
    if (address == ADDRESS_ID) value = IDENTIFIER;
    else if (address == ADDRESS_STATUS) begin
      value = {24'h0, model_sticky, model_loaded(), model_busy};
      mask[7:2] = ~sticky_unknown;
      if (cycle - last_stream_error < 40) mask[ERR_STREAM] = 0;
      // a running refresh may end at any time
      if (model_busy) begin
        mask[BUSY] = 0;
        mask[DONE] = 0;
        mask[ERR_SINGULAR] = 0;
        mask[ERR_OVERFLOW] = 0;
      end
    end
    else if (address == ADDRESS_SET) value = {27'h0, model_set};
    else if (address == ADDRESS_ALPHA) value = {16'h0, model_alpha};
    else if (address == ADDRESS_SCALE) value = {16'h0, model_scale};
    else if (address == ADDRESS_SHIFT) value = {29'h0, model_shift};
    else if (address == ADDRESS_CYCLES) begin
      value = model_cycles;
      if (!model_cycles_known || model_busy) mask = 0;
    end
    else if (address == ADDRESS_ACTIVE) begin
      value = model_active;
      if (model_busy) mask[window_set] = 0;
    end
    else if (address == ADDRESS_VALID) begin
      value = model_valid;
      if (model_busy) mask[window_set] = 0;
    end
    else if (address >= ADDRESS_REPORT && address < ADDRESS_REPORT + 4) value = model_report[address - ADDRESS_REPORT];
    else if (address == ADDRESS_DEPOL_VALID) begin
      for (int k = 0; k < 8; k++) value[k] = depol_valid[k];
    end
    else if (address >= ADDRESS_DEPOL && address < ADDRESS_DEPOL + 32) value = tracker_read((address - ADDRESS_DEPOL) / 4, (address - ADDRESS_DEPOL) % 4);
    else if (address >= ADDRESS_CHANNEL && address < ADDRESS_CHANNEL + 256) begin
      // refused while busy, with read data zero
      if (!model_busy) begin
        value = channel_value[address - ADDRESS_CHANNEL];
        if (!channel_known[address - ADDRESS_CHANNEL]) mask = 0;
      end
    end
  endfunction

  // START as the register port must take it
  function automatic void model_start(longint raise_cycle);
    if (model_busy) begin
      model_sticky[ERR_ACCESS] = 1;
      if (!model_loaded()) model_sticky[ERR_UNLOADED] = 1;
      return;
    end
    if (!model_loaded()) begin
      model_sticky[ERR_UNLOADED] = 1;
      return;
    end
    if (!plan_ready) fail("bench fault: a refresh started without a planned case");
    model_busy = 1;
    window_open = 1;
    window_set = model_set;
    window_old_table = set_table[model_set];
    window_new_table = plan_commit ? plan_table : set_table[model_set];
    plan_ready = 0;
    refresh_start_cycle = raise_cycle;
    irq_rise_open++;
    for (int i = 0; i < 256; i++) begin
      channel_known[i] = 0;
      channel_written[i] = 0;
    end
    channel_written_count = 0;
  endfunction

  // effect of a write, applied when it is acknowledged
  function automatic void model_write(int address, logic [31:0] data, longint raise_cycle);
    if (address == ADDRESS_CONTROL) begin
      if (data[0]) model_start(raise_cycle);
    end
    else if (address == ADDRESS_STATUS) begin
      for (int b = 2; b < 8; b++) begin
        if (data[b]) begin
          model_sticky[b] = 0;
          sticky_unknown[b] = 0;
        end
      end
      // a stream error just before the clear may land after it
      if (data[ERR_STREAM] && cycle - last_stream_error < 40) sticky_unknown[ERR_STREAM] = 1;
    end
    else if (address == ADDRESS_SET) model_set = data[4:0];
    else if (address == ADDRESS_ALPHA) model_alpha = data[15:0];
    else if (address == ADDRESS_SCALE) model_scale = data[15:0];
    else if (address == ADDRESS_SHIFT) model_shift = data[2:0];
    else if (address == ADDRESS_PILOT) tracker_apply(data[2:0], model_shift);
    else if (address >= ADDRESS_REPORT && address < ADDRESS_REPORT + 4) model_report[address - ADDRESS_REPORT] = data;
    else if (address >= ADDRESS_CHANNEL && address < ADDRESS_CHANNEL + 256) begin
      if (model_busy) model_sticky[ERR_ACCESS] = 1;
      else begin
        channel_value[address - ADDRESS_CHANNEL] = data;
        channel_known[address - ADDRESS_CHANNEL] = 1;
        if (!channel_written[address - ADDRESS_CHANNEL]) channel_written_count++;
        channel_written[address - ADDRESS_CHANNEL] = 1;
      end
    end
  endfunction

  // effect of a read, checked when it is acknowledged
  function automatic void model_read(int address, logic [31:0] data, longint ack_cycle);
    logic [31:0] value;
    logic [31:0] mask;
    expected_read(address, value, mask);
    reads_checked++;
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x (bits 0x%08x checked)", address, data, value, mask));
    end
    if (address >= ADDRESS_CHANNEL && address < ADDRESS_CHANNEL + 256 && model_busy) model_sticky[ERR_ACCESS] = 1;
    if (address == ADDRESS_STATUS) begin
      // an uncertain stream error bit is known from here on
      if (sticky_unknown[ERR_STREAM] && cycle - last_stream_error >= 40) begin
        model_sticky[ERR_STREAM] = data[ERR_STREAM];
        sticky_unknown[ERR_STREAM] = 0;
      end
      irq_expect_cycle = ack_cycle + 3;
      irq_expect_value = (data[7:2] != 0);
    end
  endfunction

  // a refresh has been seen to end
  function automatic void refresh_ended(bit committed, logic [7:2] outcome);
    model_busy = 0;
    model_sticky = model_sticky | outcome;
    if (committed) begin
      set_table[window_set] = window_new_table;
      model_active[window_set] = ~model_active[window_set];
      model_valid[window_set] = 1;
      model_cycles_known = 0;
    end
    window_open = 0;
    if (irq_rise_open > 0) irq_rise_open--;
    if (irq_rise_until < cycle + 6) irq_rise_until = cycle + 6;
  endfunction
