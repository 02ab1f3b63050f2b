// Beam partition that computes one output beam of the precoder.
module beam_partition #(
  parameter int COMPLEX_MULTIPLIERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Symbol beats
  input  logic        sym_valid,
  input  logic        sym_set_valid,
  input  logic        sym_page,
  input  logic [2:0]  sym_beam,
  input  logic [4:0]  sym_set,
  input  logic [39:0] sym_data,             // {V_Q, V_I, H_Q, H_I}

  // Coefficient writes
  input  logic        cw_valid,
  input  logic [9:0]  cw_addr,              // {page, set, beam, column}
  input  logic [63:0] cw_data,              // {P1_Q, P1_I, P0_Q, P0_I}

  // Results
  output logic        res_valid,
  output logic [47:0] res_data,             // {V_Q, V_I, H_Q, H_I}

  // Scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  if (COMPLEX_MULTIPLIERS != 2 && COMPLEX_MULTIPLIERS != 4) begin : g_illegal
    $error("COMPLEX_MULTIPLIERS must be 2 or 4");
  end

  // Stage n of a beat is the register Rn that holds it
  localparam int LAST_STAGE = 6;

  logic        reset;
  logic        symbol_valid_q;
  logic        set_valid_q;
  logic        page_q;
  logic [2:0]  beam_q;
  logic [4:0]  set_q;
  logic [39:0] symbol_q;
  logic        write_valid_q;
  logic [9:0]  write_address_q;
  logic [63:0] write_data_q;

  logic [LAST_STAGE:1] valid_stage;
  logic [LAST_STAGE-1:1] active_stage;      // valid beat of a refreshed set
  logic [LAST_STAGE-1:1] first_stage;
  logic [LAST_STAGE:1] last_stage;
  logic [LAST_STAGE:1] set_valid_stage;
  logic                read_parity_q;

  logic        beat_valid;
  logic        write_valid;
  logic        read_enable;
  logic [7:0]  read_word;

  logic [3:0]      macro_enable;
  logic [3:0]      macro_write;
  logic [3:0][7:0] macro_address;
  logic [63:0]     macro_write_data;
  logic [3:0][63:0] macro_read_data;

  logic        clk_hold;
  logic        clk_symbol;
  logic        clk_operand;
  logic        clk_partial;
  logic        clk_product;
  logic        clk_row;
  logic        clk_accumulator;
  logic        clk_result;

  logic        partial_enable;
  logic        product_enable;
  logic        result_load;

  logic [39:0]  symbol_1_q;
  logic [59:0]  symbol_digits;              // {V_Q, V_I, H_Q, H_I}, 15 bits each
  logic [59:0]  symbol_digits_2_q;
  logic [127:0] coefficient_2_q;            // {column 1, column 0}

  logic [COMPLEX_MULTIPLIERS-1:0][31:0] multiplier_coefficient;
  logic [COMPLEX_MULTIPLIERS-1:0][29:0] multiplier_symbol;
  logic [COMPLEX_MULTIPLIERS-1:0][53:0] multiplier_product;
  logic [47:0]  rounded;

  // INPUT PORT REGISTERS
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    symbol_valid_q <= sym_valid;
    write_valid_q <= cw_valid;
    set_valid_q <= sym_set_valid;
    page_q <= sym_page;
    beam_q <= sym_beam;
    set_q <= sym_set;
    symbol_q <= sym_data;
    write_address_q <= cw_addr;
    write_data_q <= cw_data;
  end

  // The valid port registers have no reset and are qualified with the registered reset
  // instead. A beat or write is then taken exactly when rst_n is high in its own cycle.
  assign beat_valid = symbol_valid_q & ~reset;
  assign write_valid = write_valid_q & ~reset;

  // BEAT CONTROL
  // A beat of a set that was never refreshed reads no macro and leaves the datapath
  // clocks stopped. Its vector still gives a result, which is zero.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
      active_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAST_STAGE-1:1], beat_valid};
      active_stage <= {active_stage[LAST_STAGE-2:1], read_enable};
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[LAST_STAGE-2:1], beam_q == 3'd0};
    last_stage <= {last_stage[LAST_STAGE-1:1], beam_q == 3'd7};
    set_valid_stage <= {set_valid_stage[LAST_STAGE-1:1], set_valid_q};
    read_parity_q <= beam_q[0];
  end

  // COEFFICIENT READ AND WRITE
  assign read_enable = beat_valid & set_valid_q;
  assign read_word = {page_q, set_q, beam_q[2:1]};

  partition_write_buffer u_write_buffer (
    .clk              (clk),
    .clk_hold         (clk_hold),
    .reset            (reset),
    .write_valid      (write_valid),
    .write_address    (write_address_q),
    .write_data       (write_data_q),
    .read_enable      (read_enable),
    .read_parity      (beam_q[0]),
    .read_word        (read_word),
    .macro_enable     (macro_enable),
    .macro_write      (macro_write),
    .macro_address    (macro_address),
    .macro_write_data (macro_write_data)
  );

  // COEFFICIENT MACROS
  coefficient_ram u_coeff_e0 (
    .clk          (clk),
    .enable       (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data[0])
  );

  coefficient_ram u_coeff_e1 (
    .clk          (clk),
    .enable       (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data[1])
  );

  coefficient_ram u_coeff_o0 (
    .clk          (clk),
    .enable       (macro_enable[2]),
    .write_enable (macro_write[2]),
    .address      (macro_address[2]),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data[2])
  );

  coefficient_ram u_coeff_o1 (
    .clk          (clk),
    .enable       (macro_enable[3]),
    .write_enable (macro_write[3]),
    .address      (macro_address[3]),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data[3])
  );

  // CLOCK GATES
  // Every enable includes the reset, so that registers behind a stopped clock still see it.
  if (COMPLEX_MULTIPLIERS == 4) begin : g_four_enable
    assign partial_enable = active_stage[2];
    assign product_enable = active_stage[3];
  end else begin : g_two_enable
    assign partial_enable = active_stage[2] | active_stage[3];
    assign product_enable = active_stage[3] | active_stage[4];
  end

  assign result_load = valid_stage[6] & last_stage[6];

  clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (write_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (clk_hold)
  );

  clock_gate u_gate_symbol (
    .clk       (clk),
    .enable    (read_enable | reset),
    .scan_en   (scan_en),
    .gated_clk (clk_symbol)
  );

  clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (active_stage[1] | reset),
    .scan_en   (scan_en),
    .gated_clk (clk_operand)
  );

  clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (partial_enable | reset),
    .scan_en   (scan_en),
    .gated_clk (clk_partial)
  );

  clock_gate u_gate_product (
    .clk       (clk),
    .enable    (product_enable | reset),
    .scan_en   (scan_en),
    .gated_clk (clk_product)
  );

  clock_gate u_gate_row (
    .clk       (clk),
    .enable    (active_stage[4] | reset),
    .scan_en   (scan_en),
    .gated_clk (clk_row)
  );

  clock_gate u_gate_accumulator (
    .clk       (clk),
    .enable    (active_stage[5] | reset),
    .scan_en   (scan_en),
    .gated_clk (clk_accumulator)
  );

  clock_gate u_gate_result (
    .clk       (clk),
    .enable    (result_load | reset),
    .scan_en   (scan_en),
    .gated_clk (clk_result)
  );

  // SYMBOL ALIGNMENT
  always_ff @(posedge clk_symbol) begin
    symbol_1_q <= symbol_q;
  end

  // SYMBOL RECODING
  // The Booth digits are formed ahead of the operand register to shorten the multiplier stage.
  for (genvar field = 0; field < 4; field++) begin : g_encoder
    partition_booth_encoder u_encoder (
      .value  (symbol_1_q[10*field +: 10]),
      .digits (symbol_digits[15*field +: 15])
    );
  end

  // OPERAND REGISTER
  // The macro outputs are valid only in the cycle after a read, which is when this clock runs.
  always_ff @(posedge clk_operand) begin
    symbol_digits_2_q <= symbol_digits;
    coefficient_2_q[63:0] <= read_parity_q ? macro_read_data[2] : macro_read_data[0];
    coefficient_2_q[127:64] <= read_parity_q ? macro_read_data[3] : macro_read_data[1];
  end

  // MULTIPLIER OPERANDS
  if (COMPLEX_MULTIPLIERS == 4) begin : g_four_operand
    assign multiplier_coefficient[0] = coefficient_2_q[31:0];
    assign multiplier_coefficient[1] = coefficient_2_q[95:64];
    assign multiplier_coefficient[2] = coefficient_2_q[63:32];
    assign multiplier_coefficient[3] = coefficient_2_q[127:96];
    assign multiplier_symbol[0] = symbol_digits_2_q[29:0];
    assign multiplier_symbol[1] = symbol_digits_2_q[59:30];
    assign multiplier_symbol[2] = symbol_digits_2_q[29:0];
    assign multiplier_symbol[3] = symbol_digits_2_q[59:30];
  end else begin : g_two_operand
    // Column 0 with xH in the first cycle of a block, column 1 with xV in the second
    logic second_half;

    assign second_half = active_stage[3];
    assign multiplier_coefficient[0] = second_half ? coefficient_2_q[95:64] : coefficient_2_q[31:0];
    assign multiplier_coefficient[1] = second_half ? coefficient_2_q[127:96] : coefficient_2_q[63:32];
    assign multiplier_symbol[0] = second_half ? symbol_digits_2_q[59:30] : symbol_digits_2_q[29:0];
    assign multiplier_symbol[1] = second_half ? symbol_digits_2_q[59:30] : symbol_digits_2_q[29:0];
  end

  // COMPLEX MULTIPLIERS
  for (genvar index = 0; index < COMPLEX_MULTIPLIERS; index++) begin : g_multiplier
    complex_multiplier u_multiplier (
      .clk_partial   (clk_partial),
      .clk_product   (clk_product),
      .coefficient   (multiplier_coefficient[index]),
      .symbol_digits (multiplier_symbol[index]),
      .product       (multiplier_product[index])
    );
  end

  // ROW SUMS AND ACCUMULATORS
  partition_accumulator #(
    .COMPLEX_MULTIPLIERS (COMPLEX_MULTIPLIERS)
  ) u_accumulator (
    .clk_row         (clk_row),
    .clk_accumulator (clk_accumulator),
    .products        (multiplier_product),
    .first           (first_stage[5]),
    .rounded         (rounded)
  );

  // OUTPUT PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_load;
    end
  end

  always_ff @(posedge clk_result) begin
    if (reset || !set_valid_stage[6]) begin
      res_data <= '0;
    end else begin
      res_data <= rounded;
    end
  end

  assign scan_out = '0;

endmodule
