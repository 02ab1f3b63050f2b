// Register host on the four-phase handshake, and the tasks that tests call.

  typedef enum int {HOST_IDLE, HOST_WAIT_ACK, HOST_HOLD, HOST_WAIT_DROP} host_state_t;

  host_state_t host_state;
  bit host_request;
  bit host_complete;
  bit host_aborted;
  bit host_we;
  int host_address;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  int host_hold;
  int host_counter;
  bit host_event;
  bit host_clear;
  longint host_raise_cycle;
  longint host_ack_cycle;
  longint host_drop_cycle;

  // request timing
  int hold_mode;

  // an acknowledged request kept high into a reset
  typedef enum int {STALE_NONE, STALE_ARMED, STALE_HIGH, STALE_DROPPED} stale_state_t;

  stale_state_t stale_state;
  longint stale_drop_cycle;
  bit stale_reset_seen;
  bit stale_failed;

  function automatic void host_scramble();
    reg_addr = random_word() & 10'h3ff;
    reg_wdata = random_word();
    reg_we = random_word() & 1;
  endfunction

  function automatic void host_reset();
    if (host_state != HOST_IDLE || host_request) begin
      host_aborted = 1;
      host_request = 0;
      host_complete = 1;
    end
    host_state = HOST_IDLE;
    reg_req = 0;
  endfunction

  function automatic void host_raise();
    reg_req = 1;
    reg_we = host_we;
    reg_addr = host_address[9:0];
    reg_wdata = host_wdata;
    host_request = 0;
    host_raise_cycle = cycle;
    host_state = HOST_WAIT_ACK;
    // requests that may set or clear a STATUS bit
    host_event = (host_we && host_address == ADDRESS_CONTROL && host_wdata[0])
              || (host_address >= ADDRESS_CHANNEL && host_address < ADDRESS_CHANNEL + 256 && model_busy);
    host_clear = host_we && host_address == ADDRESS_STATUS && host_wdata[7:2] != 0;
    if (host_event) irq_rise_open++;
    if (host_clear) irq_fall_open++;
  endfunction

  function automatic void host_acknowledged();
    host_ack_cycle = cycle;
    host_rdata = reg_rdata;
    if (host_we) model_write(host_address, host_wdata, host_raise_cycle);
    else model_read(host_address, reg_rdata, cycle);
    if (host_event) begin
      if (irq_rise_open > 0) irq_rise_open--;
      if (irq_rise_until < cycle + 6) irq_rise_until = cycle + 6;
    end
    if (host_clear) begin
      if (irq_fall_open > 0) irq_fall_open--;
      if (irq_fall_until < cycle + 6) irq_fall_until = cycle + 6;
    end
  endfunction

  function automatic int pick_hold();
    int draw;
    if (hold_mode >= 0) return hold_mode;
    draw = random_below(100);
    if (draw < 60) return 0;
    if (draw < 90) return 1 + random_below(3);
    return 8 + random_below(40);
  endfunction

  // The stale request keeps its pins as they were at its reg_ack until stale_drop_cycle.
  // Any reg_ack from the first edge of the reset until one is seen low after the drop
  // would be its own, so it fails.
  function automatic bit stale_step();
    if (!rst_n) stale_reset_seen = 1;
    if (stale_reset_seen && cycle > reset_low_edge && reg_ack && !stale_failed) begin
      fail($sformatf("reg_ack high at edge %0d from the release for the request to 0x%03x acknowledged before reset",
                     cycle - reset_high_edge - 1, reg_addr));
      stale_failed = 1;
    end
    if (stale_state == STALE_HIGH) begin
      if (cycle >= stale_drop_cycle) begin
        reg_req = 0;
        stale_state = STALE_DROPPED;
      end
      else reg_req = 1;
      return 1;
    end
    if (reg_ack) begin
      if (cycle - stale_drop_cycle > 6) begin
        fail("reg_ack still high 6 cycles after the stale reg_req fell");
        finish_run();
      end
      return 1;
    end
    stale_state = STALE_NONE;
    return 0;
  endfunction

  function automatic void host_step();
    if (stale_state == STALE_HIGH || stale_state == STALE_DROPPED) begin
      if (stale_step()) return;
    end
    if (!rst_n) begin
      reg_req = 0;
      host_scramble();
      return;
    end
    case (host_state)
      HOST_IDLE: ;
      HOST_WAIT_ACK: begin
        if (reg_ack) begin
          if (cycle - host_raise_cycle < 2) fail($sformatf("reg_ack rose %0d cycle after reg_req", cycle - host_raise_cycle));
          host_acknowledged();
          if (stale_state == STALE_ARMED) begin
            stale_state = STALE_HIGH;
            host_state = HOST_IDLE;
            host_complete = 1;
            return;
          end
          host_counter = pick_hold();
          // address and data need to be held only until reg_ack rises
          host_scramble();
          if (host_counter == 0) begin
            reg_req = 0;
            host_drop_cycle = cycle;
            host_state = HOST_WAIT_DROP;
          end
          else host_state = HOST_HOLD;
        end
        else if (cycle - host_raise_cycle > ACK_TIMEOUT) begin
          fail($sformatf("no reg_ack for the request to 0x%03x", host_address));
          finish_run();
        end
      end
      HOST_HOLD: begin
        host_scramble();
        if (!host_we && reg_ack && reg_rdata != host_rdata) fail("reg_rdata changed while reg_ack was high");
        host_counter--;
        if (host_counter == 0) begin
          reg_req = 0;
          host_drop_cycle = cycle;
          host_state = HOST_WAIT_DROP;
        end
      end
      HOST_WAIT_DROP: begin
        if (reg_ack) begin
          if (!host_we && reg_rdata != host_rdata) fail("reg_rdata changed while reg_ack was high");
          if (cycle - host_drop_cycle > 6) begin
            fail("reg_ack still high 6 cycles after reg_req fell");
            finish_run();
          end
        end
        else begin
          host_state = HOST_IDLE;
          host_complete = 1;
        end
      end
    endcase
    if (host_state == HOST_IDLE) begin
      if (host_request) host_raise();
    end
    if (host_state == HOST_IDLE) begin
      reg_req = 0;
      host_scramble();
    end
  endfunction

  // TASKS FOR TESTS
  task automatic register_access(input bit we, input int address, input logic [31:0] wdata, output logic [31:0] rdata);
    while (host_request || host_state != HOST_IDLE) @(posedge clk);
    host_we = we;
    host_address = address;
    host_wdata = wdata;
    host_complete = 0;
    host_aborted = 0;
    host_request = 1;
    while (!host_complete) @(posedge clk);
    rdata = host_rdata;
  endtask

  task automatic register_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1, address, data, unused);
  endtask

  task automatic register_read(input int address, output logic [31:0] data);
    register_access(0, address, 0, data);
  endtask

  // The next request is kept high after its reg_ack until stale_drop_cycle
  function automatic void stale_arm();
    stale_state = STALE_ARMED;
    stale_drop_cycle = cycle + ACK_TIMEOUT;
    stale_reset_seen = 0;
    stale_failed = 0;
  endfunction

  // a read whose value is checked by the model and returned
  task automatic read_status(output logic [31:0] status);
    register_read(ADDRESS_STATUS, status);
  endtask

  task automatic job_read_all_registers();
    logic [31:0] value;
    /*verilator unroll_disable*/
    for (int address = 0; address < ADDRESS_DEPOL + 32; address++) register_read(address, value);
  endtask

  task automatic clear_status();
    register_write(ADDRESS_STATUS, 32'hfc);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask
