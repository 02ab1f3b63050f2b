// Self-checking testbench of the precoder, one test per run.
`timescale 1ns/1ps

module precoder_tb;

  // TIMING AND LIMITS
  localparam int LATENCY = 15;
  localparam int MINIMUM_RESET = 8;
  localparam int READY_RISE = 8;
  localparam int QUIET_AFTER_RESET = 8;
  localparam int REFRESH_TIMEOUT = 20000;
  localparam int ACK_TIMEOUT = 1000;
  localparam int ERROR_LIMIT = 20;
  localparam int CASES = 14;

  // REGISTER MAP
  localparam int ADDRESS_ID = 'h000;
  localparam int ADDRESS_CONTROL = 'h001;
  localparam int ADDRESS_STATUS = 'h002;
  localparam int ADDRESS_SET = 'h003;
  localparam int ADDRESS_ALPHA = 'h004;
  localparam int ADDRESS_SCALE = 'h005;
  localparam int ADDRESS_SHIFT = 'h006;
  localparam int ADDRESS_CYCLES = 'h007;
  localparam int ADDRESS_ACTIVE = 'h008;
  localparam int ADDRESS_VALID = 'h009;
  localparam int ADDRESS_PILOT = 'h00A;
  localparam int ADDRESS_REPORT = 'h00C;
  localparam int ADDRESS_DEPOL_VALID = 'h010;
  localparam int ADDRESS_DEPOL = 'h020;
  localparam int ADDRESS_CHANNEL = 'h100;
  localparam logic [31:0] IDENTIFIER = 32'h5052_4331;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int LOADED = 1;
  localparam int DONE = 2;
  localparam int ERR_STREAM = 3;
  localparam int ERR_ACCESS = 4;
  localparam int ERR_SINGULAR = 5;
  localparam int ERR_OVERFLOW = 6;
  localparam int ERR_UNLOADED = 7;

  // PORTS
  logic clk;
  logic rst_n;
  logic s_axis_tvalid;
  wire s_axis_tready;
  logic s_axis_tlast;
  logic [39:0] s_axis_tdata;
  logic [7:0] s_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [47:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  logic reg_req;
  logic reg_we;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire reg_irq;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  precoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_irq(reg_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  string case_directory;
  int unsigned seed;
  int unsigned random_state;
  real period_ns;
  longint cycle;
  longint cycle_limit;
  int errors;
  bit finishing;

  // counts for the summary
  longint result_beats_checked;
  longint vectors_checked;
  longint model_vectors_checked;
  longint reads_checked;
  int refreshes_done;
  int resets_applied;
  int stream_errors_injected;

  // figures
  int latency_seen;
  int refresh_cycles_worst;

  // random start state
  bit power_up_phase;
  int power_up_cycles;
  logic [47:0] start_data;
  logic [7:0] start_user;
  logic [31:0] start_rdata;

  // scan enable fault for a scratch run
  int scan_pulse_cycle;

  // monitors
  logic stream_monitor_enable;
  logic register_monitor_enable;

  result_stream_monitor u_result_monitor (
    .clk(clk),
    .enable(stream_monitor_enable),
    .tvalid(m_axis_tvalid),
    .tlast(m_axis_tlast),
    .tuser(m_axis_tuser)
  );

  register_protocol_monitor u_register_monitor (
    .clk(clk),
    .enable(register_monitor_enable),
    .req(reg_req),
    .we(reg_we),
    .ack(reg_ack),
    .rdata(reg_rdata)
  );

  // REPORTING
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish_run();
    if (finishing) return;
    finishing = 1;
    $display("checked %0d result beats in %0d vectors, %0d of them against the model's stream file",
             result_beats_checked, vectors_checked, model_vectors_checked);
    $display("checked %0d register reads, %0d refreshes, %0d resets, %0d malformed stream beats, %0d idle result cycles",
             reads_checked, refreshes_done, resets_applied, stream_errors_injected, held_checked);
    $display("run %s took %0d cycles", test_name, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // RANDOM NUMBERS
  // Our own generator keeps a run repeatable whatever the simulator seeds.
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Loops that wait on the clock carry unroll_disable, because Verilator would
  // otherwise copy every pass of them into every caller and the build would take minutes.
  `include "bench_models.svh"
  `include "bench_stream.svh"
  `include "bench_host.svh"
  `include "bench_cases.svh"
  `include "bench_tests.svh"

  // CLOCK
  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) $display("no +period_ns given, using 1 ns");
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // START STATE
  // Sampled before the first clock edge, when the pin registers still hold the
  // simulator's initial values.
  initial begin
    #0.1;
    start_data = m_axis_tdata;
    start_user = m_axis_tuser;
    start_rdata = reg_rdata;
  end

  // EVERY CYCLE
  // All bench activity happens at the falling edge: outputs seen here are the values
  // that the next rising edge samples, and inputs set here are taken at that edge.
  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_limit && !finishing) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    if (power_up_phase && cycle > power_up_cycles) power_up_end();
    if (power_up_phase) power_up_step();
    else begin
      source_select();
      reset_step();
      check_ready();
      check_results();
      check_irq();
      host_step();
      source_drive();
    end
    scan_en = scan_pulse_cycle > 0 && cycle == scan_pulse_cycle;
  end

  // MAIN
  // Each test has its own process, which keeps the built bench small.
  bit started = 0;

  initial begin
    string tests [12] = '{"workload", "refresh", "errors", "registers", "during_refresh", "tracker",
                          "stream_errors", "reset", "held_request", "paused_vector", "random", "power_up"};
    bit known;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scan_en_pulse=%d", scan_pulse_cycle)) scan_pulse_cycle = 0;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    cycle_limit = test_name == "during_refresh" ? 400000 : 200000;
    bench_start();
    note($sformatf("test %s, seed %0d, cases from %s", test_name, seed, case_directory));
    known = 0;
    foreach (tests[i]) if (tests[i] == test_name) known = 1;
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1;
  end

  // SCAN ENABLE
  // The functional mode times the SI pins of the scan flops as false paths, which
  // holds only while scan_en is low, so no functional run may raise it.
  always @(posedge clk) begin
    if (started) begin
      assert (scan_en == 1'b0) else begin
        fail("scan_en high in a functional run");
        $error("scan_en high at cycle %0d of a functional run: the functional timing mode holds it low", cycle);
      end
    end
  end

  task automatic end_test();
    source_random = 0;
    wait_drained();
    repeat (30) @(posedge clk);
    finish_run();
  endtask

  initial begin
    wait (started);
    job_server();
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "refresh") begin
      test_refresh();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "during_refresh") begin
      test_during_refresh();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "tracker") begin
      test_tracker();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stream_errors") begin
      test_stream_errors();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset") begin
      test_reset();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "held_request") begin
      test_held_request();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "paused_vector") begin
      test_paused_vector();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "power_up") begin
      test_power_up();
      end_test();
    end
  end

endmodule
