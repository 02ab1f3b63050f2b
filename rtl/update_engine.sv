// Update engine: inverts the regularized channel matrix, folds in inverse depolarization and writes the shadow page.
module update_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [4:0]   start_set,
  input  logic [15:0]  start_alpha,
  input  logic [15:0]  start_scale,
  output logic         busy,
  output logic         done,
  output logic         error_singular,
  output logic         error_overflow,
  input  logic         window_valid,
  input  logic         window_write,
  input  logic [7:0]   window_index,
  input  logic [31:0]  window_wdata,
  output logic         window_rvalid,
  output logic [31:0]  window_rdata,
  output logic         depol_request,
  output logic [2:0]   depol_beam,
  output logic [31:0]  depol_select,    // one-hot of depol_beam, one copy per element position
  input  logic         depol_grant,
  input  logic [127:0] depol_data,
  output logic [4:0]   page_set,
  input  logic         page_active,
  output logic         cw_valid,
  input  logic         cw_ready,
  output logic [2:0]   cw_partition,
  output logic [9:0]   cw_addr,
  output logic [63:0]  cw_data,
  output logic         commit_valid,
  output logic [4:0]   commit_set
);

  // A matrix element is a complex pair of 21-bit fields with 17 fraction bits, packed {Q, I}.
  // Every operation goes through one complex multiplier on a fixed schedule (see LATENCY),
  // and its rounded, range-checked result lands in the register or macro that its tag names.

  // STATES
  typedef enum logic [3:0] {
    IDLE,
    PIVOT,    // pivot block, det, 1/det and pivot inverse
    BUILD,    // scaled pivot row
    ROWS,     // the other fourteen rows
    COPY,     // fetch D(k) from the tracker
    DEPOL,    // det, scale/det and T(k)
    FINAL,    // coefficient words into the free macro
    SEND      // coefficient words to the spine
  } state_t;

  // operand sources
  typedef enum logic [2:0] {
    X_P0,
    X_P1,
    X_P2,
    X_P3,
    X_DET,
    X_W,
    X_READ
  } x_source_t;

  typedef enum logic [3:0] {
    Y_P2,
    Y_P3,
    Y_SWAP,
    Y_W,
    Y_SCALE,
    Y_READ,
    Y_ONE,
    Y_RING0,
    Y_RING1,
    Y_ZERO     // no select bit
  } y_source_t;

  // rounding of a result
  typedef enum logic [1:0] {
    ROUND_FIELD,      // 17 dropped bits, checked
    ROUND_RECIPROCAL, // 16 dropped bits, checked
    ROUND_SCALE,      // 14 dropped bits, checked
    ROUND_FINAL       // 20 dropped bits, saturated to 16
  } round_t;

  // control part of an operation, on the ungated clock
  typedef struct packed {
    logic first;     // accumulator starts
    logic negate;    // product is subtracted
    logic base;      // accumulator starts from the read register
    logic to_q;      // imaginary product is |det|^2
    logic to_p;
    logic to_det;
    logic to_w;
    logic to_ring;
    logic to_write;  // matrix element to the destination macro
    logic to_hold;   // low half of a coefficient word
    logic to_word;   // whole coefficient word to the free macro
  } control_t;

  // data part of an operation, on the gated clock
  typedef struct packed {
    logic [1:0] index;     // P register or ring
    round_t     rounding;
    logic [7:0] address;
  } detail_t;

  localparam logic [20:0] FIELD_ONE = 21'(1 << 17);
  localparam logic [41:0] DETERMINANT_FLOOR = 42'(1) << 26;

  // an operand issued at step t has its signed product at t + LATENCY, in the accumulator at
  // the end of that step and in its destination at the end of the next
  localparam int LATENCY = 5;

  // step numbers of PIVOT and DEPOL
  localparam int STEP_DET = 6;
  localparam int STEP_MAGNITUDE = STEP_DET + LATENCY + 3;
  localparam int STEP_DECIDE = STEP_MAGNITUDE + LATENCY + 1;
  localparam int STEP_DIVIDE_Q = STEP_DECIDE + 21;
  localparam int STEP_RECIPROCAL = STEP_DECIDE + 42;
  localparam int STEP_SCALE = STEP_DECIDE + 43;
  localparam int STEP_INVERSE_PIVOT = STEP_SCALE;
  localparam int STEP_INVERSE_DEPOL = STEP_SCALE + LATENCY + 2;
  localparam int STEP_END_PIVOT = STEP_INVERSE_PIVOT + LATENCY + 5;
  localparam int STEP_END_DEPOL = STEP_INVERSE_DEPOL + LATENCY + 5;

  // last steps of the long phases
  localparam int STEP_LAST_BUILD = 65;
  localparam int STEP_END_BUILD = STEP_LAST_BUILD + LATENCY - 3;
  localparam int STEP_END_ROWS = 453 + LATENCY;
  localparam int STEP_END_FINAL = 515 + LATENCY;

  // CLOCKS
  logic state_busy;
  logic engine_clock;

  clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (state_busy || start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (engine_clock)
  );

  // REFRESH PARAMETERS
  logic [4:0]  refresh_set;
  logic [15:0] alpha;
  logic [15:0] scale;

  // The set goes out on page_set and commit_set, so it is reset with the control.
  always_ff @(posedge engine_clock) begin
    if (!rst_n) begin
      refresh_set <= '0;
    end else if (start && !state_busy) begin
      refresh_set <= start_set;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (start && !state_busy) begin
      alpha <= start_alpha;
      scale <= start_scale;
    end
  end

  // SEQUENCER
  logic [41:0] q_register;
  state_t     state;
  logic [9:0] step;
  logic [2:0] pass;        // pivot block in PIVOT to ROWS, beam in COPY and DEPOL
  logic       overflow;    // sticky within a refresh
  logic       singular;
  logic       send_finished;

  assign state_busy = state != IDLE;
  assign busy = state_busy;
  assign singular = q_register <= DETERMINANT_FLOOR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      pass <= '0;
      done <= 1'b0;
      commit_valid <= 1'b0;
      error_singular <= 1'b0;
      error_overflow <= 1'b0;
    end else begin
      done <= 1'b0;
      commit_valid <= 1'b0;
      error_singular <= 1'b0;
      error_overflow <= 1'b0;
      step <= step + 10'd1;

      case (state)
        IDLE: begin
          step <= '0;
          pass <= '0;
          if (start) begin
            state <= PIVOT;
          end
        end

        PIVOT: begin
          if (step == 10'(STEP_DECIDE + 1) && (overflow || singular)) begin
            error_overflow <= overflow;
            error_singular <= !overflow;
            state <= IDLE;
          end
          if (step == 10'(STEP_END_PIVOT + 1)) begin
            step <= '0;
            state <= BUILD;
            if (overflow) begin
              error_overflow <= 1'b1;
              state <= IDLE;
            end
          end
        end

        BUILD: begin
          if (step == 10'(STEP_END_BUILD)) begin
            step <= '0;
            state <= ROWS;
          end
        end

        ROWS: begin
          if (step == 10'(STEP_END_ROWS + 1)) begin
            step <= '0;
            pass <= pass + 3'd1;
            if (pass == 3'd7) begin
              state <= COPY;
            end else begin
              state <= PIVOT;
            end
            if (overflow) begin
              error_overflow <= 1'b1;
              state <= IDLE;
            end
          end
        end

        COPY: begin
          step <= 10'(STEP_DET);
          if (depol_grant) begin
            state <= DEPOL;
          end
        end

        DEPOL: begin
          if (step == 10'(STEP_DECIDE + 1) && (overflow || singular)) begin
            error_overflow <= overflow;
            error_singular <= !overflow;
            state <= IDLE;
          end
          if (step == 10'(STEP_END_DEPOL + 1)) begin
            step <= '0;
            pass <= pass + 3'd1;
            if (pass == 3'd7) begin
              state <= FINAL;
            end else begin
              state <= COPY;
            end
            if (overflow) begin
              error_overflow <= 1'b1;
              state <= IDLE;
            end
          end
        end

        FINAL: begin
          if (step == 10'(STEP_END_FINAL + 1)) begin
            step <= '0;
            state <= SEND;
          end
        end

        SEND: begin
          if (send_finished) begin
            done <= 1'b1;
            commit_valid <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign depol_request = state == COPY;
  assign depol_beam = pass;

  // COPY SELECT
  // The tracker's copy multiplexer takes the beam as a one-hot from registers here, one copy for
  // each of its four element positions, so that no decode and no shared fan-out stand between a
  // register and the multiplexer. Each copy is the one-hot of pass in every cycle: it is 1 where
  // pass is cleared and turns left where pass counts up.
  for (genvar position = 0; position < 4; position++) begin : g_select
    logic [7:0] select_hot;

    // kept, or synthesis merges the four equal registers
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n || state == IDLE) begin
        select_hot <= 8'd1;
      end else if ((state == ROWS && step == 10'(STEP_END_ROWS + 1))
                   || (state == DEPOL && step == 10'(STEP_END_DEPOL + 1))) begin
        select_hot <= {select_hot[6:0], select_hot[7]};
      end
    end

    assign depol_select[8*position +: 8] = select_hot;
  end
  assign page_set = refresh_set;
  assign commit_set = refresh_set;

  // SCHEDULE
  // Phases count from step 0. BUILD reads pivot rows 2k and 2k+1 in column order 2k, 2k+1, ...
  // (wrapping), so its first two columns are the pivot block. ROWS gives each of the fourteen
  // other rows 32 cycles starting at step 4 + 32n: the row's pivot-column elements are read at
  // 32n and 32n+2 into P0 and P1, and the base of element e at 32n + 2e + LATENCY + 2, two
  // cycles before the accumulator takes it. LATENCY is odd, so the base reads fall on odd steps
  // and never meet the even ones.
  logic        plan_read_enable;
  logic [3:0]  plan_read_row;
  logic [3:0]  plan_read_column;
  logic        plan_read_load;   // read lands in a P register
  logic [1:0]  plan_read_index;
  logic        plan_issue;
  x_source_t   plan_x_source;
  logic [1:0]  plan_x_index;
  y_source_t   plan_y_source;
  control_t    plan_control;
  detail_t     plan_detail;
  logic        plan_rotate;

  logic [5:0] build_operation;
  logic [9:0] rows_operation;
  logic [9:0] rows_base;
  logic [8:0] final_operation;
  logic [3:0] pivot_row;
  logic [3:0] operation_row;
  logic [3:0] base_row;
  logic [3:0] load_row;
  logic [3:0] operation_column;
  logic [3:0] base_column;
  logic       is_depol;
  logic [9:0] step_inverse;
  logic [1:0] inverse_index;   // d, -b, -c, a

  assign build_operation = 6'(step - 10'd2);
  assign rows_operation = step - 10'd4;
  assign rows_base = step - 10'(LATENCY + 2);
  assign final_operation = 9'(step - 10'd2);
  assign pivot_row = {pass, 1'b0};
  assign is_depol = state == DEPOL;
  assign step_inverse = is_depol ? 10'(STEP_INVERSE_DEPOL) : 10'(STEP_INVERSE_PIVOT);
  assign inverse_index = step[1:0] - step_inverse[1:0];

  // other rows in order, skipping the pivot pair
  function automatic logic [3:0] other_row(input logic [3:0] number, input logic [3:0] first_pivot_row);
    return (number >= first_pivot_row) ? number + 4'd2 : number;
  endfunction

  // row n of ROWS is bits 8:5 of its counters, 0 to 13
  assign operation_row = other_row(rows_operation[8:5], pivot_row);
  assign base_row = other_row(rows_base[8:5], pivot_row);
  assign load_row = other_row(step[8:5], pivot_row);
  assign operation_column = pivot_row + rows_operation[4:1];
  assign base_column = pivot_row + rows_base[4:1];

  always_comb begin
    plan_read_enable = 1'b0;
    plan_read_row = '0;
    plan_read_column = '0;
    plan_read_load = 1'b0;
    plan_read_index = '0;
    plan_issue = 1'b0;
    plan_x_source = X_P0;
    plan_x_index = '0;
    plan_y_source = Y_ZERO;
    plan_control = '0;
    plan_detail = '0;
    plan_rotate = 1'b0;

    case (state)
      PIVOT, DEPOL: begin
        // pivot block into P0..P3
        if (state == PIVOT && step < 10'd4) begin
          plan_read_enable = 1'b1;
          plan_read_row = pivot_row + {3'd0, step[1]};
          plan_read_column = pivot_row + {3'd0, step[0]};
          plan_read_load = 1'b1;
          plan_read_index = step[1:0];
        end

        // det = a d - b c
        if (step == 10'(STEP_DET)) begin
          plan_issue = 1'b1;
          plan_x_source = X_P0;
          plan_y_source = Y_P3;
          plan_control.first = 1'b1;
        end
        if (step == 10'(STEP_DET + 1)) begin
          plan_issue = 1'b1;
          plan_x_source = X_P1;
          plan_y_source = Y_P2;
          plan_control.negate = 1'b1;
          plan_control.to_det = 1'b1;
          plan_detail.rounding = ROUND_FIELD;
        end

        // |det|^2 as the imaginary part of det (det_Q + j det_I)
        if (step == 10'(STEP_MAGNITUDE)) begin
          plan_issue = 1'b1;
          plan_x_source = X_DET;
          plan_y_source = Y_SWAP;
          plan_control.first = 1'b1;
          plan_control.to_q = 1'b1;
        end

        // scale / det for a D(k)
        if (is_depol && step == 10'(STEP_SCALE)) begin
          plan_issue = 1'b1;
          plan_x_source = X_W;
          plan_y_source = Y_SCALE;
          plan_control.first = 1'b1;
          plan_control.to_w = 1'b1;
          plan_detail.rounding = ROUND_SCALE;
        end

        // adjugate times 1/det: d, -b, -c, a
        if (step >= step_inverse && step < step_inverse + 10'd4) begin
          plan_issue = 1'b1;
          plan_y_source = Y_W;
          plan_control.first = 1'b1;
          plan_detail.rounding = ROUND_RECIPROCAL;
          plan_detail.index = inverse_index;
          case (inverse_index)
            2'd0: plan_x_source = X_P3;
            2'd1: plan_x_source = X_P1;
            2'd2: plan_x_source = X_P2;
            default: plan_x_source = X_P0;
          endcase
          plan_control.negate = inverse_index == 2'd1 || inverse_index == 2'd2;
          plan_control.to_p = !is_depol;
          plan_control.to_ring = is_depol;
          if (is_depol) begin
            plan_detail.index = {1'b0, inverse_index[1]};
          end
        end
      end

      BUILD: begin
        // rows 2k and 2k+1 alternate, each column read twice
        if (step < 10'd64) begin
          plan_read_enable = 1'b1;
          plan_read_row = pivot_row + {3'd0, step[0]};
          plan_read_column = pivot_row + step[5:2];
        end

        // S(m, c) = Pinv(m,0) A(2k,c) + Pinv(m,1) A(2k+1,c); Pinv itself in the pivot columns
        if (step >= 10'd2 && step <= 10'(STEP_LAST_BUILD)) begin
          plan_issue = 1'b1;
          plan_control.first = !build_operation[0];
          plan_control.to_ring = build_operation[0];
          plan_control.to_write = build_operation[0];
          plan_detail.rounding = ROUND_FIELD;
          plan_detail.index = {1'b0, build_operation[1]};
          plan_detail.address = {pivot_row + {3'd0, build_operation[1]}, pivot_row + build_operation[5:2]};
          if (build_operation[5:3] == 3'd0) begin
            plan_x_index = {build_operation[1], build_operation[2]};
            if (build_operation[0]) begin
              plan_y_source = Y_ZERO;
            end else begin
              plan_y_source = Y_ONE;
            end
          end else begin
            plan_x_index = build_operation[1:0];
            plan_y_source = Y_READ;
          end
          plan_x_source = x_source_t'({1'b0, plan_x_index});
        end
      end

      ROWS: begin
        // pivot-column elements of the next row
        if (step < 10'd448 && (step[4:0] == 5'd0 || step[4:0] == 5'd2)) begin
          plan_read_enable = 1'b1;
          plan_read_row = load_row;
          plan_read_column = pivot_row + {3'd0, step[1]};
          plan_read_load = 1'b1;
          plan_read_index = {1'b0, step[1]};
        end

        // base of element e >= 2
        if (step >= 10'(LATENCY + 2) && step[0] && rows_base[4:2] != 3'd0 && rows_base < 10'd448) begin
          plan_read_enable = 1'b1;
          plan_read_row = base_row;
          plan_read_column = base_column;
        end

        // A(r,c) - A(r,2k) S(0,c) - A(r,2k+1) S(1,c)
        if (step >= 10'd4 && rows_operation < 10'd448) begin
          plan_issue = 1'b1;
          if (rows_operation[0]) begin
            plan_x_source = X_P1;
            plan_y_source = Y_RING1;
          end else begin
            plan_x_source = X_P0;
            plan_y_source = Y_RING0;
          end
          plan_control.first = !rows_operation[0];
          plan_control.negate = 1'b1;
          plan_control.base = !rows_operation[0] && rows_operation[4:2] != 3'd0;
          plan_control.to_write = rows_operation[0];
          plan_detail.rounding = ROUND_FIELD;
          plan_detail.address = {operation_row, operation_column};
          plan_rotate = rows_operation[0];
        end
      end

      FINAL: begin
        // word n = 16k + 8c + b reads A(2b,2k), A(2b,2k+1), A(2b+1,2k), A(2b+1,2k+1)
        if (step < 10'd512) begin
          plan_read_enable = 1'b1;
          plan_read_row = {step[4:2], step[1]};
          plan_read_column = {step[8:6], step[0]};
        end

        if (step >= 10'd2 && step <= 10'd513) begin
          plan_issue = 1'b1;
          plan_x_source = X_READ;
          if (final_operation[0]) begin
            plan_y_source = Y_RING1;
          end else begin
            plan_y_source = Y_RING0;
          end
          plan_control.first = !final_operation[0];
          plan_control.to_hold = final_operation[1:0] == 2'd1;
          plan_control.to_word = final_operation[1:0] == 2'd3;
          plan_detail.rounding = ROUND_FINAL;
          plan_detail.address = {1'b0, final_operation[8:2]};
          plan_rotate = final_operation[4:0] == 5'd31;
        end
      end

      default: begin
      end
    endcase
  end

  // ISSUE REGISTERS
  // The plan is registered, so macro pins and operand selects come straight from flip-flops.
  // Everything it drives happens one cycle after its step, and the sequencer's decisions
  // allow for that.
  logic        read_enable;
  logic [3:0]  read_row;
  logic [3:0]  read_column;
  logic        read_load;
  logic [1:0]  read_index;
  logic [6:0]  x_select;     // one-hot, by x_source_t
  logic [8:0]  y_select;     // one-hot, by y_source_t
  control_t    control;
  detail_t     detail;
  logic        rotate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_load <= 1'b0;
      control <= '0;
      rotate <= 1'b0;
    end else begin
      read_enable <= plan_read_enable;
      read_load <= plan_read_load;
      control <= plan_issue ? plan_control : '0;
      rotate <= plan_rotate;
    end
  end

  always_ff @(posedge engine_clock) begin
    read_row <= plan_read_row;
    read_column <= plan_read_column;
    read_index <= plan_read_index;
    x_select <= 7'(1) << plan_x_source;
    y_select <= 9'(10'(1) << plan_y_source);
    detail <= plan_detail;
  end

  // OPERANDS
  logic [41:0] p_register [4];
  logic [41:0] det_register;
  logic [41:0] w_register;
  logic [41:0] read_register;
  logic [41:0] ring_head_0;
  logic [41:0] ring_head_1;
  logic [41:0] x_operand;
  logic [41:0] y_operand;

  // AND-OR multiplexers on one-hot selects keep the operands a few gates from their flip-flops
  always_comb begin
    x_operand = ({42{x_select[X_P0]}} & p_register[0])
              | ({42{x_select[X_P1]}} & p_register[1])
              | ({42{x_select[X_P2]}} & p_register[2])
              | ({42{x_select[X_P3]}} & p_register[3])
              | ({42{x_select[X_DET]}} & det_register)
              | ({42{x_select[X_W]}} & w_register)
              | ({42{x_select[X_READ]}} & read_register);
  end

  always_comb begin
    y_operand = ({42{y_select[Y_P2]}} & p_register[2])
              | ({42{y_select[Y_P3]}} & p_register[3])
              | ({42{y_select[Y_SWAP]}} & {det_register[20:0], det_register[41:21]})
              | ({42{y_select[Y_W]}} & w_register)
              | ({42{y_select[Y_SCALE]}} & {21'd0, 5'd0, scale})
              | ({42{y_select[Y_READ]}} & read_register)
              | ({42{y_select[Y_ONE]}} & {21'd0, FIELD_ONE})
              | ({42{y_select[Y_RING0]}} & ring_head_0)
              | ({42{y_select[Y_RING1]}} & ring_head_1);
  end

  // MULTIPLIER
  logic signed [42:0] product_real;
  logic signed [42:0] product_imag;
  logic               product_negate;

  engine_multiplier u_multiplier (
    .clk          (engine_clock),
    .x_real       (x_operand[20:0]),
    .x_imag       (x_operand[41:21]),
    .y_real       (y_operand[20:0]),
    .y_imag       (y_operand[41:21]),
    .negate       (product_negate),
    .product_real (product_real),
    .product_imag (product_imag)
  );

  // OPERATION PIPELINE
  // stage LATENCY is the accumulator, stage LATENCY + 1 the rounding
  localparam int LAND = LATENCY + 1;

  control_t control_stage [1:LAND];
  detail_t  detail_stage [1:LAND];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LAND; stage++) begin
        control_stage[stage] <= '0;
      end
    end else begin
      control_stage[1] <= control;
      for (int stage = 2; stage <= LAND; stage++) begin
        control_stage[stage] <= control_stage[stage - 1];
      end
    end
  end

  always_ff @(posedge engine_clock) begin
    detail_stage[1] <= detail;
    for (int stage = 2; stage <= LAND; stage++) begin
      detail_stage[stage] <= detail_stage[stage - 1];
    end
  end

  // stages in use
  logic     accumulate_first;
  logic     accumulate_base;
  logic     accumulate_to_q;
  round_t   accumulate_rounding;
  logic     landing_to_p;
  logic     landing_to_det;
  logic     landing_to_w;
  logic     landing_to_ring;
  logic     landing_to_write;
  logic     landing_to_hold;
  logic     landing_to_word;
  detail_t  landing_detail;

  control_t control_first;
  control_t control_accumulate;
  control_t control_landing;
  detail_t  detail_accumulate;

  // Whole elements first, because Icarus cannot select a field of an array element
  assign control_first = control_stage[1];
  assign control_accumulate = control_stage[LATENCY];
  assign control_landing = control_stage[LAND];
  assign detail_accumulate = detail_stage[LATENCY];

  assign product_negate = control_first.negate;
  assign accumulate_first = control_accumulate.first;
  assign accumulate_base = control_accumulate.base;
  assign accumulate_to_q = control_accumulate.to_q;
  assign accumulate_rounding = detail_accumulate.rounding;
  assign landing_to_p = control_landing.to_p;
  assign landing_to_det = control_landing.to_det;
  assign landing_to_w = control_landing.to_w;
  assign landing_to_ring = control_landing.to_ring;
  assign landing_to_write = control_landing.to_write;
  assign landing_to_hold = control_landing.to_hold;
  assign landing_to_word = control_landing.to_word;
  assign landing_detail = detail_stage[LAND];

  // ACCUMULATOR
  logic signed [43:0] accumulator_real;
  logic signed [43:0] accumulator_imag;
  logic signed [43:0] start_real;
  logic signed [43:0] start_imag;
  logic signed [43:0] addend_real;
  logic signed [43:0] addend_imag;

  // product stage before the accumulator
  always_ff @(posedge engine_clock) begin
    addend_real <= 44'(product_real);
    addend_imag <= 44'(product_imag);
  end

  // The rounding constant is the accumulator's starting value, so the rounding stage only
  // selects bits. The base has 17 zero bits at the bottom, so the constant can be ORed in.
  logic [43:0] round_constant;

  always_comb begin
    case (accumulate_rounding)
      ROUND_FIELD: round_constant = 44'(1) << 16;
      ROUND_RECIPROCAL: round_constant = 44'(1) << 15;
      ROUND_SCALE: round_constant = 44'(1) << 13;
      default: round_constant = 44'(1) << 19;
    endcase
  end

  always_comb begin
    start_real = round_constant;
    start_imag = round_constant;
    if (accumulate_base) begin
      start_real = (44'($signed(read_register[20:0])) <<< 17) | round_constant;
      start_imag = (44'($signed(read_register[41:21])) <<< 17) | round_constant;
    end
    if (!accumulate_first) begin
      start_real = accumulator_real;
      start_imag = accumulator_imag;
    end
  end

  always_ff @(posedge engine_clock) begin
    accumulator_real <= start_real + addend_real;
    accumulator_imag <= start_imag + addend_imag;
    if (accumulate_to_q) begin
      q_register <= addend_imag[41:0];
    end
  end

  // ROUNDING
  logic [20:0] result_real;
  logic [20:0] result_imag;
  logic        result_overflow;
  logic [15:0] coefficient_real;
  logic [15:0] coefficient_imag;
  logic        real_overflow;
  logic        imag_overflow;

  engine_rounding u_round_real (
    .value       (accumulator_real[43:14]),
    .rounding    (landing_detail.rounding),
    .field       (result_real),
    .overflow    (real_overflow),
    .coefficient (coefficient_real)
  );

  engine_rounding u_round_imag (
    .value       (accumulator_imag[43:14]),
    .rounding    (landing_detail.rounding),
    .field       (result_imag),
    .overflow    (imag_overflow),
    .coefficient (coefficient_imag)
  );

  logic checked;

  assign checked = landing_to_p || landing_to_det || landing_to_w || landing_to_ring || landing_to_write;
  assign result_overflow = checked && (real_overflow || imag_overflow);

  always_ff @(posedge clk) begin
    if (!rst_n || (start && !state_busy)) begin
      overflow <= 1'b0;
    end else if (result_overflow) begin
      overflow <= 1'b1;
    end
  end

  // READ PIPELINE
  logic       read_stage_valid;
  logic       read_stage_load;
  logic [1:0] read_stage_index;
  logic       read_stage_alpha;
  logic       read_stage_macro;
  logic       load_stage_valid;
  logic [1:0] load_stage_index;
  logic       read_macro;
  logic       write_macro;
  logic [63:0] read_data_0;
  logic [63:0] read_data_1;
  logic [41:0] read_element_0;  // {Q, I} fields of a matrix word
  logic [41:0] read_element_1;
  logic [41:0] read_word;
  logic [21:0] unused_read_bits;

  // passes alternate macros; FINAL reads macro 0 and SEND macro 1
  assign read_macro = (state == SEND) || ((state == PIVOT || state == BUILD || state == ROWS) && pass[0]);
  assign write_macro = (state == FINAL) || !pass[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_stage_load <= 1'b0;
      load_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= read_enable;
      read_stage_load <= read_enable && read_load;
      load_stage_valid <= read_stage_load;
    end
  end

  always_ff @(posedge engine_clock) begin
    read_stage_index <= read_index;
    read_stage_macro <= read_macro;
    read_stage_alpha <= pass == 3'd0 && state != FINAL && read_row == read_column;
    load_stage_index <= read_stage_index;
  end

  // Macro 0 only ever holds matrix words, whose other bits are written as zero.
  assign unused_read_bits = {read_data_0[63:53], read_data_0[31:21]};
  assign read_element_0 = {read_data_0[52:32], read_data_0[20:0]};
  assign read_element_1 = {read_data_1[52:32], read_data_1[20:0]};
  assign read_word = read_stage_macro ? read_element_1 : read_element_0;

  // ALPHA is added on the diagonal as pass 0 reads it
  logic [20:0] alpha_addend;

  assign alpha_addend = read_stage_alpha ? {2'b00, alpha, 3'b000} : 21'd0;

  always_ff @(posedge engine_clock) begin
    if (read_stage_valid) begin
      read_register <= {read_word[41:21], read_word[20:0] + alpha_addend};
    end
  end

  // DIVIDER
  logic [19:0] quotient;
  logic        divide_load;
  logic [20:0] divide_part;
  logic [20:0] divide_magnitude;

  assign divide_load = (state == PIVOT || state == DEPOL)
                       && (step == 10'(STEP_DECIDE + 1) || step == 10'(STEP_DIVIDE_Q + 1));
  assign divide_part = step == 10'(STEP_DECIDE + 1) ? det_register[20:0] : det_register[41:21];
  assign divide_magnitude = divide_part[20] ? -divide_part : divide_part;

  engine_divider u_divider (
    .clk       (engine_clock),
    .load      (divide_load),
    .numerator (divide_magnitude),
    .divisor   (q_register),
    .quotient  (quotient)
  );

  // 1/det = conj(det) / |det|^2
  logic reciprocal_real_ready;
  logic reciprocal_imag_ready;

  assign reciprocal_real_ready = (state == PIVOT || state == DEPOL) && step == 10'(STEP_DIVIDE_Q + 1);
  assign reciprocal_imag_ready = (state == PIVOT || state == DEPOL) && step == 10'(STEP_RECIPROCAL + 1);

  // RESULT REGISTERS
  logic [15:0] hold_real;
  logic [15:0] hold_imag;

  always_ff @(posedge engine_clock) begin
    if (landing_to_det) begin
      det_register <= {result_imag, result_real};
    end

    if (landing_to_w) begin
      w_register <= {result_imag, result_real};
    end
    if (reciprocal_real_ready) begin
      w_register[20:0] <= det_register[20] ? -{1'b0, quotient} : {1'b0, quotient};
    end
    if (reciprocal_imag_ready) begin
      w_register[41:21] <= det_register[41] ? {1'b0, quotient} : -{1'b0, quotient};
    end

    if (landing_to_hold) begin
      hold_real <= coefficient_real;
      hold_imag <= coefficient_imag;
    end
  end

  // P REGISTERS
  // pivot block, then pivot inverse, then the current row's pivot-column elements. COPY takes
  // depol_data in every cycle, so the late grant only ends the state and the last copy stays.
  always_ff @(posedge engine_clock) begin
    for (int index = 0; index < 4; index++) begin
      if (state == COPY) begin
        p_register[index] <= {{2{depol_data[32 * index + 31]}}, depol_data[32 * index + 16 +: 16], 3'b000,
                              {2{depol_data[32 * index + 15]}}, depol_data[32 * index +: 16], 3'b000};
      end else if (landing_to_p && landing_detail.index == 2'(index)) begin
        p_register[index] <= {result_imag, result_real};
      end else if (load_stage_valid && load_stage_index == 2'(index)) begin
        p_register[index] <= read_register;
      end
    end
  end

  // PIVOT ROW
  logic [1:0] ring_shift;
  logic [1:0] ring_load;

  assign ring_load[0] = landing_to_ring && landing_detail.index[0] == 1'b0;
  assign ring_load[1] = landing_to_ring && landing_detail.index[0] == 1'b1;
  assign ring_shift = ring_load | {2{rotate}};

  engine_pivot_row u_pivot_row (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .shift   (ring_shift),
    .load    (ring_load),
    .data_in ({result_imag, result_real}),
    .head_0  (ring_head_0),
    .head_1  (ring_head_1)
  );

  // MATRIX WRITES
  logic        write_valid;
  logic        write_target;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_target <= 1'b0;
    end else begin
      write_valid <= landing_to_write || landing_to_word;
      write_target <= write_macro;
    end
  end

  always_ff @(posedge engine_clock) begin
    write_address <= landing_detail.address;
    if (landing_to_word) begin
      write_data <= {coefficient_imag, coefficient_real, hold_imag, hold_real};
    end else begin
      write_data <= {11'd0, result_imag, 11'd0, result_real};
    end
  end

  // SEND
  // A word is read only when the output register is free by the time it arrives.
  logic       send_read;
  logic       send_in_flight;
  logic [7:0] send_next;
  logic       send_page;
  logic [6:0] send_index;
  logic       send_last;    // the word on cw_data is the last
  logic       send_phase;
  logic       send_ready;

  assign send_phase = state == SEND;
  assign send_ready = send_phase && !send_in_flight && !send_next[7];

  // cw_ready comes late from the spine, so it only meets registered terms here. The word
  // counter steps in the cycle after a read, which keeps cw_ready out of its carry chain.
  assign send_read = send_ready && (!cw_valid || cw_ready);
  assign send_finished = cw_valid && cw_ready && send_last;

  always_ff @(posedge clk) begin
    if (!rst_n || state != SEND) begin
      send_in_flight <= 1'b0;
      send_next <= '0;
      cw_valid <= 1'b0;
    end else begin
      send_in_flight <= send_read;
      if (send_in_flight) begin
        send_next <= send_next + 8'd1;
      end
      if (send_in_flight) begin
        cw_valid <= 1'b1;
      end else if (cw_ready) begin
        cw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!rst_n) begin
      send_page <= 1'b0;
      send_index <= '0;
      send_last <= 1'b0;
    end else begin
      if (state == FINAL) begin
        send_page <= !page_active;
      end
      if (send_read) begin
        send_index <= send_next[6:0];
        send_last <= send_next[6:0] == 7'd127;
      end
    end
  end

  always_ff @(posedge engine_clock) begin
    if (send_in_flight) begin
      cw_data <= read_data_1;
    end
  end


  // word n = 16k + 8c + b
  assign cw_partition = send_index[2:0];
  assign cw_addr = {send_page, refresh_set, send_index[6:4], send_index[3]};

  // MACROS
  logic        window_access;
  logic        enable_0;
  logic        write_0;
  logic [7:0]  address_0;
  logic [63:0] write_data_0;
  logic        enable_1;
  logic        write_1;
  logic [7:0]  address_1;
  logic [7:0]  read_address;
  logic        write_here_0;
  logic        write_here_1;

  assign window_access = window_valid && !state_busy;
  assign read_address = {read_row, read_column};
  assign write_here_0 = write_valid && !write_target;
  assign write_here_1 = write_valid && write_target;

  assign enable_0 = window_access || write_here_0 || (read_enable && !read_macro);
  assign write_0 = (window_access && window_write) || write_here_0;
  assign address_0 = window_access ? window_index : (write_here_0 ? write_address : read_address);
  assign write_data_0 = window_access
                        ? {11'd0, {2{window_wdata[31]}}, window_wdata[31:16], 3'b000,
                           11'd0, {2{window_wdata[15]}}, window_wdata[15:0], 3'b000}
                        : write_data;

  assign enable_1 = write_here_1 || (read_enable && read_macro) || send_read;
  assign write_1 = write_here_1;
  assign address_1 = write_here_1 ? write_address : (send_phase ? {1'b0, send_next[6:0]} : read_address);

  matrix_ram u_matrix0 (
    .clk        (clk),
    .enable     (enable_0),
    .write      (write_0),
    .address    (address_0),
    .write_data (write_data_0),
    .read_data  (read_data_0)
  );

  matrix_ram u_matrix1 (
    .clk        (clk),
    .enable     (enable_1),
    .write      (write_1),
    .address    (address_1),
    .write_data (write_data),
    .read_data  (read_data_1)
  );

  // WINDOW READS
  logic window_read_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_read_stage <= 1'b0;
      window_rvalid <= 1'b0;
    end else begin
      window_read_stage <= window_access && !window_write;
      window_rvalid <= window_read_stage;
    end
  end

  // The read data register sits behind its own gate, so it holds between reads and is
  // cleared by the reset.
  logic window_clock;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_read_stage || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (!rst_n) begin
      window_rdata <= '0;
    end else begin
      window_rdata <= {read_data_0[50:35], read_data_0[18:3]};
    end
  end

endmodule
