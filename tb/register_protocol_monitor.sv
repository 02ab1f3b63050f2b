// Four-phase handshake rules of the register port, seen at the pins.
module register_protocol_monitor (
  input logic clk,
  input logic enable,
  input logic req,
  input logic we,
  input logic ack,
  input logic [31:0] rdata
);

  logic previous_req;
  logic previous_ack;
  logic read_request;
  logic [31:0] read_data;
  int falling_cycles;

  always @(posedge clk) begin
    if (enable) begin
      // acknowledge only a raised request
      // The host may lower reg_req at the edge where reg_ack is first sampled high.
      if (ack && !previous_ack) begin
        assert (previous_req) else $error("reg_ack rose without reg_req");
      end

      // acknowledge held until the request is seen low
      if (previous_ack && previous_req) begin
        assert (ack) else $error("reg_ack fell while reg_req was still high");
      end

      // read data
      if (!ack) begin
        assert (rdata == 0) else $error("reg_rdata 0x%08x while reg_ack is low", rdata);
      end
      if (ack && previous_ack && read_request) begin
        assert (rdata == read_data) else $error("reg_rdata changed while reg_ack was high");
      end

      // acknowledge falls soon after the request
      if (ack && !req) falling_cycles++;
      else falling_cycles = 0;
      assert (falling_cycles <= 8) else $error("reg_ack still high 8 cycles after reg_req fell");
    end
    else falling_cycles = 0;

    if (ack && !previous_ack) begin
      read_request <= !we;
      read_data <= rdata;
    end
    previous_req <= enable && req;
    previous_ack <= enable && ack;
  end

endmodule
