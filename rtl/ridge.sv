// ============================================================================
// ridge.sv
// Hessian ridge filter and vesselness writer
// ============================================================================

module ridge (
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
    input  logic        s1_parity,
    input  logic [3:0]  s1_ves_shift,

    output logic        vs_valid,
    output logic [7:0]  vs_data,
    output logic [9:0]  vs_x,
    output logic [9:0]  vs_y,
    output logic        vs_first,
    output logic        vs_last,

    output logic        ves_valid,
    output logic [31:3] ves_addr,
    output logic [63:0] ves_data,
    output logic        ves_last,
    output logic        ves_parity,
    output logic        ves_done
);

    // ------------------------------------------------------------------------
    // Line buffer control
    // ------------------------------------------------------------------------

    logic            kill;
    logic            kill_tag;
    logic [1:0][9:0] frame_last_x;
    logic [1:0][9:0] frame_last_y;
    logic [1:0][8:0] frame_base;
    logic [1:0]      frame_parity;
    logic [1:0][3:0] frame_shift;
    logic [9:0]      resume_x;
    logic [9:0]      resume_y;

    logic [5:0]       lb_ce;
    logic             lb_we;
    logic [8:0]       lb_addr;
    logic [31:0]      lb_wdata;
    logic [5:0][31:0] lb_rdata;

    logic             col_present;
    logic             col_valid;
    logic             col_tag;
    logic             col_first;
    logic             col_odd;
    logic [6:0][2:0]  col_source;
    logic [5:0]       col_edge;
    logic [13:0]      col_pixel;

    ridge_linebuf u_linebuf (
        .clk          (clk),
        .rst_n        (rst_n),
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
        .kill         (kill),
        .kill_tag     (kill_tag),
        .frame_last_x  (frame_last_x),
        .frame_last_y  (frame_last_y),
        .frame_base   (frame_base),
        .frame_parity (frame_parity),
        .frame_shift  (frame_shift),
        .resume_x     (resume_x),
        .resume_y     (resume_y),
        .lb_ce        (lb_ce),
        .lb_we        (lb_we),
        .lb_addr      (lb_addr),
        .lb_wdata     (lb_wdata),
        .col_present  (col_present),
        .col_valid    (col_valid),
        .col_tag      (col_tag),
        .col_first    (col_first),
        .col_odd      (col_odd),
        .col_source   (col_source),
        .col_edge     (col_edge),
        .col_pixel    (col_pixel)
    );

    // ------------------------------------------------------------------------
    // Line buffers
    // ------------------------------------------------------------------------

    sram_512x32 u_lb0 (
        .clk   (clk),
        .ce    (lb_ce[0]),
        .we    (lb_we),
        .addr  (lb_addr),
        .wdata (lb_wdata),
        .rdata (lb_rdata[0])
    );

    sram_512x32 u_lb1 (
        .clk   (clk),
        .ce    (lb_ce[1]),
        .we    (lb_we),
        .addr  (lb_addr),
        .wdata (lb_wdata),
        .rdata (lb_rdata[1])
    );

    sram_512x32 u_lb2 (
        .clk   (clk),
        .ce    (lb_ce[2]),
        .we    (lb_we),
        .addr  (lb_addr),
        .wdata (lb_wdata),
        .rdata (lb_rdata[2])
    );

    sram_512x32 u_lb3 (
        .clk   (clk),
        .ce    (lb_ce[3]),
        .we    (lb_we),
        .addr  (lb_addr),
        .wdata (lb_wdata),
        .rdata (lb_rdata[3])
    );

    sram_512x32 u_lb4 (
        .clk   (clk),
        .ce    (lb_ce[4]),
        .we    (lb_we),
        .addr  (lb_addr),
        .wdata (lb_wdata),
        .rdata (lb_rdata[4])
    );

    sram_512x32 u_lb5 (
        .clk   (clk),
        .ce    (lb_ce[5]),
        .we    (lb_we),
        .addr  (lb_addr),
        .wdata (lb_wdata),
        .rdata (lb_rdata[5])
    );

    // ------------------------------------------------------------------------
    // Vertical kernels
    // ------------------------------------------------------------------------

    logic               v_present;
    logic               v_valid;
    logic               v_tag;
    logic               v_first;
    logic [5:0]         v_edge;
    logic [19:0]        v_g;
    logic signed [17:2] v_d2_high;
    logic signed [18:0] v_d1;

    ridge_vert u_vert (
        .clk         (clk),
        .rst_n       (rst_n),
        .kill        (kill),
        .kill_tag    (kill_tag),
        .lb_rdata    (lb_rdata),
        .col_present (col_present),
        .col_valid   (col_valid),
        .col_tag     (col_tag),
        .col_first   (col_first),
        .col_odd     (col_odd),
        .col_source  (col_source),
        .col_edge    (col_edge),
        .col_pixel   (col_pixel),
        .v_present   (v_present),
        .v_valid     (v_valid),
        .v_tag       (v_tag),
        .v_first     (v_first),
        .v_edge      (v_edge),
        .v_g         (v_g),
        .v_d2_high   (v_d2_high),
        .v_d1        (v_d1)
    );

    // ------------------------------------------------------------------------
    // Horizontal kernels
    // ------------------------------------------------------------------------

    logic               h_valid;
    logic               h_tag;
    logic               h_first;
    logic signed [15:0] h_a;
    logic signed [15:0] h_b;
    logic signed [15:0] h_c;

    ridge_horiz u_horiz (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .kill      (kill),
        .kill_tag  (kill_tag),
        .v_present (v_present),
        .v_valid   (v_valid),
        .v_tag     (v_tag),
        .v_first   (v_first),
        .v_edge    (v_edge),
        .v_g       (v_g),
        .v_d2_high (v_d2_high),
        .v_d1      (v_d1),
        .h_valid   (h_valid),
        .h_tag     (h_tag),
        .h_first   (h_first),
        .h_a       (h_a),
        .h_b       (h_b),
        .h_c       (h_c)
    );

    // ------------------------------------------------------------------------
    // Eigenvalue terms and square root
    // ------------------------------------------------------------------------

    logic        e_valid;
    logic        e_tag;
    logic        e_first;
    logic [31:0] e_q;
    logic [15:0] e_sum;

    ridge_eigen u_eigen (
        .clk      (clk),
        .rst_n    (rst_n),
        .kill     (kill),
        .kill_tag (kill_tag),
        .h_valid  (h_valid),
        .h_tag    (h_tag),
        .h_first  (h_first),
        .h_a      (h_a),
        .h_b      (h_b),
        .h_c      (h_c),
        .e_valid  (e_valid),
        .e_tag    (e_tag),
        .e_first  (e_first),
        .e_q      (e_q),
        .e_sum    (e_sum)
    );

    logic        r_valid;
    logic        r_tag;
    logic        r_first;
    logic [15:0] r_root;
    logic [15:0] r_sum;

    ridge_isqrt #(
        .CARRY (17)
    ) u_isqrt (
        .clk       (clk),
        .rst_n     (rst_n),
        .kill      (kill),
        .kill_tag  (kill_tag),
        .in_valid  (e_valid),
        .in_tag    (e_tag),
        .in_q      (e_q),
        .in_carry  ({e_first, e_sum}),
        .out_valid (r_valid),
        .out_tag   (r_tag),
        .out_root  (r_root),
        .out_carry ({r_first, r_sum})
    );

    // ------------------------------------------------------------------------
    // Vesselness streams
    // ------------------------------------------------------------------------

    ridge_pack u_pack (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .kill         (kill),
        .kill_tag     (kill_tag),
        .frame_last_x  (frame_last_x),
        .frame_last_y  (frame_last_y),
        .frame_base   (frame_base),
        .frame_parity (frame_parity),
        .frame_shift  (frame_shift),
        .resume_x     (resume_x),
        .resume_y     (resume_y),
        .r_valid      (r_valid),
        .r_tag        (r_tag),
        .r_first      (r_first),
        .r_root       (r_root),
        .r_sum        (r_sum),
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

endmodule
