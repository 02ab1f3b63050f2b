// Framing rules of the result stream: consecutive beams within a vector, TLAST with beam 7.
module result_stream_monitor (
  input logic clk,
  input logic enable,
  input logic tvalid,
  input logic tlast,
  input logic [7:0] tuser
);

  logic previous_valid;
  logic [7:0] previous_user;

  always @(posedge clk) begin
    if (enable) begin
      if (tvalid) begin
        assert (tlast == (tuser[2:0] == 3'd7)) else $error("m_axis_tlast %0d on beam %0d", tlast, tuser[2:0]);
      end

      // a vector's beats follow each other with one set
      if (tvalid && tuser[2:0] != 0) begin
        assert (previous_valid && previous_user[2:0] == tuser[2:0] - 3'd1 && previous_user[7:3] == tuser[7:3])
          else $error("result beam %0d of set %0d does not follow the previous beat", tuser[2:0], tuser[7:3]);
      end
      if (previous_valid && previous_user[2:0] != 3'd7) begin
        assert (tvalid) else $error("result vector interrupted after beam %0d", previous_user[2:0]);
      end
    end

    previous_valid <= enable && tvalid;
    previous_user <= tuser;
  end

endmodule
