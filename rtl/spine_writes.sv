// Coefficient write distribution and page commit of the spine.
module spine_writes (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        cw_valid,
  output logic        cw_ready,
  input  logic [2:0]  cw_partition,
  input  logic [9:0]  cw_addr,          // {page, set, beam, column}
  input  logic [63:0] cw_data,
  input  logic        commit_valid,
  input  logic [4:0]  commit_set,

  input  logic        open_valid,
  input  logic [4:0]  open_set,
  input  logic        open_page,
  input  logic        opening,
  input  logic [4:0]  opening_set,

  output logic [7:0]  write_valid,      // towards station 3
  output logic [9:0]  write_addr,
  output logic [63:0] write_data,

  output logic        commit_apply,
  output logic [4:0]  commit_apply_set
);

  // Cycles from the last write leaving here to the page swap: four stations,
  // the partition port register and its holding register.
  localparam int COMMIT_DELAY = 6;

  // PENDING WRITE

  logic        pending_valid;
  logic [2:0]  pending_partition;
  logic [9:0]  pending_addr;
  logic [63:0] pending_data;

  logic        accept;
  logic        issue;
  logic        hold;
  logic        paced;

  // A write waits while a vector that has taken beam 0 but not beam 7 uses
  // its set and page. A vector starting now is matched on its set alone,
  // because its page is still being looked up.
  assign hold = (open_valid & (pending_addr[8:4] == open_set) & (pending_addr[9] == open_page))
              | (opening & (pending_addr[8:4] == opening_set));

  assign issue    = pending_valid & paced & !hold;
  assign cw_ready = !pending_valid | issue;
  assign accept   = cw_valid & cw_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (accept) begin
      pending_valid <= 1'b1;
    end else if (issue) begin
      pending_valid <= 1'b0;
    end
  end

  logic pending_clk;

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (accept | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!reset_n) begin
      pending_partition <= 3'd0;
      pending_addr      <= 10'd0;
    end else begin
      pending_partition <= cw_partition;
      pending_addr      <= cw_addr;
    end
  end

  always_ff @(posedge pending_clk) begin
    pending_data <= cw_data;
  end

  // PACING

  // A partition takes at most one write every 8 cycles, so its one-entry
  // holding register never overflows.
  logic [2:0] pace [8];

  assign paced = (pace[pending_partition] == 3'd0);

  for (genvar partition = 0; partition < 8; partition++) begin : g_pace
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pace[partition] <= 3'd0;
      end else if (issue & (pending_partition == 3'(partition))) begin
        pace[partition] <= 3'd7;
      end else if (pace[partition] != 3'd0) begin
        pace[partition] <= pace[partition] - 3'd1;
      end
    end
  end

  // BROADCAST

  always_comb begin
    write_valid = 8'd0;
    write_valid[pending_partition] = issue;
  end

  assign write_addr = pending_addr;
  assign write_data = pending_data;

  // COMMIT

  logic                    commit_waiting;
  logic [COMMIT_DELAY-1:0] commit_delay;
  logic                    commit_start;

  // The engine commits one cycle after its last write was accepted, which
  // may still be pending here.
  assign commit_start = commit_waiting & (!pending_valid | issue);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_waiting <= 1'b0;
    end else if (commit_valid) begin
      commit_waiting <= 1'b1;
    end else if (commit_start) begin
      commit_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      commit_apply_set <= commit_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_delay <= '0;
    end else begin
      commit_delay <= {commit_delay[COMMIT_DELAY-2:0], commit_start};
    end
  end

  assign commit_apply = commit_delay[COMMIT_DELAY-1];

endmodule
