// Scan shift bench of the beam partition's final netlist.
`timescale 1ns/1ps

module beam_partition_scan_tb;

  localparam real PERIOD = 10.0;         // shift mode

  logic        clk = 1'b0;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        res_valid;
  logic [47:0] res_data;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs are held, because scan_en selects every flop's scan input
  beam_partition dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .sym_valid     (1'b0),
    .sym_set_valid (1'b0),
    .sym_page      (1'b0),
    .sym_beam      (3'd0),
    .sym_set       (5'd0),
    .sym_data      (40'd0),
    .cw_valid      (1'b0),
    .cw_addr       (10'd0),
    .cw_data       (64'd0),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_checker #(
    .CHAINS (4)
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
