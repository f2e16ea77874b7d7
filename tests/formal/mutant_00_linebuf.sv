// ============================================================================
// mutant_00_linebuf.sv
// Miter of the line buffer control against its mutant
// ============================================================================

module mutant_00_linebuf (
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
    input  logic [3:0]  s1_ves_shift
);

    // ------------------------------------------------------------------------
    // Outputs of both copies
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic            kill;
        logic            kill_tag;
        logic [1:0][9:0] frame_last_x;
        logic [1:0][9:0] frame_last_y;
        logic [1:0][8:0] frame_base;
        logic [1:0]      frame_parity;
        logic [1:0][3:0] frame_shift;
        logic [9:0]      resume_x;
        logic [9:0]      resume_y;
        logic [5:0]      lb_ce;
        logic            lb_we;
        logic [8:0]      lb_addr;
        logic [31:0]     lb_wdata;
        logic            col_present;
        logic            col_valid;
        logic            col_tag;
        logic            col_first;
        logic            col_odd;
        logic [6:0][2:0] col_source;
        logic [5:0]      col_edge;
        logic [13:0]     col_pixel;
    } outputs_t;

    outputs_t original;
    outputs_t mutant;

    ridge_linebuf u_original (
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
        .kill         (original.kill),
        .kill_tag     (original.kill_tag),
        .frame_last_x (original.frame_last_x),
        .frame_last_y (original.frame_last_y),
        .frame_base   (original.frame_base),
        .frame_parity (original.frame_parity),
        .frame_shift  (original.frame_shift),
        .resume_x     (original.resume_x),
        .resume_y     (original.resume_y),
        .lb_ce        (original.lb_ce),
        .lb_we        (original.lb_we),
        .lb_addr      (original.lb_addr),
        .lb_wdata     (original.lb_wdata),
        .col_present  (original.col_present),
        .col_valid    (original.col_valid),
        .col_tag      (original.col_tag),
        .col_first    (original.col_first),
        .col_odd      (original.col_odd),
        .col_source   (original.col_source),
        .col_edge     (original.col_edge),
        .col_pixel    (original.col_pixel)
    );

    ridge_linebuf_mutant u_mutant (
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
        .kill         (mutant.kill),
        .kill_tag     (mutant.kill_tag),
        .frame_last_x (mutant.frame_last_x),
        .frame_last_y (mutant.frame_last_y),
        .frame_base   (mutant.frame_base),
        .frame_parity (mutant.frame_parity),
        .frame_shift  (mutant.frame_shift),
        .resume_x     (mutant.resume_x),
        .resume_y     (mutant.resume_y),
        .lb_ce        (mutant.lb_ce),
        .lb_we        (mutant.lb_we),
        .lb_addr      (mutant.lb_addr),
        .lb_wdata     (mutant.lb_wdata),
        .col_present  (mutant.col_present),
        .col_valid    (mutant.col_valid),
        .col_tag      (mutant.col_tag),
        .col_first    (mutant.col_first),
        .col_odd      (mutant.col_odd),
        .col_source   (mutant.col_source),
        .col_edge     (mutant.col_edge),
        .col_pixel    (mutant.col_pixel)
    );

    // ------------------------------------------------------------------------
    // Common start
    // ------------------------------------------------------------------------

    // Both copies start in reset with the clock low, and the flops without a
    // reset start with equal, otherwise free, values
    logic first;
    logic toggled;

    formal_clock u_clock (
        .clk     (clk),
        .first   (first),
        .toggled (toggled)
    );

    always_comb begin
        assume (toggled);
        if (first) begin
            assume (!clk);
            assume (!rst_n);
            assume (u_original.queue        == u_mutant.queue);
            assume (u_original.pair_low     == u_mutant.pair_low);
            assume (u_original.pending_row  == u_mutant.pending_row);
            assume (u_original.pending_addr == u_mutant.pending_addr);
            assume (u_original.pending_word == u_mutant.pending_word);
            assume (u_original.lb_word      == u_mutant.lb_word);
            assume (u_original.c1_tag       == u_mutant.c1_tag);
            assume (u_original.c1_first     == u_mutant.c1_first);
            assume (u_original.c1_odd       == u_mutant.c1_odd);
            assume (u_original.c1_ring      == u_mutant.c1_ring);
            assume (u_original.c1_top       == u_mutant.c1_top);
            assume (u_original.c1_bottom    == u_mutant.c1_bottom);
            assume (u_original.c1_edge      == u_mutant.c1_edge);
            assume (u_original.c1_pixel     == u_mutant.c1_pixel);
            assume (u_original.c2_tag       == u_mutant.c2_tag);
            assume (u_original.c2_first     == u_mutant.c2_first);
            assume (u_original.c2_odd       == u_mutant.c2_odd);
            assume (u_original.c2_source    == u_mutant.c2_source);
            assume (u_original.c2_edge      == u_mutant.c2_edge);
            assume (u_original.c2_pixel     == u_mutant.c2_pixel);
            assume (original.lb_addr      == mutant.lb_addr);
            assume (original.col_tag      == mutant.col_tag);
            assume (original.col_first    == mutant.col_first);
            assume (original.col_odd      == mutant.col_odd);
            assume (original.col_source   == mutant.col_source);
            assume (original.col_edge     == mutant.col_edge);
            assume (original.col_pixel    == mutant.col_pixel);
        end
    end

    // Scan mode opens every clock gate, so it is left out as in the other proofs
    always_comb begin
        assume (!scan_mode);
    end

    // ------------------------------------------------------------------------
    // Equal outputs
    // ------------------------------------------------------------------------

    always_comb begin
        assert (original == mutant);
    end

endmodule
