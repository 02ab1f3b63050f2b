// Scaled pivot row of the update engine, two rings of sixteen complex elements.
module engine_pivot_row (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  shift,
  input  logic [1:0]  load,
  input  logic [41:0] data_in,
  output logic [41:0] head_0,
  output logic [41:0] head_1
);

  // Each ring has its own clock gate, so its flip-flops need no hold multiplexer. A shift
  // either rotates the ring or, with load, takes a new element at the tail. Odd slots hold the
  // complement of their element, so that a hop between the library's flip-flops, which have
  // only an inverted output, needs no inverter.

  // CLOCK GATES
  logic clock_0;
  logic clock_1;

  clock_gate u_gate_0 (
    .clk       (clk),
    .enable    (shift[0] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (clock_0)
  );

  clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (shift[1] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (clock_1)
  );

  // RINGS
  logic [41:0] ring_0 [16];
  logic [41:0] ring_1 [16];

  always_ff @(posedge clock_0) begin
    for (int slot = 0; slot < 15; slot++) begin
      ring_0[slot] <= ~ring_0[slot + 1];
    end
    ring_0[15] <= ~(load[0] ? data_in : ring_0[0]);
  end

  always_ff @(posedge clock_1) begin
    for (int slot = 0; slot < 15; slot++) begin
      ring_1[slot] <= ~ring_1[slot + 1];
    end
    ring_1[15] <= ~(load[1] ? data_in : ring_1[0]);
  end

  assign head_0 = ring_0[0];
  assign head_1 = ring_1[0];

endmodule
