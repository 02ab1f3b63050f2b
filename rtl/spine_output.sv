// Result stream port registers at the north end of the spine.
module spine_output (
  input  logic        clk,
  input  logic        reset_n,          // north row reset register

  input  logic        gather_valid,
  input  logic [4:0]  gather_set,
  input  logic [2:0]  gather_beam,
  input  logic [47:0] gather_data,

  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [47:0] m_axis_tdata,
  output logic [7:0]  m_axis_tuser
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      m_axis_tvalid <= gather_valid;
      m_axis_tlast  <= gather_valid & (gather_beam == 3'd7);
    end
  end

  // Data and TUSER hold their last beat between vectors
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tdata <= 48'd0;
      m_axis_tuser <= 8'd0;
    end else if (gather_valid) begin
      m_axis_tdata <= gather_data;
      m_axis_tuser <= {gather_set, gather_beam};
    end
  end

endmodule
