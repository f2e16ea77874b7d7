// ============================================================================
// regs.sv
// Register port, register file and frame sequencing
// ============================================================================

module regs (
    input  logic        clk_reg,
    input  logic        reg_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        irq_frame_done,

    // Frame events
    output logic        can_accept,
    output logic        can_restart,
    input  logic        p1_start,
    input  logic        drop_start,
    input  logic        p1_abort,
    input  logic        frame_error,
    input  logic        raw_done,
    input  logic        ves_done,
    input  logic        bgest_done,
    input  logic        band_late,
    input  logic        match_done,
    input  logic        match_busy,
    input  logic        p2_done,
    input  logic [1:0]  p1_wr_busy,
    input  logic        p2_wr_busy,
    input  logic        wr_overflow,
    input  logic        bus_error,
    input  logic [9:0]  pos_x,
    input  logic [9:0]  pos_y,
    output logic        prev_p1_acked,

    // Pass 1 snapshot
    output logic [10:0] s1_width,
    output logic [10:0] s1_height,
    output logic [8:0]  s1_base,
    output logic [8:0]  s1_prev_base,
    output logic        s1_parity,
    output logic        s1_history,
    output logic [3:0]  s1_ves_shift,
    output logic [9:0]  s1_tip_x,
    output logic [9:0]  s1_tip_y,

    // Pass 2 snapshot
    output logic        p2_start,
    output logic [10:0] s2_width,
    output logic [10:0] s2_height,
    output logic [8:0]  s2_base,
    output logic [8:0]  s2_prev_base,
    output logic        s2_history,
    output logic [7:0]  s2_dev_thresh,
    output logic [7:0]  s2_ves_gain,
    output logic        s2_kbank,

    // K table writes
    output logic        kt_we,
    output logic        kt_bank,
    output logic [5:0]  kt_index,
    output logic [7:0]  kt_data
);

    // ------------------------------------------------------------------------
    // Handshake across the clocks
    // ------------------------------------------------------------------------

    logic        host_req;
    logic        held_write;
    logic [11:2] held_addr;
    logic [31:0] held_wdata;
    logic        core_ack;
    logic [31:0] core_rdata;
    logic        access;
    logic [31:0] read_data;

    regs_port_reg u_port_reg (
        .clk_reg    (clk_reg),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .host_req   (host_req),
        .held_write (held_write),
        .held_addr  (held_addr),
        .held_wdata (held_wdata),
        .core_ack   (core_ack),
        .core_rdata (core_rdata)
    );

    regs_port_core u_port_core (
        .clk        (clk),
        .rst_n      (rst_n),
        .host_req   (host_req),
        .core_ack   (core_ack),
        .core_rdata (core_rdata),
        .access     (access),
        .read_data  (read_data)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic        enable;
    logic        hist_clear;
    logic [10:0] cm_width;
    logic [10:0] cm_height;
    logic [8:0]  cm_base0;
    logic [8:0]  cm_base1;
    logic [9:0]  cm_tip_x;
    logic [9:0]  cm_tip_y;
    logic [3:0]  cm_ves_shift;
    logic [7:0]  cm_dev_thresh;
    logic [7:0]  cm_ves_gain;
    logic        cm_kbank;
    logic        ev_frame_done;
    logic        ev_overrun;
    logic        ev_config_error;
    logic        pass1_busy;
    logic        pass2_busy;
    logic        history;

    regs_file u_file (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_mode       (scan_mode),
        .access          (access),
        .held_write      (held_write),
        .held_addr       (held_addr),
        .held_wdata      (held_wdata),
        .read_data       (read_data),
        .enable          (enable),
        .hist_clear      (hist_clear),
        .cm_width        (cm_width),
        .cm_height       (cm_height),
        .cm_base0        (cm_base0),
        .cm_base1        (cm_base1),
        .cm_tip_x        (cm_tip_x),
        .cm_tip_y        (cm_tip_y),
        .cm_ves_shift    (cm_ves_shift),
        .cm_dev_thresh   (cm_dev_thresh),
        .cm_ves_gain     (cm_ves_gain),
        .cm_kbank        (cm_kbank),
        .kt_we           (kt_we),
        .kt_bank         (kt_bank),
        .kt_index        (kt_index),
        .kt_data         (kt_data),
        .ev_frame_done   (ev_frame_done),
        .ev_overrun      (ev_overrun),
        .ev_frame_error  (frame_error),
        .ev_wr_overflow  (wr_overflow),
        .ev_bus_error    (bus_error),
        .ev_config_error (ev_config_error),
        .ev_band_late    (band_late),
        .pass1_busy      (pass1_busy),
        .match_busy      (match_busy),
        .pass2_busy      (pass2_busy),
        .history         (history),
        .pos_x           (pos_x),
        .pos_y           (pos_y),
        .irq_frame_done  (irq_frame_done)
    );

    // ------------------------------------------------------------------------
    // Frame sequencing
    // ------------------------------------------------------------------------

    regs_frame u_frame (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_mode       (scan_mode),
        .enable          (enable),
        .hist_clear      (hist_clear),
        .cm_width        (cm_width),
        .cm_height       (cm_height),
        .cm_base0        (cm_base0),
        .cm_base1        (cm_base1),
        .cm_tip_x        (cm_tip_x),
        .cm_tip_y        (cm_tip_y),
        .cm_ves_shift    (cm_ves_shift),
        .cm_dev_thresh   (cm_dev_thresh),
        .cm_ves_gain     (cm_ves_gain),
        .cm_kbank        (cm_kbank),
        .can_accept      (can_accept),
        .can_restart     (can_restart),
        .p1_start        (p1_start),
        .drop_start      (drop_start),
        .p1_abort        (p1_abort),
        .raw_done        (raw_done),
        .ves_done        (ves_done),
        .bgest_done      (bgest_done),
        .match_done      (match_done),
        .match_busy      (match_busy),
        .p2_done         (p2_done),
        .p1_wr_busy      (p1_wr_busy),
        .p2_wr_busy      (p2_wr_busy),
        .prev_p1_acked   (prev_p1_acked),
        .s1_width        (s1_width),
        .s1_height       (s1_height),
        .s1_base         (s1_base),
        .s1_prev_base    (s1_prev_base),
        .s1_parity       (s1_parity),
        .s1_history      (s1_history),
        .s1_ves_shift    (s1_ves_shift),
        .s1_tip_x        (s1_tip_x),
        .s1_tip_y        (s1_tip_y),
        .p2_start        (p2_start),
        .s2_width        (s2_width),
        .s2_height       (s2_height),
        .s2_base         (s2_base),
        .s2_prev_base    (s2_prev_base),
        .s2_history      (s2_history),
        .s2_dev_thresh   (s2_dev_thresh),
        .s2_ves_gain     (s2_ves_gain),
        .s2_kbank        (s2_kbank),
        .ev_frame_done   (ev_frame_done),
        .ev_overrun      (ev_overrun),
        .ev_config_error (ev_config_error),
        .pass1_busy      (pass1_busy),
        .pass2_busy      (pass2_busy),
        .history         (history)
    );

endmodule
