// ============================================================================
// mctf.sv
// MCTF block top level
// ============================================================================

module mctf #(
    parameter int DEVICE_LANES = 8
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_reg,
    input  logic        rst_reg_n,

    // Pixel input
    input  logic        pix_tvalid,
    input  logic [15:0] pix_tdata,
    input  logic        pix_tuser,
    input  logic        pix_tlast,

    // AXI4 master, write address
    output logic [31:0] m_axi_awaddr,
    output logic [7:0]  m_axi_awlen,
    output logic        m_axi_awvalid,
    input  logic        m_axi_awready,

    // AXI4 master, write data
    output logic [63:0] m_axi_wdata,
    output logic        m_axi_wlast,
    output logic        m_axi_wvalid,
    input  logic        m_axi_wready,

    // AXI4 master, write response
    input  logic [1:0]  m_axi_bresp,
    input  logic        m_axi_bvalid,
    output logic        m_axi_bready,

    // AXI4 master, read address
    output logic [31:0] m_axi_araddr,
    output logic [7:0]  m_axi_arlen,
    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,

    // AXI4 master, read data
    input  logic [63:0] m_axi_rdata,
    input  logic [1:0]  m_axi_rresp,
    input  logic        m_axi_rlast,
    input  logic        m_axi_rvalid,
    output logic        m_axi_rready,

    // Register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Interrupt
    output logic        irq_frame_done,

    // Test
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic reg_rst_n;

    reset_sync u_core_rst (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_reg_rst (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .scan_mode (scan_mode),
        .rst_out_n (reg_rst_n)
    );

    // Chains are stitched after placement
    assign scan_out = 8'h00;

    // ------------------------------------------------------------------------
    // Snapshots and frame events
    // ------------------------------------------------------------------------

    logic        can_accept;
    logic        can_restart;
    logic        p1_start;
    logic        drop_start;
    logic        p1_abort;
    logic        frame_error;
    logic        raw_done;
    logic        ves_done;
    logic        bgest_done;
    logic        band_late;
    logic        match_done;
    logic        match_busy;
    logic        p2_start;
    logic        p2_done;
    logic        prev_p1_acked;
    logic [1:0]  p1_wr_busy;
    logic        p2_wr_busy;
    logic        wr_overflow;
    logic        bus_error;
    logic [9:0]  pos_x;
    logic [9:0]  pos_y;

    logic [10:0] s1_width;
    logic [10:0] s1_height;
    logic [8:0]  s1_base;
    logic [8:0]  s1_prev_base;
    logic        s1_parity;
    logic        s1_history;
    logic [3:0]  s1_ves_shift;
    logic [9:0]  s1_tip_x;
    logic [9:0]  s1_tip_y;

    logic [10:0] s2_width;
    logic [10:0] s2_height;
    logic [8:0]  s2_base;
    logic [8:0]  s2_prev_base;
    logic        s2_history;
    logic [7:0]  s2_dev_thresh;
    logic [7:0]  s2_ves_gain;
    logic        s2_kbank;

    logic        kt_we;
    logic        kt_bank;
    logic [5:0]  kt_index;
    logic [7:0]  kt_data;

    // ------------------------------------------------------------------------
    // Pass 1 pixel and vesselness streams
    // ------------------------------------------------------------------------

    logic        px_valid;
    logic [13:0] px_data;
    logic [9:0]  px_x;
    logic [9:0]  px_y;
    logic        px_first;
    logic        px_last;

    logic        vs_valid;
    logic [7:0]  vs_data;
    logic [9:0]  vs_x;
    logic [9:0]  vs_y;
    logic        vs_first;
    logic        vs_last;

    // ------------------------------------------------------------------------
    // Write streams
    // ------------------------------------------------------------------------

    logic        raw_valid;
    logic [31:3] raw_addr;
    logic [63:0] raw_data;
    logic        raw_last;
    logic        raw_parity;

    logic        ves_valid;
    logic [31:3] ves_addr;
    logic [63:0] ves_data;
    logic        ves_last;
    logic        ves_parity;

    logic        dec_valid;
    logic [31:3] dec_addr;
    logic [63:0] dec_data;
    logic        dec_last;
    logic        dec_parity;

    logic        vec_valid;
    logic [31:3] vec_addr;
    logic [63:0] vec_data;
    logic        vec_last;
    logic        vec_parity;

    logic        dev_valid;
    logic [31:3] dev_addr;
    logic [63:0] dev_data;
    logic        dev_last;
    logic        dev_parity;

    logic        out_valid;
    logic [31:3] out_addr;
    logic [63:0] out_data;
    logic        out_last;
    logic        out_ready;

    // ------------------------------------------------------------------------
    // Read streams
    // ------------------------------------------------------------------------

    logic        sb_req_valid;
    logic [31:3] sb_req_addr;
    logic [2:0]  sb_req_len;
    logic        sb_req_ready;
    logic        sb_rd_valid;
    logic [63:0] sb_rd_data;
    logic        sb_rd_ready;

    logic        p2raw_req_valid;
    logic [31:3] p2raw_req_addr;
    logic [2:0]  p2raw_req_len;
    logic        p2raw_req_ready;
    logic        p2raw_rd_valid;
    logic [63:0] p2raw_rd_data;
    logic        p2raw_rd_ready;

    logic        p2ves_req_valid;
    logic [31:3] p2ves_req_addr;
    logic [2:0]  p2ves_req_len;
    logic        p2ves_req_ready;
    logic        p2ves_rd_valid;
    logic [63:0] p2ves_rd_data;
    logic        p2ves_rd_ready;

    logic        p2ref_req_valid;
    logic [31:3] p2ref_req_addr;
    logic [2:0]  p2ref_req_len;
    logic        p2ref_req_ready;
    logic        p2ref_rd_valid;
    logic [63:0] p2ref_rd_data;
    logic        p2ref_rd_ready;

    logic        p2dref_req_valid;
    logic [31:3] p2dref_req_addr;
    logic [2:0]  p2dref_req_len;
    logic        p2dref_req_ready;
    logic        p2dref_rd_valid;
    logic [63:0] p2dref_rd_data;
    logic        p2dref_rd_ready;

    logic        p2vec_req_valid;
    logic [31:3] p2vec_req_addr;
    logic [2:0]  p2vec_req_len;
    logic        p2vec_req_ready;
    logic        p2vec_rd_valid;
    logic [63:0] p2vec_rd_data;
    logic        p2vec_rd_ready;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    regs u_regs (
        .clk_reg        (clk_reg),
        .reg_rst_n      (reg_rst_n),
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_mode      (scan_mode),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .irq_frame_done (irq_frame_done),
        .can_accept     (can_accept),
        .can_restart    (can_restart),
        .p1_start       (p1_start),
        .drop_start     (drop_start),
        .p1_abort       (p1_abort),
        .frame_error    (frame_error),
        .raw_done       (raw_done),
        .ves_done       (ves_done),
        .bgest_done     (bgest_done),
        .band_late      (band_late),
        .match_done     (match_done),
        .match_busy     (match_busy),
        .p2_done        (p2_done),
        .p1_wr_busy     (p1_wr_busy),
        .p2_wr_busy     (p2_wr_busy),
        .wr_overflow    (wr_overflow),
        .bus_error      (bus_error),
        .pos_x          (pos_x),
        .pos_y          (pos_y),
        .prev_p1_acked  (prev_p1_acked),
        .s1_width       (s1_width),
        .s1_height      (s1_height),
        .s1_base        (s1_base),
        .s1_prev_base   (s1_prev_base),
        .s1_parity      (s1_parity),
        .s1_history     (s1_history),
        .s1_ves_shift   (s1_ves_shift),
        .s1_tip_x       (s1_tip_x),
        .s1_tip_y       (s1_tip_y),
        .p2_start       (p2_start),
        .s2_width       (s2_width),
        .s2_height      (s2_height),
        .s2_base        (s2_base),
        .s2_prev_base   (s2_prev_base),
        .s2_history     (s2_history),
        .s2_dev_thresh  (s2_dev_thresh),
        .s2_ves_gain    (s2_ves_gain),
        .s2_kbank       (s2_kbank),
        .kt_we          (kt_we),
        .kt_bank        (kt_bank),
        .kt_index       (kt_index),
        .kt_data        (kt_data)
    );

    pix_in u_pix_in (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_mode   (scan_mode),
        .pix_tvalid  (pix_tvalid),
        .pix_tdata   (pix_tdata),
        .pix_tuser   (pix_tuser),
        .pix_tlast   (pix_tlast),
        .can_accept  (can_accept),
        .can_restart (can_restart),
        .s1_width    (s1_width),
        .s1_height   (s1_height),
        .s1_base     (s1_base),
        .s1_parity   (s1_parity),
        .p1_start    (p1_start),
        .drop_start  (drop_start),
        .p1_abort    (p1_abort),
        .frame_error (frame_error),
        .raw_done    (raw_done),
        .px_valid    (px_valid),
        .px_data     (px_data),
        .px_x        (px_x),
        .px_y        (px_y),
        .px_first    (px_first),
        .px_last     (px_last),
        .raw_valid   (raw_valid),
        .raw_addr    (raw_addr),
        .raw_data    (raw_data),
        .raw_last    (raw_last),
        .raw_parity  (raw_parity)
    );

    ridge u_ridge (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_mode    (scan_mode),
        .px_valid     (px_valid),
        .px_data      (px_data),
        .px_x         (px_x),
        .px_y         (px_y),
        .px_first     (px_first),
        .px_last      (px_last),
        .p1_abort     (p1_abort),
        .s1_width     (s1_width),
        .s1_height    (s1_height),
        .s1_base      (s1_base),
        .s1_parity    (s1_parity),
        .s1_ves_shift (s1_ves_shift),
        .vs_valid     (vs_valid),
        .vs_data      (vs_data),
        .vs_x         (vs_x),
        .vs_y         (vs_y),
        .vs_first     (vs_first),
        .vs_last      (vs_last),
        .ves_valid    (ves_valid),
        .ves_addr     (ves_addr),
        .ves_data     (ves_data),
        .ves_last     (ves_last),
        .ves_parity   (ves_parity),
        .ves_done     (ves_done)
    );

    bgest u_bgest (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_mode     (scan_mode),
        .px_valid      (px_valid),
        .px_data       (px_data),
        .px_x          (px_x),
        .px_y          (px_y),
        .px_first      (px_first),
        .px_last       (px_last),
        .p1_abort      (p1_abort),
        .s1_width      (s1_width),
        .s1_height     (s1_height),
        .s1_base       (s1_base),
        .s1_prev_base  (s1_prev_base),
        .s1_parity     (s1_parity),
        .s1_history    (s1_history),
        .prev_p1_acked (prev_p1_acked),
        .dec_valid     (dec_valid),
        .dec_addr      (dec_addr),
        .dec_data      (dec_data),
        .dec_last      (dec_last),
        .dec_parity    (dec_parity),
        .vec_valid     (vec_valid),
        .vec_addr      (vec_addr),
        .vec_data      (vec_data),
        .vec_last      (vec_last),
        .vec_parity    (vec_parity),
        .sb_req_valid  (sb_req_valid),
        .sb_req_addr   (sb_req_addr),
        .sb_req_len    (sb_req_len),
        .sb_req_ready  (sb_req_ready),
        .sb_rd_valid   (sb_rd_valid),
        .sb_rd_data    (sb_rd_data),
        .sb_rd_ready   (sb_rd_ready),
        .bgest_done    (bgest_done),
        .band_late     (band_late)
    );

    devtrk #(
        .DEVICE_LANES (DEVICE_LANES)
    ) u_devtrk (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .px_first   (px_first),
        .p1_abort   (p1_abort),
        .s1_width   (s1_width),
        .s1_height  (s1_height),
        .s1_base    (s1_base),
        .s1_parity  (s1_parity),
        .s1_history (s1_history),
        .s1_tip_x   (s1_tip_x),
        .s1_tip_y   (s1_tip_y),
        .vs_valid   (vs_valid),
        .vs_data    (vs_data),
        .vs_x       (vs_x),
        .vs_y       (vs_y),
        .vs_first   (vs_first),
        .vs_last    (vs_last),
        .dev_valid  (dev_valid),
        .dev_addr   (dev_addr),
        .dev_data   (dev_data),
        .dev_last   (dev_last),
        .dev_parity (dev_parity),
        .match_busy (match_busy),
        .match_done (match_done),
        .pos_x      (pos_x),
        .pos_y      (pos_y)
    );

    blend u_blend (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_mode        (scan_mode),
        .p2_start         (p2_start),
        .s2_width         (s2_width),
        .s2_height        (s2_height),
        .s2_base          (s2_base),
        .s2_prev_base     (s2_prev_base),
        .s2_history       (s2_history),
        .s2_dev_thresh    (s2_dev_thresh),
        .s2_ves_gain      (s2_ves_gain),
        .s2_kbank         (s2_kbank),
        .kt_we            (kt_we),
        .kt_bank          (kt_bank),
        .kt_index         (kt_index),
        .kt_data          (kt_data),
        .p2raw_req_valid  (p2raw_req_valid),
        .p2raw_req_addr   (p2raw_req_addr),
        .p2raw_req_len    (p2raw_req_len),
        .p2raw_req_ready  (p2raw_req_ready),
        .p2raw_rd_valid   (p2raw_rd_valid),
        .p2raw_rd_data    (p2raw_rd_data),
        .p2raw_rd_ready   (p2raw_rd_ready),
        .p2ves_req_valid  (p2ves_req_valid),
        .p2ves_req_addr   (p2ves_req_addr),
        .p2ves_req_len    (p2ves_req_len),
        .p2ves_req_ready  (p2ves_req_ready),
        .p2ves_rd_valid   (p2ves_rd_valid),
        .p2ves_rd_data    (p2ves_rd_data),
        .p2ves_rd_ready   (p2ves_rd_ready),
        .p2ref_req_valid  (p2ref_req_valid),
        .p2ref_req_addr   (p2ref_req_addr),
        .p2ref_req_len    (p2ref_req_len),
        .p2ref_req_ready  (p2ref_req_ready),
        .p2ref_rd_valid   (p2ref_rd_valid),
        .p2ref_rd_data    (p2ref_rd_data),
        .p2ref_rd_ready   (p2ref_rd_ready),
        .p2dref_req_valid (p2dref_req_valid),
        .p2dref_req_addr  (p2dref_req_addr),
        .p2dref_req_len   (p2dref_req_len),
        .p2dref_req_ready (p2dref_req_ready),
        .p2dref_rd_valid  (p2dref_rd_valid),
        .p2dref_rd_data   (p2dref_rd_data),
        .p2dref_rd_ready  (p2dref_rd_ready),
        .p2vec_req_valid  (p2vec_req_valid),
        .p2vec_req_addr   (p2vec_req_addr),
        .p2vec_req_len    (p2vec_req_len),
        .p2vec_req_ready  (p2vec_req_ready),
        .p2vec_rd_valid   (p2vec_rd_valid),
        .p2vec_rd_data    (p2vec_rd_data),
        .p2vec_rd_ready   (p2vec_rd_ready),
        .out_valid        (out_valid),
        .out_addr         (out_addr),
        .out_data         (out_data),
        .out_last         (out_last),
        .out_ready        (out_ready),
        .p2_done          (p2_done)
    );

    axi_master u_axi_master (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_mode        (scan_mode),
        .m_axi_awaddr     (m_axi_awaddr),
        .m_axi_awlen      (m_axi_awlen),
        .m_axi_awvalid    (m_axi_awvalid),
        .m_axi_awready    (m_axi_awready),
        .m_axi_wdata      (m_axi_wdata),
        .m_axi_wlast      (m_axi_wlast),
        .m_axi_wvalid     (m_axi_wvalid),
        .m_axi_wready     (m_axi_wready),
        .m_axi_bresp      (m_axi_bresp),
        .m_axi_bvalid     (m_axi_bvalid),
        .m_axi_bready     (m_axi_bready),
        .m_axi_araddr     (m_axi_araddr),
        .m_axi_arlen      (m_axi_arlen),
        .m_axi_arvalid    (m_axi_arvalid),
        .m_axi_arready    (m_axi_arready),
        .m_axi_rdata      (m_axi_rdata),
        .m_axi_rresp      (m_axi_rresp),
        .m_axi_rlast      (m_axi_rlast),
        .m_axi_rvalid     (m_axi_rvalid),
        .m_axi_rready     (m_axi_rready),
        .p1_abort         (p1_abort),
        .abort_parity     (s1_parity),
        .raw_valid        (raw_valid),
        .raw_addr         (raw_addr),
        .raw_data         (raw_data),
        .raw_last         (raw_last),
        .raw_parity       (raw_parity),
        .ves_valid        (ves_valid),
        .ves_addr         (ves_addr),
        .ves_data         (ves_data),
        .ves_last         (ves_last),
        .ves_parity       (ves_parity),
        .dec_valid        (dec_valid),
        .dec_addr         (dec_addr),
        .dec_data         (dec_data),
        .dec_last         (dec_last),
        .dec_parity       (dec_parity),
        .vec_valid        (vec_valid),
        .vec_addr         (vec_addr),
        .vec_data         (vec_data),
        .vec_last         (vec_last),
        .vec_parity       (vec_parity),
        .dev_valid        (dev_valid),
        .dev_addr         (dev_addr),
        .dev_data         (dev_data),
        .dev_last         (dev_last),
        .dev_parity       (dev_parity),
        .out_valid        (out_valid),
        .out_addr         (out_addr),
        .out_data         (out_data),
        .out_last         (out_last),
        .out_ready        (out_ready),
        .sb_req_valid     (sb_req_valid),
        .sb_req_addr      (sb_req_addr),
        .sb_req_len       (sb_req_len),
        .sb_req_ready     (sb_req_ready),
        .sb_rd_valid      (sb_rd_valid),
        .sb_rd_data       (sb_rd_data),
        .sb_rd_ready      (sb_rd_ready),
        .p2raw_req_valid  (p2raw_req_valid),
        .p2raw_req_addr   (p2raw_req_addr),
        .p2raw_req_len    (p2raw_req_len),
        .p2raw_req_ready  (p2raw_req_ready),
        .p2raw_rd_valid   (p2raw_rd_valid),
        .p2raw_rd_data    (p2raw_rd_data),
        .p2raw_rd_ready   (p2raw_rd_ready),
        .p2ves_req_valid  (p2ves_req_valid),
        .p2ves_req_addr   (p2ves_req_addr),
        .p2ves_req_len    (p2ves_req_len),
        .p2ves_req_ready  (p2ves_req_ready),
        .p2ves_rd_valid   (p2ves_rd_valid),
        .p2ves_rd_data    (p2ves_rd_data),
        .p2ves_rd_ready   (p2ves_rd_ready),
        .p2ref_req_valid  (p2ref_req_valid),
        .p2ref_req_addr   (p2ref_req_addr),
        .p2ref_req_len    (p2ref_req_len),
        .p2ref_req_ready  (p2ref_req_ready),
        .p2ref_rd_valid   (p2ref_rd_valid),
        .p2ref_rd_data    (p2ref_rd_data),
        .p2ref_rd_ready   (p2ref_rd_ready),
        .p2dref_req_valid (p2dref_req_valid),
        .p2dref_req_addr  (p2dref_req_addr),
        .p2dref_req_len   (p2dref_req_len),
        .p2dref_req_ready (p2dref_req_ready),
        .p2dref_rd_valid  (p2dref_rd_valid),
        .p2dref_rd_data   (p2dref_rd_data),
        .p2dref_rd_ready  (p2dref_rd_ready),
        .p2vec_req_valid  (p2vec_req_valid),
        .p2vec_req_addr   (p2vec_req_addr),
        .p2vec_req_len    (p2vec_req_len),
        .p2vec_req_ready  (p2vec_req_ready),
        .p2vec_rd_valid   (p2vec_rd_valid),
        .p2vec_rd_data    (p2vec_rd_data),
        .p2vec_rd_ready   (p2vec_rd_ready),
        .p1_wr_busy       (p1_wr_busy),
        .p2_wr_busy       (p2_wr_busy),
        .wr_overflow      (wr_overflow),
        .bus_error        (bus_error)
    );

endmodule
