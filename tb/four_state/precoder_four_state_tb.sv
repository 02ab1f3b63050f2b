// Four-state reset check of the precoder RTL, in which no output may stay unknown after reset.
`timescale 1ns/1ps

module precoder_four_state_tb;

  localparam real PERIOD        = 0.8888;
  localparam int  RESET_CYCLES  = 8;     // the specification's minimum
  localparam int  WATCH_CYCLES  = 400;   // checked after the release
  localparam int  TIMEOUT       = 64;    // cycles for one acknowledge edge
  localparam int  VECTORS       = 3;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [39:0] s_axis_tdata;
  logic [7:0]  s_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [47:0] m_axis_tdata;
  logic [7:0]  m_axis_tuser;
  logic        reg_req;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_irq;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  always #(PERIOD / 2) clk = ~clk;

  precoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .reg_irq       (reg_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // EDGE COUNTS
  int low_edges = 0;                     // edges that sampled rst_n low
  int high_edges = 0;                    // edges since the first that sampled it high

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      low_edges <= low_edges + 1;
    end else if (rst_n === 1'b1) begin
      high_edges <= high_edges + 1;
    end
  end

  // OUTPUT WATCH
  // Outputs are sampled at the falling edge, half a cycle after they change.
  localparam int OUTPUTS = 9;
  string output_names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "reg_ack",
    "reg_irq", "scan_out", "m_axis_tdata", "m_axis_tuser", "reg_rdata"};
  int errors = 0;
  int unknown_cycles [OUTPUTS];
  int ready_seen = 0;

  task automatic unknown(input int index, input bit is_unknown);
    if (is_unknown) begin
      if (unknown_cycles[index] == 0) begin
        $display("FAIL %s unknown at %0t ps, %0d cycles after the release", output_names[index], $time,
                 high_edges);
        errors++;
      end
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge clk) begin
    // Low from the first edge that samples reset
    if (low_edges >= 1 && high_edges == 0) begin
      if (s_axis_tready !== 1'b0) begin
        $display("FAIL s_axis_tready is %b in reset, %0d edges after rst_n fell", s_axis_tready, low_edges);
        errors++;
      end
      if (reg_ack !== 1'b0) begin
        $display("FAIL reg_ack is %b in reset, %0d edges after rst_n fell", reg_ack, low_edges);
        errors++;
      end
    end

    // Low within 8 cycles of the first edge that samples reset
    if (low_edges >= RESET_CYCLES && high_edges == 0) begin
      if (m_axis_tvalid !== 1'b0) begin
        $display("FAIL m_axis_tvalid is %b after %0d reset edges", m_axis_tvalid, low_edges);
        errors++;
      end
      if (reg_irq !== 1'b0) begin
        $display("FAIL reg_irq is %b after %0d reset edges", reg_irq, low_edges);
        errors++;
      end
    end

    // Every output known after the release
    if (high_edges >= 1) begin
      unknown(0, $isunknown(s_axis_tready));
      unknown(1, $isunknown(m_axis_tvalid));
      unknown(2, $isunknown(m_axis_tlast));
      unknown(3, $isunknown(reg_ack));
      unknown(4, $isunknown(reg_irq));
      unknown(5, $isunknown(scan_out));
      unknown(6, $isunknown(m_axis_tdata));
      unknown(7, $isunknown(m_axis_tuser));
      unknown(8, $isunknown(reg_rdata));
    end

    // TREADY high within 8 cycles of the release and from then on
    if (s_axis_tready === 1'b1 && ready_seen == 0) begin
      ready_seen = high_edges;
    end
    if (high_edges == RESET_CYCLES && ready_seen == 0) begin
      $display("FAIL s_axis_tready still low %0d edges after the release", high_edges);
      errors++;
    end
    if (ready_seen != 0 && s_axis_tready !== 1'b1) begin
      $display("FAIL s_axis_tready fell to %b %0d edges after the release", s_axis_tready, high_edges);
      errors++;
    end
  end

  // REGISTER READS
  task automatic read_register(input logic [9:0] address, input string name);
    int waited;

    @(negedge clk);
    reg_addr  = address;
    reg_we    = 1'b0;
    reg_wdata = 32'd0;
    reg_req   = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("FAIL read of %s (0x%03h): no acknowledge in %0d cycles", name, address, TIMEOUT);
      errors++;
    end else if ($isunknown(reg_rdata)) begin
      $display("FAIL read of %s (0x%03h) returned %b", name, address, reg_rdata);
      errors++;
    end else begin
      $display("read %-12s 0x%03h = 0x%08h", name, address, reg_rdata);
    end

    reg_req   = 1'b0;
    reg_addr  = 'x;
    reg_we    = 1'bx;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("FAIL read of %s (0x%03h): acknowledge still %b after reg_req fell", name, address, reg_ack);
      errors++;
    end
  endtask

  // SYMBOL STREAM
  // The set has never been refreshed, so the vectors must come out as zeros.
  int result_beats = 0;

  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1) begin
      result_beats++;
    end
  end

  task automatic send_vector(input logic [4:0] set);
    for (int beam = 0; beam < 8; beam++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {$urandom, $urandom};
      s_axis_tuser  = {set, beam[2:0]};
      s_axis_tlast  = (beam == 7);
      while (s_axis_tready !== 1'b1) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 'x;
    s_axis_tuser  = 'x;
    s_axis_tlast  = 1'bx;
  endtask

  // SEQUENCE
  // Inputs that the interface leaves free are driven unknown: the stream's
  // TDATA, TUSER and TLAST while TVALID is low, the register request's fields
  // while reg_req is low, and scan_in, which the RTL does not read.
  initial begin
    int release_edge;

    rst_n         = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 'x;
    s_axis_tuser  = 'x;
    s_axis_tlast  = 1'bx;
    reg_req       = 1'b0;
    reg_we        = 1'bx;
    reg_addr      = 'x;
    reg_wdata     = 'x;
    scan_en       = 1'b0;
    scan_in       = 'x;

    // Reset of exactly the minimum length
    while (low_edges < RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    $display("reset held for %0d edges", low_edges);

    repeat (20) @(negedge clk);
    read_register(10'h002, "STATUS");
    read_register(10'h000, "ID");
    read_register(10'h001, "CONTROL");
    read_register(10'h003, "SET");
    read_register(10'h004, "ALPHA");
    read_register(10'h005, "SCALE");
    read_register(10'h006, "SHIFT");
    read_register(10'h007, "CYCLES");
    read_register(10'h008, "ACTIVE");
    read_register(10'h009, "VALID");
    read_register(10'h00A, "PILOT");
    for (int index = 0; index < 4; index++) begin
      read_register(10'h00C + index, $sformatf("REPORT%0d", index));
    end
    read_register(10'h010, "DEPOL_VALID");
    for (int index = 0; index < 32; index++) begin
      read_register(10'h020 + index, $sformatf("DEPOL%0d.%0d", index / 4, index % 4));
    end

    for (int vector = 0; vector < VECTORS; vector++) begin
      send_vector(5'd0);
    end

    while (high_edges < WATCH_CYCLES) begin
      @(negedge clk);
    end
    read_register(10'h002, "STATUS");

    // RESULT
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-14s unknown in %0d of %0d cycles after the release", output_names[index],
               unknown_cycles[index], high_edges);
    end
    $display("result beats seen: %0d of %0d", result_beats, 8 * VECTORS);
    if (result_beats != 8 * VECTORS) begin
      $display("FAIL expected %0d result beats", 8 * VECTORS);
      errors++;
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS: %0d cycles after an %0d-cycle reset, no output unknown", high_edges, RESET_CYCLES);
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d errors", errors);
    $fatal(1, "four-state check failed");
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (WATCH_CYCLES + 20 * TIMEOUT + 1000));
    $display("FOUR-STATE FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
