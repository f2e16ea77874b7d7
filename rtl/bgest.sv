// ============================================================================
// bgest.sv
// Background estimator: decimation and tile motion match
// ============================================================================

module bgest (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        px_valid,
    input  logic [13:0] px_data,
    input  logic [9:0]  px_x,
    input  logic [9:0]  px_y,
    input  logic        px_first,
    input  logic        px_last,
    input  logic        p1_abort,

    input  logic [10:0] s1_width,
    input  logic [10:0] s1_height,
    input  logic [8:0]  s1_base,
    input  logic [8:0]  s1_prev_base,
    input  logic        s1_parity,
    input  logic        s1_history,
    input  logic        prev_p1_acked,

    output logic        dec_valid,
    output logic [31:3] dec_addr,
    output logic [63:0] dec_data,
    output logic        dec_last,
    output logic        dec_parity,

    output logic        vec_valid,
    output logic [31:3] vec_addr,
    output logic [63:0] vec_data,
    output logic        vec_last,
    output logic        vec_parity,

    output logic        sb_req_valid,
    output logic [31:3] sb_req_addr,
    output logic [2:0]  sb_req_len,
    input  logic        sb_req_ready,
    input  logic        sb_rd_valid,
    input  logic [63:0] sb_rd_data,
    output logic        sb_rd_ready,

    output logic        bgest_done,
    output logic        band_late
);

    // ------------------------------------------------------------------------
    // Decimation
    // ------------------------------------------------------------------------

    logic        colsum_ce;
    logic        colsum_we;
    logic [7:0]  colsum_addr;
    logic [31:0] colsum_wdata;
    logic [31:0] colsum_rdata;

    logic        band_we;
    logic        band_select;
    logic [8:0]  band_addr;
    logic [63:0] band_wdata;

    logic        in_pending;
    logic        frame_begin;
    logic        frame_abort;
    logic        out_valid;
    logic [4:0]  out_rows_done;
    logic        out_first_band;
    logic        out_history;
    logic [8:0]  out_base;
    logic [8:0]  out_prev_base;
    logic        out_parity;
    logic [10:5] out_width;
    logic [10:2] out_height;

    bgest_decimate u_decimate (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .px_valid       (px_valid),
        .px_data        (px_data),
        .px_x           (px_x),
        .px_y           (px_y),
        .px_first       (px_first),
        .px_last        (px_last),
        .p1_abort       (p1_abort),
        .s1_width       (s1_width[10:5]),
        .s1_height      (s1_height[10:2]),
        .s1_base        (s1_base),
        .s1_prev_base   (s1_prev_base),
        .s1_parity      (s1_parity),
        .s1_history     (s1_history),
        .colsum_ce      (colsum_ce),
        .colsum_we      (colsum_we),
        .colsum_addr    (colsum_addr),
        .colsum_wdata   (colsum_wdata),
        .colsum_rdata   (colsum_rdata[17:0]),
        .band_we        (band_we),
        .band_select    (band_select),
        .band_addr      (band_addr),
        .band_wdata     (band_wdata),
        .dec_valid      (dec_valid),
        .dec_addr       (dec_addr),
        .dec_data       (dec_data),
        .dec_last       (dec_last),
        .dec_parity     (dec_parity),
        .in_pending     (in_pending),
        .frame_begin    (frame_begin),
        .frame_abort    (frame_abort),
        .out_valid      (out_valid),
        .out_rows_done  (out_rows_done),
        .out_first_band (out_first_band),
        .out_history    (out_history),
        .out_base       (out_base),
        .out_prev_base  (out_prev_base),
        .out_parity     (out_parity),
        .out_width      (out_width),
        .out_height     (out_height)
    );

    sram_256x32 u_colsum (
        .clk   (clk),
        .ce    (colsum_ce),
        .we    (colsum_we),
        .addr  (colsum_addr),
        .wdata (colsum_wdata),
        .rdata (colsum_rdata)
    );

    // ------------------------------------------------------------------------
    // Frame context and row sequencing
    // ------------------------------------------------------------------------

    logic        band_take;
    logic        band_abort;
    logic        load_enable;
    logic [8:0]  band_base;
    logic [8:0]  band_prev_base;
    logic        band_parity;
    logic [10:5] band_width;
    logic [10:2] band_height;
    logic        cur_band;
    logic [4:0]  match_row;
    logic [8:0]  loaded_rows;
    logic        match_start;
    logic        zero_row;
    logic        lane_enable;
    logic        reads_done;
    logic        row_written;
    logic        late_frame;
    logic        late_event;
    logic        run_stop;

    bgest_control u_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .px_first       (px_first),
        .prev_p1_acked  (prev_p1_acked),
        .in_pending     (in_pending),
        .frame_begin    (frame_begin),
        .frame_abort    (frame_abort),
        .out_valid      (out_valid),
        .out_rows_done  (out_rows_done),
        .out_first_band (out_first_band),
        .out_history    (out_history),
        .out_base       (out_base),
        .out_prev_base  (out_prev_base),
        .out_parity     (out_parity),
        .out_width      (out_width),
        .out_height     (out_height),
        .band_take      (band_take),
        .band_abort     (band_abort),
        .load_enable    (load_enable),
        .band_base      (band_base),
        .band_prev_base (band_prev_base),
        .band_parity    (band_parity),
        .band_width     (band_width),
        .band_height    (band_height),
        .cur_band       (cur_band),
        .match_row      (match_row),
        .loaded_rows    (loaded_rows),
        .band_we        (band_we),
        .band_select    (band_select),
        .match_start    (match_start),
        .zero_row       (zero_row),
        .lane_enable    (lane_enable),
        .reads_done     (reads_done),
        .row_written    (row_written),
        .bgest_done     (bgest_done),
        .late_frame     (late_frame),
        .late_event     (late_event),
        .run_stop       (run_stop)
    );

    assign band_late = late_event;

    // ------------------------------------------------------------------------
    // Search-band loads
    // ------------------------------------------------------------------------

    logic [1:0]  macro_busy;
    logic        load_write;
    logic        load_macro;
    logic [8:0]  load_addr;
    logic [63:0] load_data;
    logic        load_stop;

    // A late band stops the loads and drops the reads in flight, as an abort does
    assign load_stop = band_abort || late_event;

    bgest_load u_load (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .band_take      (band_take),
        .band_abort     (load_stop),
        .load_enable    (load_enable),
        .band_prev_base (band_prev_base),
        .band_width     (band_width),
        .band_height    (band_height),
        .match_row      (match_row),
        .sb_req_valid   (sb_req_valid),
        .sb_req_addr    (sb_req_addr),
        .sb_req_len     (sb_req_len),
        .sb_req_ready   (sb_req_ready),
        .sb_rd_valid    (sb_rd_valid),
        .sb_rd_data     (sb_rd_data),
        .sb_rd_ready    (sb_rd_ready),
        .macro_busy     (macro_busy),
        .write_enable   (load_write),
        .write_macro    (load_macro),
        .write_addr     (load_addr),
        .write_data     (load_data),
        .loaded_rows    (loaded_rows)
    );

    // ------------------------------------------------------------------------
    // Match sequencer
    // ------------------------------------------------------------------------

    logic [1:0] prev_read;
    logic [4:0] prev_slot;
    logic [3:0] even_word;
    logic [3:0] odd_word;
    logic       cur_read;
    logic [3:0] cur_row;
    logic [4:0] cur_word;
    logic       load_odd;
    logic       load_even;
    logic       load_cur;
    logic       load_row;
    logic       sum_restart;
    logic       sum_shift;
    logic       compare;
    logic [3:0] compare_lane;
    logic       match_abort;

    assign match_abort = band_abort || run_stop;

    bgest_sequence u_sequence (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .start        (match_start),
        .abort        (match_abort),
        .row_base     (match_row[0]),
        .tiles        (band_width[10:6]),
        .reads_done   (reads_done),
        .prev_read    (prev_read),
        .prev_slot    (prev_slot),
        .even_word    (even_word),
        .odd_word     (odd_word),
        .cur_read     (cur_read),
        .cur_row      (cur_row),
        .cur_word     (cur_word),
        .load_odd     (load_odd),
        .load_even    (load_even),
        .load_cur     (load_cur),
        .load_row     (load_row),
        .sum_restart  (sum_restart),
        .sum_shift    (sum_shift),
        .compare      (compare),
        .compare_lane (compare_lane)
    );

    assign macro_busy = prev_read;

    // ------------------------------------------------------------------------
    // Band macros
    // ------------------------------------------------------------------------

    // The decimator fills one current-band macro while the matcher reads the
    // other. The search band keeps even words in u_sb0 and odd words in u_sb1,
    // and the loader writes a macro only in cycles that the matcher leaves free.
    logic        cur0_write;
    logic        cur1_write;
    logic        sb0_write;
    logic        sb1_write;
    logic [63:0] cur0_rdata;
    logic [63:0] cur1_rdata;
    logic [63:0] sb0_rdata;
    logic [63:0] sb1_rdata;
    logic [8:0]  cur_read_addr;
    logic [8:0]  even_read_addr;
    logic [8:0]  odd_read_addr;

    assign cur0_write     = band_we && !band_select;
    assign cur1_write     = band_we && band_select;
    assign sb0_write      = load_write && !load_macro;
    assign sb1_write      = load_write && load_macro;
    assign cur_read_addr  = {cur_row, cur_word};
    assign even_read_addr = {prev_slot, even_word};
    assign odd_read_addr  = {prev_slot, odd_word};

    sram_512x64 u_cur0 (
        .clk   (clk),
        .ce    (cur0_write || (cur_read && !cur_band)),
        .we    (cur0_write),
        .addr  (cur0_write ? band_addr : cur_read_addr),
        .wdata (band_wdata),
        .rdata (cur0_rdata)
    );

    sram_512x64 u_cur1 (
        .clk   (clk),
        .ce    (cur1_write || (cur_read && cur_band)),
        .we    (cur1_write),
        .addr  (cur1_write ? band_addr : cur_read_addr),
        .wdata (band_wdata),
        .rdata (cur1_rdata)
    );

    sram_512x64 u_sb0 (
        .clk   (clk),
        .ce    (sb0_write || macro_busy[0]),
        .we    (sb0_write),
        .addr  (sb0_write ? load_addr : even_read_addr),
        .wdata (load_data),
        .rdata (sb0_rdata)
    );

    sram_512x64 u_sb1 (
        .clk   (clk),
        .ce    (sb1_write || macro_busy[1]),
        .we    (sb1_write),
        .addr  (sb1_write ? load_addr : odd_read_addr),
        .wdata (load_data),
        .rdata (sb1_rdata)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic         lane_clk;
    logic [63:0]  cur_data;
    logic [71:0]  prev_window;
    logic [7:0]   cur_pixel;
    logic [159:0] sums;

    clock_gate u_lane_gate (
        .clk     (clk),
        .en      (lane_enable),
        .test_en (scan_mode),
        .gclk    (lane_clk)
    );

    assign cur_data = cur_band ? cur1_rdata : cur0_rdata;

    bgest_window u_window (
        .clk         (lane_clk),
        .even_data   (sb0_rdata),
        .odd_data    (sb1_rdata),
        .cur_data    (cur_data),
        .load_odd    (load_odd),
        .load_even   (load_even),
        .load_cur    (load_cur),
        .load_row    (load_row),
        .prev_window (prev_window),
        .cur_pixel   (cur_pixel)
    );

    // Lanes for dx = -4 to 4
    assign sums[159:144] = 16'd0;

    for (genvar k = 0; k < 9; k++) begin : g_lane
        bgest_lane u_lane (
            .clk        (lane_clk),
            .cur_pixel  (cur_pixel),
            .prev_pixel (prev_window[8*k +: 8]),
            .restart    (sum_restart),
            .shift      (sum_shift),
            .shift_in   (sums[16*(k+1) +: 16]),
            .sum        (sums[16*k +: 16])
        );
    end

    // ------------------------------------------------------------------------
    // Minimum and vectors
    // ------------------------------------------------------------------------

    bgest_minimum u_minimum (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .start       (match_start),
        .zero_row    (zero_row),
        .abort       (band_abort),
        .match_row   (match_row[3:0]),
        .tile_rows   (band_height[10:6]),
        .tiles       (band_width[10:6]),
        .base        (band_base),
        .parity      (band_parity),
        .late        (late_frame),
        .stop        (run_stop),
        .compare     (compare),
        .lane        (compare_lane),
        .lane_sum    (sums[15:0]),
        .vec_valid   (vec_valid),
        .vec_addr    (vec_addr),
        .vec_data    (vec_data),
        .vec_last    (vec_last),
        .vec_parity  (vec_parity),
        .row_written (row_written)
    );

endmodule
