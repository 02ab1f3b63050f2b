// Scan shift bench of the precoder's final netlist with its eight partitions.
`timescale 1ns/1ps

module precoder_scan_tb;

  localparam real PERIOD = 10.0;         // shift mode

  logic        clk = 1'b0;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [47:0] m_axis_tdata;
  logic [7:0]  m_axis_tuser;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_irq;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs are held, because scan_en selects every flop's scan input
  precoder dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tdata  (40'd0),
    .s_axis_tuser  (8'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (10'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .reg_irq       (reg_irq),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_checker #(
    .CHAINS (8)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // WATCHDOG
  initial begin
    #(PERIOD * 20000);
    $fatal(1, "watchdog");
  end

endmodule
