// Reference cases from the model, loading and refreshing them through the register port.

  localparam int CASE_IDENTITY = 0;
  localparam int CASE_BASIC = 1;
  localparam int CASE_DEPOL = 2;
  localparam int CASE_SATURATE = 3;
  localparam int CASE_SINGULAR_PIVOT = 4;
  localparam int CASE_SINGULAR_DEPOL = 5;
  localparam int CASE_OVERFLOW = 6;
  localparam int CASE_TRACKER = 7;
  localparam int CASE_OVERFLOW_ROW = 8;
  localparam int CASE_OVERFLOW_PASS = 9;
  localparam int CASE_OVERFLOW_DET = 10;
  localparam int CASE_OVERFLOW_DEPOL = 11;
  localparam int CASE_WIDE = 12;
  localparam int CASE_NEAR_FLOOR = 13;

  string case_names [CASES] = '{"identity", "basic", "depol", "saturate", "singular_pivot", "singular_depol", "overflow", "tracker",
                                "overflow_row", "overflow_pass", "overflow_det", "overflow_depol", "wide", "near_floor"};
  logic [31:0] case_channel [CASES][256];
  logic [31:0] case_reports [CASES][80];
  logic [31:0] case_depol [CASES][32];

  // scratch arrays for reading files
  logic [31:0] file_channel [256];
  logic [31:0] file_params [8];
  logic [31:0] file_reports [80];
  logic [31:0] file_depol [32];
  logic [63:0] file_coeff [128];
  logic [47:0] file_stream [256];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic string case_file(int which, string kind);
    return {case_directory, "/", case_names[which], ".", kind, ".hex"};
  endfunction

  function automatic void load_case(int which);
    string kinds [6] = '{"channel", "params", "reports", "depol", "coeff", "stream"};
    foreach (kinds[i]) begin
      if (!file_exists(case_file(which, kinds[i]))) begin
        fail($sformatf("case file %s is missing", case_file(which, kinds[i])));
        finish_run();
      end
    end
    $readmemh(case_file(which, "channel"), file_channel);
    $readmemh(case_file(which, "params"), file_params);
    $readmemh(case_file(which, "reports"), file_reports);
    $readmemh(case_file(which, "depol"), file_depol);
    $readmemh(case_file(which, "coeff"), file_coeff);
    $readmemh(case_file(which, "stream"), file_stream);
    for (int i = 0; i < 256; i++) case_channel[which][i] = file_channel[i];
    for (int i = 0; i < 8; i++) case_params[which][i] = file_params[i];
    for (int i = 0; i < 80; i++) case_reports[which][i] = file_reports[i];
    for (int i = 0; i < 32; i++) case_depol[which][i] = file_depol[i];
    for (int i = 0; i < 256; i++) case_stream[which][i] = file_stream[i];
    case_table[which] = new_table();
    for (int i = 0; i < 128; i++) table_word[case_table[which]][i] = file_coeff[i];
    if (case_params[which][4] > 16) fail($sformatf("case %s has %0d reports", case_names[which], case_params[which][4]));
  endfunction

  function automatic void load_all_cases();
    for (int which = 0; which < CASES; which++) load_case(which);
  endfunction

  // REFRESH STEPS
  // The reports assume a tracker fresh from reset, and a case without reports assumes identity.
  task automatic job_apply_reports(input int which);
    int count;
    count = case_params[which][4];
    if (!tracker_clean()) begin
      fail($sformatf("bench fault: case %s needs a tracker fresh from reset", case_names[which]));
      return;
    end
    register_write(ADDRESS_SHIFT, case_params[which][3]);
    /*verilator unroll_disable*/
    for (int r = 0; r < count; r++) begin
      /*verilator unroll_disable*/
      for (int e = 0; e < 4; e++) register_write(ADDRESS_REPORT + e, case_reports[which][5 * r + 1 + e]);
      register_write(ADDRESS_PILOT, case_reports[which][5 * r]);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      if (tracker_read(i / 4, i % 4) != case_depol[which][i]) begin
        fail($sformatf("bench tracker and model disagree on case %s DEPOL %0d: 0x%08x against 0x%08x",
                       case_names[which], i, tracker_read(i / 4, i % 4), case_depol[which][i]));
      end
    end
  endtask

  task automatic job_read_depol();
    logic [31:0] value;
    register_read(ADDRESS_DEPOL_VALID, value);
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) register_read(ADDRESS_DEPOL + i, value);
  endtask

  // all 256 elements, in order or shuffled, with LOADED checked before the last one
  task automatic job_load_channel(input int which, input bit shuffle);
    int order [256];
    logic [31:0] status;
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) order[i] = i;
    if (shuffle) begin
      /*verilator unroll_disable*/
      for (int i = 255; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) begin
      if (i == 255) read_status(status);
      register_write(ADDRESS_CHANNEL + order[i], case_channel[which][order[i]]);
    end
    read_status(status);
  endtask

  task automatic write_parameters(input int which, input int set);
    register_write(ADDRESS_SCALE, case_params[which][2]);
    register_write(ADDRESS_SET, set);
    register_write(ADDRESS_ALPHA, case_params[which][1]);
  endtask

  task automatic start_refresh(input int which);
    plan_ready = 1;
    plan_table = case_table[which];
    plan_commit = case_params[which][5][DONE];
    register_write(ADDRESS_CONTROL, 1);
    if (!model_busy) fail("START with the channel loaded did not start a refresh in the bench model");
  endtask

  // wait for the end, then check STATUS, CYCLES, ACTIVE and VALID
  // The length is measured up to reg_irq when STATUS was clear at START, else only bounded by polling.
  task automatic job_finish_refresh(input int which, output int length);
    logic [31:0] status;
    logic [31:0] value;
    logic [7:2] outcome;
    bit clean;
    bit ended;
    longint next_poll;
    outcome = case_params[which][5][7:2];
    clean = model_sticky == 0 && sticky_unknown == 0;
    ended = 0;
    next_poll = cycle + 200;
    length = -1;
    while (!ended) begin
      @(posedge clk);
      if (clean && model_sticky == 0 && reg_irq) begin
        length = int'(irq_rise_cycle - refresh_start_cycle);
        ended = 1;
      end
      else if (cycle >= next_poll) begin
        read_status(status);
        if (!status[BUSY]) ended = 1;
        else if ((status[7:2] & ~model_sticky & ~sticky_unknown) != 0) fail($sformatf("STATUS 0x%02x shows an outcome while BUSY is high", status));
        next_poll = cycle + 200;
      end
      if (cycle - refresh_start_cycle > REFRESH_TIMEOUT) begin
        fail($sformatf("refresh of case %s did not end within %0d cycles", case_names[which], REFRESH_TIMEOUT));
        finish_run();
      end
    end
    read_status(status);
    if (status[BUSY]) fail("BUSY still high after the refresh ended");
    if (status[DONE] != outcome[DONE] || status[ERR_SINGULAR] != outcome[ERR_SINGULAR] || status[ERR_OVERFLOW] != outcome[ERR_OVERFLOW]) begin
      fail($sformatf("refresh of case %s ended with STATUS 0x%02x, expected outcome 0x%02x", case_names[which], status, {outcome, 2'b00}));
    end
    if (!reg_irq) fail("reg_irq low after a refresh ended");
    refresh_ended(outcome[DONE], outcome);
    refreshes_done++;
    read_status(status);
    register_read(ADDRESS_CYCLES, value);
    if (outcome[DONE]) begin
      if (int'(value) > int'(cycle - refresh_start_cycle) || value == 0) fail($sformatf("CYCLES reads %0d, longer than the refresh", value));
      if (length >= 0 && (int'(value) >= length || int'(value) < length - 10)) begin
        fail($sformatf("CYCLES reads %0d, refresh measured %0d cycles from START to reg_irq", value, length));
      end
      model_cycles = value;
      model_cycles_known = 1;
    end
    register_read(ADDRESS_ACTIVE, value);
    register_read(ADDRESS_VALID, value);
    register_read(ADDRESS_SET, value);
    note($sformatf("refresh of case %s on set %0d ended with STATUS 0x%02x, %0d cycles to reg_irq, CYCLES %0d",
                   case_names[which], window_set, status, length, model_cycles));
  endtask

  // the whole sequence, from a clean tracker
  // The last PILOT is acknowledged just before START, so the refresh must use it.
  // DEPOL is read back while the refresh runs.
  task automatic job_refresh_case(input int which, input int set, input bit shuffle, output int length);
    job_load_channel(which, shuffle);
    write_parameters(which, set);
    clear_status();
    job_apply_reports(which);
    start_refresh(which);
    job_read_depol();
    job_finish_refresh(which, length);
    clear_status();
    if (outcome_committed(which) && length > refresh_cycles_worst) refresh_cycles_worst = length;
  endtask

  function automatic bit outcome_committed(int which);
    return case_params[which][5][DONE];
  endfunction

  // the case's 16 vectors on a set, checked by the bench and against the model's file
  function automatic void send_case_stream(input int which, input int set);
    /*verilator unroll_disable*/
    for (int v = 0; v < 16; v++) begin
      /*verilator unroll_disable*/
      for (int beam = 0; beam < 8; beam++) begin
        logic [47:0] line;
        line = case_stream[which][16 * v + beam];
        if (line[47:40] != 0) fail($sformatf("case %s stream input line %0d wider than 40 bits", case_names[which], 16 * v + beam));
        push_beat(line[39:0], set, beam, beam == 7, 16 * which + v);
      end
    end
  endfunction

  task automatic wait_drained();
    longint limit;
    limit = cycle + 20000;
    while ((queue_data.size() != 0 || source_holding || expect_head != expect_tail) && cycle < limit) @(posedge clk);
    if (cycle >= limit) fail("stream did not drain");
  endtask

  // JOB SERVER
  // The long sequences run in one process that tests hand work to, so that each
  // exists once in the built bench instead of once for every call.
  typedef enum int {JOB_REFRESH, JOB_FINISH, JOB_CHANNEL, JOB_REPORTS, JOB_READ_ALL} job_kind_t;

  job_kind_t job_kind;
  int job_which;
  int job_set;
  bit job_shuffle;
  int job_length;
  bit job_busy;

  task automatic run_job(input job_kind_t kind, input int which, input int set, input bit shuffle, output int length);
    while (job_busy) @(posedge clk);
    job_kind = kind;
    job_which = which;
    job_set = set;
    job_shuffle = shuffle;
    job_busy = 1;
    while (job_busy) @(posedge clk);
    length = job_length;
  endtask

  task automatic job_server();
    forever begin
      while (!job_busy) @(posedge clk);
      job_length = -1;
      case (job_kind)
        JOB_REFRESH: job_refresh_case(job_which, job_set, job_shuffle, job_length);
        JOB_FINISH: job_finish_refresh(job_which, job_length);
        JOB_CHANNEL: job_load_channel(job_which, job_shuffle);
        JOB_REPORTS: begin
          job_apply_reports(job_which);
          job_read_depol();
        end
        default: job_read_all_registers();
      endcase
      job_busy = 0;
    end
  endtask

  task automatic refresh_case(input int which, input int set, input bit shuffle, output int length);
    run_job(JOB_REFRESH, which, set, shuffle, length);
  endtask

  task automatic finish_refresh(input int which, output int length);
    run_job(JOB_FINISH, which, 0, 0, length);
  endtask

  task automatic load_channel(input int which, input bit shuffle);
    int unused;
    run_job(JOB_CHANNEL, which, 0, shuffle, unused);
  endtask

  task automatic apply_reports(input int which);
    int unused;
    run_job(JOB_REPORTS, which, 0, 0, unused);
  endtask

  task automatic read_all_registers();
    int unused;
    run_job(JOB_READ_ALL, 0, 0, 0, unused);
  endtask
