// INTERNAL CHECKS
// These checks bind to the kit's clock gate cell, to the macros and to the ports of
// precoder, and read nothing but their pins. The mutants check simulates a flattened
// netlist in which only cells and macros keep their instance names, so a reference
// into the design's own modules would not build there. The design's bench may not
// reach inside the design at all, so this file is compiled only into the extra benches.
`timescale 1ns/1ps

package bench_internal;

  // Every level's reset register is asserted after 6 edges that sample rst_n low,
  // and released after 6 that sample it high (row 0 partitions are the deepest).
  localparam int RESET_DEPTH = 6;

  // The spine paces writes to one partition 8 cycles apart, and the partition
  // holds a write for at most one cycle.
  localparam int WRITE_SPACING = 7;

  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;

  int reset_low_edges = 0;
  int reset_high_edges = 0;
  logic [7:0] reset_history = '0;          // bit n: rst_n sampled low n edges ago
  bit armed = 0;                            // a full reset has reached every level
  bit start_written = 0;                    // START requested since the last reset

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  function automatic bit contains(string text, string part);
    return find(text, part) >= 0;
  endfunction

endpackage

// RESET AND START HISTORY
module bench_port_history (
  input wire       clock,
  input wire       reset_n,
  input wire       request,
  input wire       write,
  input wire [9:0] address,
  input wire       data_bit_0,
  input wire       acknowledge
);

  import bench_internal::*;

  always @(posedge clock) begin
    reset_history = {reset_history[6:0], !reset_n};
    if (!reset_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      start_written = 0;
      if (reset_low_edges >= RESET_DEPTH) armed = 1;
    end
    else begin
      reset_high_edges++;
      reset_low_edges = 0;
      // The host changes address and data once reg_ack has risen
      if (request && !acknowledge && write && address == ADDRESS_CONTROL && data_bit_0) start_written = 1;
    end
  end

endmodule

// CLOCK GATES
module bench_gate_check (
  input wire clock,
  input wire enable,
  input wire test_enable
);

  import bench_internal::*;

  string path;
  bit datapath_gate;

  // Datapath gates of a beam partition open only for a beat of a refreshed set or
  // for a coefficient write. The result gate also opens for beats of other sets.
  initial begin
    path = $sformatf("%m");
    datapath_gate = contains(path, "u_beam")
                 && (contains(path, "u_gate_hold.") || contains(path, "u_gate_symbol.")
                     || contains(path, "u_gate_operand.") || contains(path, "u_gate_partial.")
                     || contains(path, "u_gate_product.") || contains(path, "u_gate_row.")
                     || contains(path, "u_gate_accumulator."));
  end

  // The enable is checked while the clock is low, where the cell's latch takes it.
  always @(negedge clock) begin
    if (armed) begin
      assert (test_enable == 1'b0)
        else $error("clock gate SE high in a functional run");
      if (reset_low_edges >= RESET_DEPTH) begin
        assert (enable == 1'b1)
          else $error("clock gate closed while every reset register is asserted");
      end
      if (datapath_gate && reset_high_edges >= RESET_DEPTH && !start_written) begin
        assert (enable == 1'b0)
          else $error("partition clock gate open after reset before any refresh has started");
      end
    end
  end

endmodule

// COEFFICIENT MACROS
module bench_macro_check (
  input wire clock,
  input wire chip_enable,
  input wire write_enable
);

  import bench_internal::*;

  string path;
  bit coefficient_macro;
  int since_write;
  int reset_delay;                          // edges from rst_n to the partition's reset
  int beam_at;

  // Partition u_beamN sits in row N/2, and its reset register follows the pin
  // by the pin register, the stations from row 3 up to its own, and its own.
  initial begin
    path = $sformatf("%m");
    coefficient_macro = contains(path, "u_coeff_");
    since_write = WRITE_SPACING;
    reset_delay = -1;
    beam_at = find(path, "u_beam");
    if (beam_at >= 0 && beam_at + 6 < path.len()) begin
      if (path[beam_at + 6] >= "0" && path[beam_at + 6] <= "7") reset_delay = 5 - (path[beam_at + 6] - "0") / 2;
    end
  end

  always @(posedge clock) begin
    if (since_write < WRITE_SPACING) since_write++;
    if (coefficient_macro && armed && chip_enable === 1'b1 && write_enable === 1'b1) begin
      assert (since_write >= WRITE_SPACING)
        else $error("coefficient macro written again %0d cycles after its last write", since_write);
      since_write = 0;
    end
  end

  // Beats are dropped at the partition's port while its reset is high, so the
  // macros may finish a held write then but never read.
  always @(negedge clock) begin
    if (coefficient_macro && armed && reset_delay >= 0 && reset_history[reset_delay]) begin
      assert (!(chip_enable === 1'b1 && write_enable !== 1'b1))
        else $error("coefficient macro read while its partition is in reset");
    end
  end

endmodule

bind precoder bench_port_history u_bench_port_history (
  .clock(clk),
  .reset_n(rst_n),
  .request(reg_req),
  .write(reg_we),
  .address(reg_addr),
  .data_bit_0(reg_wdata[0]),
  .acknowledge(reg_ack)
);

bind ICGx1_ASAP7_75t_R bench_gate_check u_bench_gate_check (
  .clock(CLK),
  .enable(ENA),
  .test_enable(SE)
);

bind fakeram_256x64 bench_macro_check u_bench_macro_check (
  .clock(clk),
  .chip_enable(ce_in),
  .write_enable(we_in)
);
