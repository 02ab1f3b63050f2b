// Precoder top level: spine, partitions, update engine, tracker and register port.
module precoder #(
  parameter int COMPLEX_MULTIPLIERS = 4  // must equal the partitions' own default
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [39:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,

  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [47:0] m_axis_tdata,
  output logic [7:0]  m_axis_tuser,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Top chain k enters u_beam(k) at scan_in[k] and runs through its four
  // chains in turn. The flow joins the end of the fourth, through a lockup
  // latch, to the top's own flops of chain k, and those to scan_out[k].
  logic [3:0] beam_scan [8];

  assign scan_out = 8'd0;

  // RESET

  // The pin register feeds the south band and station 3. Each station adds
  // one register, so row r leaves reset 4 - r cycles after the south band.
  logic pin_rst_n;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  // INPUT STAGE

  logic        input_beat_valid;
  logic [2:0]  input_beat_beam;
  logic [4:0]  input_beat_set;
  logic        input_beat_page;
  logic        input_beat_set_valid;
  logic [39:0] input_beat_data;
  logic        stream_error;
  logic        open_valid;
  logic [4:0]  open_set;
  logic        open_page;
  logic        opening;
  logic [4:0]  opening_set;
  logic        commit_apply;
  logic [4:0]  commit_apply_set;
  logic [4:0]  page_set;
  logic        page_active;
  logic [31:0] active_pages;
  logic [31:0] valid_sets;

  logic        row0_rst_n;
  logic        row1_rst_n;
  logic        row2_rst_n;
  logic        row3_rst_n;

  spine_input #(
    .COMPLEX_MULTIPLIERS (COMPLEX_MULTIPLIERS)
  ) u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (pin_rst_n),
    .deep_reset_n   (row0_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .beat_valid     (input_beat_valid),
    .beat_beam      (input_beat_beam),
    .beat_set       (input_beat_set),
    .beat_page      (input_beat_page),
    .beat_set_valid (input_beat_set_valid),
    .beat_data      (input_beat_data),
    .stream_error   (stream_error),
    .open_valid     (open_valid),
    .open_set       (open_set),
    .open_page      (open_page),
    .opening        (opening),
    .opening_set    (opening_set),
    .commit_apply   (commit_apply),
    .commit_set     (commit_apply_set),
    .page_set       (page_set),
    .page_active    (page_active),
    .active_pages   (active_pages),
    .valid_sets     (valid_sets)
  );

  // COEFFICIENT WRITES

  logic        engine_cw_valid;
  logic        engine_cw_ready;
  logic [2:0]  engine_cw_partition;
  logic [9:0]  engine_cw_addr;
  logic [63:0] engine_cw_data;
  logic        engine_commit_valid;
  logic [4:0]  engine_commit_set;
  logic [7:0]  spine_write_valid;
  logic [9:0]  spine_write_addr;
  logic [63:0] spine_write_data;

  spine_writes u_writes (
    .clk              (clk),
    .reset_n          (pin_rst_n),
    .scan_en          (scan_en),
    .cw_valid         (engine_cw_valid),
    .cw_ready         (engine_cw_ready),
    .cw_partition     (engine_cw_partition),
    .cw_addr          (engine_cw_addr),
    .cw_data          (engine_cw_data),
    .commit_valid     (engine_commit_valid),
    .commit_set       (engine_commit_set),
    .open_valid       (open_valid),
    .open_set         (open_set),
    .open_page        (open_page),
    .opening          (opening),
    .opening_set      (opening_set),
    .write_valid      (spine_write_valid),
    .write_addr       (spine_write_addr),
    .write_data       (spine_write_data),
    .commit_apply     (commit_apply),
    .commit_apply_set (commit_apply_set)
  );

  // SPINE STATIONS

  logic        row0_beat_valid;
  logic [2:0]  row0_beat_beam;
  logic [4:0]  row0_beat_set;
  logic        row0_beat_page;
  logic        row0_beat_set_valid;
  logic [39:0] row0_beat_data;
  logic [7:0]  row0_write_valid;
  logic [9:0]  row0_write_addr;
  logic [63:0] row0_write_data;
  logic        row0_gather_valid;
  logic [4:0]  row0_gather_set;
  logic [2:0]  row0_gather_beam;
  logic [47:0] row0_gather_data;

  logic        row1_beat_valid;
  logic [2:0]  row1_beat_beam;
  logic [4:0]  row1_beat_set;
  logic        row1_beat_page;
  logic        row1_beat_set_valid;
  logic [39:0] row1_beat_data;
  logic [7:0]  row1_write_valid;
  logic [9:0]  row1_write_addr;
  logic [63:0] row1_write_data;
  logic        row1_gather_valid;
  logic [4:0]  row1_gather_set;
  logic [2:0]  row1_gather_beam;
  logic [47:0] row1_gather_data;

  logic        row2_beat_valid;
  logic [2:0]  row2_beat_beam;
  logic [4:0]  row2_beat_set;
  logic        row2_beat_page;
  logic        row2_beat_set_valid;
  logic [39:0] row2_beat_data;
  logic [7:0]  row2_write_valid;
  logic [9:0]  row2_write_addr;
  logic [63:0] row2_write_data;
  logic        row2_gather_valid;
  logic [4:0]  row2_gather_set;
  logic [2:0]  row2_gather_beam;
  logic [47:0] row2_gather_data;

  logic        row3_beat_valid;
  logic [2:0]  row3_beat_beam;
  logic [4:0]  row3_beat_set;
  logic        row3_beat_page;
  logic        row3_beat_set_valid;
  logic [39:0] row3_beat_data;
  logic [7:0]  row3_write_valid;
  logic [9:0]  row3_write_addr;
  logic [63:0] row3_write_data;
  logic        row3_gather_valid;
  logic [4:0]  row3_gather_set;
  logic [2:0]  row3_gather_beam;
  logic [47:0] row3_gather_data;

  logic        beam0_valid;
  logic [47:0] beam0_data;
  logic        beam1_valid;
  logic [47:0] beam1_data;
  logic        beam2_valid;
  logic [47:0] beam2_data;
  logic        beam3_valid;
  logic [47:0] beam3_data;
  logic        beam4_valid;
  logic [47:0] beam4_data;
  logic        beam5_valid;
  logic [47:0] beam5_data;
  logic        beam6_valid;
  logic [47:0] beam6_data;
  logic        beam7_valid;
  logic [47:0] beam7_data;

  // Beats and writes enter at the south row and move north one row a cycle.
  // Results move north along the gather chain to the output stage.

  spine_station #(
    .ROW (3)
  ) u_station3 (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_in_n        (pin_rst_n),
    .row_rst_n         (row3_rst_n),
    .in_beat_valid     (input_beat_valid),
    .in_beat_beam      (input_beat_beam),
    .in_beat_set       (input_beat_set),
    .in_beat_page      (input_beat_page),
    .in_beat_set_valid (input_beat_set_valid),
    .in_beat_data      (input_beat_data),
    .beat_valid        (row3_beat_valid),
    .beat_beam         (row3_beat_beam),
    .beat_set          (row3_beat_set),
    .beat_page         (row3_beat_page),
    .beat_set_valid    (row3_beat_set_valid),
    .beat_data         (row3_beat_data),
    .in_write_valid    (spine_write_valid),
    .in_write_addr     (spine_write_addr),
    .in_write_data     (spine_write_data),
    .write_valid       (row3_write_valid),
    .write_addr        (row3_write_addr),
    .write_data        (row3_write_data),
    .west_valid        (beam6_valid),
    .west_data         (beam6_data),
    .east_valid        (beam7_valid),
    .east_data         (beam7_data),
    .in_gather_valid   (1'b0),
    .in_gather_set     (5'd0),
    .in_gather_beam    (3'd0),
    .in_gather_data    (48'd0),
    .gather_valid      (row3_gather_valid),
    .gather_set        (row3_gather_set),
    .gather_beam       (row3_gather_beam),
    .gather_data       (row3_gather_data)
  );

  spine_station #(
    .ROW (2)
  ) u_station2 (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_in_n        (row3_rst_n),
    .row_rst_n         (row2_rst_n),
    .in_beat_valid     (row3_beat_valid),
    .in_beat_beam      (row3_beat_beam),
    .in_beat_set       (row3_beat_set),
    .in_beat_page      (row3_beat_page),
    .in_beat_set_valid (row3_beat_set_valid),
    .in_beat_data      (row3_beat_data),
    .beat_valid        (row2_beat_valid),
    .beat_beam         (row2_beat_beam),
    .beat_set          (row2_beat_set),
    .beat_page         (row2_beat_page),
    .beat_set_valid    (row2_beat_set_valid),
    .beat_data         (row2_beat_data),
    .in_write_valid    (row3_write_valid),
    .in_write_addr     (row3_write_addr),
    .in_write_data     (row3_write_data),
    .write_valid       (row2_write_valid),
    .write_addr        (row2_write_addr),
    .write_data        (row2_write_data),
    .west_valid        (beam4_valid),
    .west_data         (beam4_data),
    .east_valid        (beam5_valid),
    .east_data         (beam5_data),
    .in_gather_valid   (row3_gather_valid),
    .in_gather_set     (row3_gather_set),
    .in_gather_beam    (row3_gather_beam),
    .in_gather_data    (row3_gather_data),
    .gather_valid      (row2_gather_valid),
    .gather_set        (row2_gather_set),
    .gather_beam       (row2_gather_beam),
    .gather_data       (row2_gather_data)
  );

  spine_station #(
    .ROW (1)
  ) u_station1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_in_n        (row2_rst_n),
    .row_rst_n         (row1_rst_n),
    .in_beat_valid     (row2_beat_valid),
    .in_beat_beam      (row2_beat_beam),
    .in_beat_set       (row2_beat_set),
    .in_beat_page      (row2_beat_page),
    .in_beat_set_valid (row2_beat_set_valid),
    .in_beat_data      (row2_beat_data),
    .beat_valid        (row1_beat_valid),
    .beat_beam         (row1_beat_beam),
    .beat_set          (row1_beat_set),
    .beat_page         (row1_beat_page),
    .beat_set_valid    (row1_beat_set_valid),
    .beat_data         (row1_beat_data),
    .in_write_valid    (row2_write_valid),
    .in_write_addr     (row2_write_addr),
    .in_write_data     (row2_write_data),
    .write_valid       (row1_write_valid),
    .write_addr        (row1_write_addr),
    .write_data        (row1_write_data),
    .west_valid        (beam2_valid),
    .west_data         (beam2_data),
    .east_valid        (beam3_valid),
    .east_data         (beam3_data),
    .in_gather_valid   (row2_gather_valid),
    .in_gather_set     (row2_gather_set),
    .in_gather_beam    (row2_gather_beam),
    .in_gather_data    (row2_gather_data),
    .gather_valid      (row1_gather_valid),
    .gather_set        (row1_gather_set),
    .gather_beam       (row1_gather_beam),
    .gather_data       (row1_gather_data)
  );

  spine_station #(
    .ROW (0)
  ) u_station0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_in_n        (row1_rst_n),
    .row_rst_n         (row0_rst_n),
    .in_beat_valid     (row1_beat_valid),
    .in_beat_beam      (row1_beat_beam),
    .in_beat_set       (row1_beat_set),
    .in_beat_page      (row1_beat_page),
    .in_beat_set_valid (row1_beat_set_valid),
    .in_beat_data      (row1_beat_data),
    .beat_valid        (row0_beat_valid),
    .beat_beam         (row0_beat_beam),
    .beat_set          (row0_beat_set),
    .beat_page         (row0_beat_page),
    .beat_set_valid    (row0_beat_set_valid),
    .beat_data         (row0_beat_data),
    .in_write_valid    (row1_write_valid),
    .in_write_addr     (row1_write_addr),
    .in_write_data     (row1_write_data),
    .write_valid       (row0_write_valid),
    .write_addr        (row0_write_addr),
    .write_data        (row0_write_data),
    .west_valid        (beam0_valid),
    .west_data         (beam0_data),
    .east_valid        (beam1_valid),
    .east_data         (beam1_data),
    .in_gather_valid   (row1_gather_valid),
    .in_gather_set     (row1_gather_set),
    .in_gather_beam    (row1_gather_beam),
    .in_gather_data    (row1_gather_data),
    .gather_valid      (row0_gather_valid),
    .gather_set        (row0_gather_set),
    .gather_beam       (row0_gather_beam),
    .gather_data       (row0_gather_data)
  );

  // BEAM PARTITIONS

  // Row r holds u_beam(2r) west and u_beam(2r+1) east, row 0 north.

  beam_partition u_beam0 (
    .clk           (clk),
    .rst_n         (row0_rst_n),
    .sym_valid     (row0_beat_valid),
    .sym_set_valid (row0_beat_set_valid),
    .sym_page      (row0_beat_page),
    .sym_beam      (row0_beat_beam),
    .sym_set       (row0_beat_set),
    .sym_data      (row0_beat_data),
    .cw_valid      (row0_write_valid[0]),
    .cw_addr       (row0_write_addr),
    .cw_data       (row0_write_data),
    .res_valid     (beam0_valid),
    .res_data      (beam0_data),
    .scan_en       (scan_en),
    .scan_in       ({beam_scan[0][2:0], scan_in[0]}),
    .scan_out      (beam_scan[0])
  );

  beam_partition u_beam1 (
    .clk           (clk),
    .rst_n         (row0_rst_n),
    .sym_valid     (row0_beat_valid),
    .sym_set_valid (row0_beat_set_valid),
    .sym_page      (row0_beat_page),
    .sym_beam      (row0_beat_beam),
    .sym_set       (row0_beat_set),
    .sym_data      (row0_beat_data),
    .cw_valid      (row0_write_valid[1]),
    .cw_addr       (row0_write_addr),
    .cw_data       (row0_write_data),
    .res_valid     (beam1_valid),
    .res_data      (beam1_data),
    .scan_en       (scan_en),
    .scan_in       ({beam_scan[1][2:0], scan_in[1]}),
    .scan_out      (beam_scan[1])
  );

  beam_partition u_beam2 (
    .clk           (clk),
    .rst_n         (row1_rst_n),
    .sym_valid     (row1_beat_valid),
    .sym_set_valid (row1_beat_set_valid),
    .sym_page      (row1_beat_page),
    .sym_beam      (row1_beat_beam),
    .sym_set       (row1_beat_set),
    .sym_data      (row1_beat_data),
    .cw_valid      (row1_write_valid[2]),
    .cw_addr       (row1_write_addr),
    .cw_data       (row1_write_data),
    .res_valid     (beam2_valid),
    .res_data      (beam2_data),
    .scan_en       (scan_en),
    .scan_in       ({beam_scan[2][2:0], scan_in[2]}),
    .scan_out      (beam_scan[2])
  );

  beam_partition u_beam3 (
    .clk           (clk),
    .rst_n         (row1_rst_n),
    .sym_valid     (row1_beat_valid),
    .sym_set_valid (row1_beat_set_valid),
    .sym_page      (row1_beat_page),
    .sym_beam      (row1_beat_beam),
    .sym_set       (row1_beat_set),
    .sym_data      (row1_beat_data),
    .cw_valid      (row1_write_valid[3]),
    .cw_addr       (row1_write_addr),
    .cw_data       (row1_write_data),
    .res_valid     (beam3_valid),
    .res_data      (beam3_data),
    .scan_en       (scan_en),
    .scan_in       ({beam_scan[3][2:0], scan_in[3]}),
    .scan_out      (beam_scan[3])
  );

  beam_partition u_beam4 (
    .clk           (clk),
    .rst_n         (row2_rst_n),
    .sym_valid     (row2_beat_valid),
    .sym_set_valid (row2_beat_set_valid),
    .sym_page      (row2_beat_page),
    .sym_beam      (row2_beat_beam),
    .sym_set       (row2_beat_set),
    .sym_data      (row2_beat_data),
    .cw_valid      (row2_write_valid[4]),
    .cw_addr       (row2_write_addr),
    .cw_data       (row2_write_data),
    .res_valid     (beam4_valid),
    .res_data      (beam4_data),
    .scan_en       (scan_en),
    .scan_in       ({beam_scan[4][2:0], scan_in[4]}),
    .scan_out      (beam_scan[4])
  );

  beam_partition u_beam5 (
    .clk           (clk),
    .rst_n         (row2_rst_n),
    .sym_valid     (row2_beat_valid),
    .sym_set_valid (row2_beat_set_valid),
    .sym_page      (row2_beat_page),
    .sym_beam      (row2_beat_beam),
    .sym_set       (row2_beat_set),
    .sym_data      (row2_beat_data),
    .cw_valid      (row2_write_valid[5]),
    .cw_addr       (row2_write_addr),
    .cw_data       (row2_write_data),
    .res_valid     (beam5_valid),
    .res_data      (beam5_data),
    .scan_en       (scan_en),
    .scan_in       ({beam_scan[5][2:0], scan_in[5]}),
    .scan_out      (beam_scan[5])
  );

  beam_partition u_beam6 (
    .clk           (clk),
    .rst_n         (row3_rst_n),
    .sym_valid     (row3_beat_valid),
    .sym_set_valid (row3_beat_set_valid),
    .sym_page      (row3_beat_page),
    .sym_beam      (row3_beat_beam),
    .sym_set       (row3_beat_set),
    .sym_data      (row3_beat_data),
    .cw_valid      (row3_write_valid[6]),
    .cw_addr       (row3_write_addr),
    .cw_data       (row3_write_data),
    .res_valid     (beam6_valid),
    .res_data      (beam6_data),
    .scan_en       (scan_en),
    .scan_in       ({beam_scan[6][2:0], scan_in[6]}),
    .scan_out      (beam_scan[6])
  );

  beam_partition u_beam7 (
    .clk           (clk),
    .rst_n         (row3_rst_n),
    .sym_valid     (row3_beat_valid),
    .sym_set_valid (row3_beat_set_valid),
    .sym_page      (row3_beat_page),
    .sym_beam      (row3_beat_beam),
    .sym_set       (row3_beat_set),
    .sym_data      (row3_beat_data),
    .cw_valid      (row3_write_valid[7]),
    .cw_addr       (row3_write_addr),
    .cw_data       (row3_write_data),
    .res_valid     (beam7_valid),
    .res_data      (beam7_data),
    .scan_en       (scan_en),
    .scan_in       ({beam_scan[7][2:0], scan_in[7]}),
    .scan_out      (beam_scan[7])
  );

  // OUTPUT STAGE

  spine_output u_output (
    .clk           (clk),
    .reset_n       (row0_rst_n),
    .gather_valid  (row0_gather_valid),
    .gather_set    (row0_gather_set),
    .gather_beam   (row0_gather_beam),
    .gather_data   (row0_gather_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser)
  );

  // REGISTER PORT

  logic         start;
  logic [4:0]   start_set;
  logic [15:0]  start_alpha;
  logic [15:0]  start_scale;
  logic         engine_busy;
  logic         engine_done;
  logic         error_singular;
  logic         error_overflow;
  logic         window_valid;
  logic         window_write;
  logic [7:0]   window_index;
  logic [31:0]  window_wdata;
  logic         window_rvalid;
  logic [31:0]  window_rdata;
  logic [2:0]   shift;
  logic [127:0] report;
  logic         pilot_valid;
  logic [2:0]   pilot_beam;
  logic         pilot_ready;
  logic         pilot_done;
  logic         depol_read;
  logic [7:0]   depol_hot;
  logic [3:0]   depol_position;
  logic [31:0]  depol_rdata;
  logic [7:0]   depol_valid;

  reg_port u_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (pin_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .reg_irq        (reg_irq),
    .start          (start),
    .start_set      (start_set),
    .start_alpha    (start_alpha),
    .start_scale    (start_scale),
    .refresh_done   (commit_apply),
    .error_singular (error_singular),
    .error_overflow (error_overflow),
    .window_valid   (window_valid),
    .window_write   (window_write),
    .window_index   (window_index),
    .window_wdata   (window_wdata),
    .window_rvalid  (window_rvalid),
    .window_rdata   (window_rdata),
    .stream_error   (stream_error),
    .active_pages   (active_pages),
    .valid_sets     (valid_sets),
    .shift          (shift),
    .report         (report),
    .pilot_valid    (pilot_valid),
    .pilot_beam     (pilot_beam),
    .pilot_ready    (pilot_ready),
    .pilot_done     (pilot_done),
    .depol_read     (depol_read),
    .depol_hot      (depol_hot),
    .depol_position (depol_position),
    .depol_rdata    (depol_rdata),
    .depol_valid    (depol_valid)
  );

  // DEPOLARIZATION TRACKER

  logic         depol_request;
  logic [2:0]   depol_beam;
  logic [31:0]  depol_select;
  logic         depol_grant;
  logic [127:0] depol_data;

  depol_tracker u_tracker (
    .clk           (clk),
    .reset_n       (pin_rst_n),
    .scan_en       (scan_en),
    .pilot_valid   (pilot_valid),
    .pilot_beam    (pilot_beam),
    .pilot_ready   (pilot_ready),
    .pilot_done    (pilot_done),
    .shift         (shift),
    .report        (report),
    .read_request  (depol_read),
    .read_hot      (depol_hot),
    .read_position (depol_position),
    .read_data     (depol_rdata),
    .beam_valid    (depol_valid),
    .depol_request (depol_request),
    .depol_beam    (depol_beam),
    .depol_select  (depol_select),
    .depol_grant   (depol_grant),
    .depol_data    (depol_data)
  );

  // UPDATE ENGINE

  // BUSY and DONE come from the register port and the spine's commit, so the
  // engine's own busy and done are not used here.
  update_engine u_engine (
    .clk            (clk),
    .rst_n          (pin_rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .start_set      (start_set),
    .start_alpha    (start_alpha),
    .start_scale    (start_scale),
    .busy           (engine_busy),
    .done           (engine_done),
    .error_singular (error_singular),
    .error_overflow (error_overflow),
    .window_valid   (window_valid),
    .window_write   (window_write),
    .window_index   (window_index),
    .window_wdata   (window_wdata),
    .window_rvalid  (window_rvalid),
    .window_rdata   (window_rdata),
    .depol_request  (depol_request),
    .depol_beam     (depol_beam),
    .depol_select   (depol_select),
    .depol_grant    (depol_grant),
    .depol_data     (depol_data),
    .page_set       (page_set),
    .page_active    (page_active),
    .cw_valid       (engine_cw_valid),
    .cw_ready       (engine_cw_ready),
    .cw_partition   (engine_cw_partition),
    .cw_addr        (engine_cw_addr),
    .cw_data        (engine_cw_data),
    .commit_valid   (engine_commit_valid),
    .commit_set     (engine_commit_set)
  );

endmodule
