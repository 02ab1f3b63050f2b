// Register port with the four-phase handshake and the refresh control registers.
module reg_port (
  input  logic         clk,
  input  logic         rst_n,           // raw pin, for reg_ack and reg_rdata
  input  logic         reset_n,         // pin reset register
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  output logic         reg_irq,

  output logic         start,
  output logic [4:0]   start_set,
  output logic [15:0]  start_alpha,
  output logic [15:0]  start_scale,
  input  logic         refresh_done,    // page swap applied by the spine
  input  logic         error_singular,
  input  logic         error_overflow,

  output logic         window_valid,
  output logic         window_write,
  output logic [7:0]   window_index,
  output logic [31:0]  window_wdata,
  input  logic         window_rvalid,
  input  logic [31:0]  window_rdata,

  input  logic         stream_error,
  input  logic [31:0]  active_pages,
  input  logic [31:0]  valid_sets,

  output logic [2:0]   shift,
  output logic [127:0] report,
  output logic         pilot_valid,
  output logic [2:0]   pilot_beam,
  input  logic         pilot_ready,
  input  logic         pilot_done,
  output logic         depol_read,      // the DEPOL address is sampled this cycle
  output logic [7:0]   depol_hot,       // one-hot of address[4:2], the beam
  output logic [3:0]   depol_position,  // one-hot of address[1:0], the element
  input  logic [31:0]  depol_rdata,     // one cycle after depol_read
  input  logic [7:0]   depol_valid
);

  localparam logic [31:0] IDENTIFIER = 32'h5052_4331;

  // PORT REGISTERS

  logic        request;
  logic        write;
  logic [9:0]  address;
  logic [7:0]  address_beam_hot;        // one-hot of address[4:2]
  logic [3:0]  address_position_hot;    // one-hot of address[1:0]
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // A request acknowledged before a reset is not taken again after it. The
  // flag outlives the reset: it is set while reg_ack is high and cleared once
  // reg_req has been sampled low, by a pin register that no reset clears. At
  // power-up it is unknown until reg_req has been sampled low.
  logic request_pin;
  logic answered;

  always_ff @(posedge clk) begin
    request_pin <= reg_req;
    if (reg_ack) begin
      answered <= 1'b1;
    end else if (!request_pin) begin
      answered <= 1'b0;
    end
  end

  // The host holds these until reg_ack rises
  always_ff @(posedge clk) begin
    write   <= reg_we;
    address <= reg_addr;
    address_beam_hot <= 8'd1 << reg_addr[4:2];
    address_position_hot <= 4'd1 << reg_addr[1:0];
    wdata   <= reg_wdata;
  end

  // HANDSHAKE STATES

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WINDOW,
    PILOT,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  state_t next_state;

  // DECODE

  // Decoded in the cycle after the request is seen, so that the tracker's
  // registered read data is ready when the request executes.
  logic is_id;
  logic is_control;
  logic is_status;
  logic is_set;
  logic is_alpha;
  logic is_scale;
  logic is_shift;
  logic is_cycles;
  logic is_active;
  logic is_valid;
  logic is_pilot;
  logic is_report;
  logic is_depol_valid;
  logic is_depol;
  logic is_channel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      is_id          <= 1'b0;
      is_control     <= 1'b0;
      is_status      <= 1'b0;
      is_set         <= 1'b0;
      is_alpha       <= 1'b0;
      is_scale       <= 1'b0;
      is_shift       <= 1'b0;
      is_cycles      <= 1'b0;
      is_active      <= 1'b0;
      is_valid       <= 1'b0;
      is_pilot       <= 1'b0;
      is_report      <= 1'b0;
      is_depol_valid <= 1'b0;
      is_depol       <= 1'b0;
      is_channel     <= 1'b0;
    end else if (state == IDLE) begin
      is_id          <= (address == 10'h000);
      is_control     <= (address == 10'h001);
      is_status      <= (address == 10'h002);
      is_set         <= (address == 10'h003);
      is_alpha       <= (address == 10'h004);
      is_scale       <= (address == 10'h005);
      is_shift       <= (address == 10'h006);
      is_cycles      <= (address == 10'h007);
      is_active      <= (address == 10'h008);
      is_valid       <= (address == 10'h009);
      is_pilot       <= (address == 10'h00a);
      is_report      <= (address[9:2] == 8'h03);
      is_depol_valid <= (address == 10'h010);
      is_depol       <= (address[9:5] == 5'h01);
      is_channel     <= (address[9:8] == 2'b01);
    end
  end

  // EXECUTION

  logic busy;                           // refresh running, STATUS.BUSY
  logic loaded;
  logic executing;
  logic starting;
  logic start_accept;
  logic refuse_access;
  logic refuse_unloaded;
  logic window_request;
  logic register_write;

  assign executing       = (state == EXECUTE);
  assign starting        = executing & is_control & write & wdata[0];
  assign start_accept    = starting & !busy & loaded;
  assign refuse_access   = executing & busy & (starting | is_channel);
  assign refuse_unloaded = starting & !loaded;
  assign window_request  = executing & is_channel & !busy;
  assign register_write  = executing & write;
  assign pilot_valid     = executing & is_pilot & write & pilot_ready;
  assign pilot_beam      = wdata[2:0];
  assign depol_read      = (state == IDLE) & request & (address[9:5] == 5'h01);
  assign depol_hot       = address_beam_hot;
  assign depol_position  = address_position_hot;

  logic acknowledge;

  always_comb begin
    next_state  = state;
    acknowledge = 1'b0;

    case (state)
      IDLE: begin
        if (request & !answered) begin
          next_state = EXECUTE;
        end
      end

      EXECUTE: begin
        if (window_request & !write) begin
          next_state = WINDOW;
        end else if (is_pilot & write) begin
          // a report waits for the tracker and is acknowledged once applied
          if (pilot_ready) begin
            next_state = PILOT;
          end
        end else begin
          next_state  = ACKNOWLEDGE;
          acknowledge = 1'b1;
        end
      end

      WINDOW: begin
        if (window_rvalid) begin
          next_state  = ACKNOWLEDGE;
          acknowledge = 1'b1;
        end
      end

      PILOT: begin
        if (pilot_done) begin
          next_state  = ACKNOWLEDGE;
          acknowledge = 1'b1;
        end
      end

      ACKNOWLEDGE: begin
        if (!request) begin
          next_state = IDLE;
        end
      end

      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // READ DATA

  logic [7:2]  sticky;
  logic [15:0] cycles;
  logic [4:0]  set_value;
  logic [15:0] alpha;
  logic [15:0] scale;
  logic [31:0] report_element;
  logic [31:0] read_value;
  logic [31:0] response;

  always_comb begin
    case (address[1:0])
      2'd0: report_element = report[31:0];
      2'd1: report_element = report[63:32];
      2'd2: report_element = report[95:64];
      default: report_element = report[127:96];
    endcase
  end

  assign read_value = ({32{is_id}}          & IDENTIFIER)
                    | ({32{is_status}}      & {24'd0, sticky, loaded, busy})
                    | ({32{is_set}}         & {27'd0, set_value})
                    | ({32{is_alpha}}       & {16'd0, alpha})
                    | ({32{is_scale}}       & {16'd0, scale})
                    | ({32{is_shift}}       & {29'd0, shift})
                    | ({32{is_cycles}}      & {16'd0, cycles})
                    | ({32{is_active}}      & active_pages)
                    | ({32{is_valid}}       & valid_sets)
                    | ({32{is_report}}      & report_element)
                    | ({32{is_depol_valid}} & {24'd0, depol_valid})
                    | ({32{is_depol}}       & depol_rdata);

  always_comb begin
    if (state == WINDOW) begin
      response = window_rdata;
    end else if (write) begin
      response = 32'd0;
    end else begin
      response = read_value;
    end
  end

  // ACKNOWLEDGE

  // reg_ack and reg_rdata take the raw pin so that no request is taken at the
  // edge that resets the port.
  always_ff @(posedge clk) begin
    if (!rst_n || !reset_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (acknowledge) begin
      reg_ack   <= 1'b1;
      reg_rdata <= response;
    end else if (!((state == ACKNOWLEDGE) & request)) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

  // CONTROL REGISTERS

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_value <= 5'd0;
      alpha     <= 16'd0;
      scale     <= 16'd0;
      shift     <= 3'd0;
      report    <= 128'd0;
    end else if (register_write) begin
      if (is_set) begin
        set_value <= wdata[4:0];
      end

      if (is_alpha) begin
        alpha <= wdata[15:0];
      end

      if (is_scale) begin
        scale <= wdata[15:0];
      end

      if (is_shift) begin
        shift <= wdata[2:0];
      end

      if (is_report) begin
        case (address[1:0])
          2'd0: report[31:0] <= wdata;
          2'd1: report[63:32] <= wdata;
          2'd2: report[95:64] <= wdata;
          default: report[127:96] <= wdata;
        endcase
      end
    end
  end

  // STATUS

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (start_accept) begin
      busy <= 1'b1;
    end else if (refresh_done | error_singular | error_overflow) begin
      busy <= 1'b0;
    end
  end

  // An event in the same cycle as a write of 1 leaves its bit set
  logic [7:2] events;
  logic [7:2] clear;
  logic [7:2] sticky_next;

  assign events      = {refuse_unloaded, error_overflow, error_singular, refuse_access, stream_error, refresh_done};
  assign clear       = (register_write & is_status) ? wdata[7:2] : 6'd0;
  assign sticky_next = events | (sticky & ~clear);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sticky  <= 6'd0;
      reg_irq <= 1'b0;
    end else begin
      sticky  <= sticky_next;
      reg_irq <= |sticky_next;
    end
  end

  // LOADED

  // Sixteen rows of sixteen bits, each row behind its own clock gate, so a
  // bit needs only the column decode and the row's write.
  logic [255:0] written;                // a bit per channel element
  logic         window_write_request;
  logic         clear_written;
  logic [15:0]  column_hot;

  assign window_write_request = window_request & write;
  assign clear_written        = !reset_n | start_accept;

  always_comb begin
    column_hot = 16'd0;
    column_hot[address[3:0]] = 1'b1;
  end

  for (genvar row = 0; row < 16; row++) begin : g_written
    // The clear reaches each row a cycle late, from a register of the row's
    // own, so that no net carries it to all 256 bits. LOADED is not read in
    // that cycle, which acknowledges the START, and a write that meets the
    // late clear keeps its bit.
    logic        row_clear;
    logic        row_write;
    logic        row_clk;
    logic [15:0] row_written;

    // kept, or synthesis merges the sixteen equal registers
    (* keep *)
    always_ff @(posedge clk) begin
      row_clear <= clear_written;
    end

    assign row_write = window_write_request & (address[7:4] == 4'(row));

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_write | row_clear),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_written <= ({16{!row_clear}} & row_written) | ({16{row_write}} & column_hot);
    end

    assign written[16*row +: 16] = row_written;
  end

  assign loaded = &written;

  // CYCLES

  logic [15:0] elapsed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      elapsed <= 16'd0;
    end else if (start_accept) begin
      elapsed <= 16'd1;
    end else if (busy & (elapsed != 16'hffff)) begin
      elapsed <= elapsed + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycles <= 16'd0;
    end else if (refresh_done) begin
      cycles <= elapsed;
    end
  end

  // REFRESH START AND CHANNEL WINDOW

  // The engine copies SET, ALPHA and SCALE with the start pulse
  assign start_set   = set_value;
  assign start_alpha = alpha;
  assign start_scale = scale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start        <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      start        <= start_accept;
      window_valid <= window_request;
    end
  end

  // The engine takes the window request in the cycle of window_valid, when
  // the pin registers still hold it, because reg_ack has not yet been seen.
  assign window_write = write;
  assign window_index = address[7:0];
  assign window_wdata = wdata;

endmodule
