// ============================================================================
// mutant_04_vectors.sv
// Miter of the tile vector decode against its mutant
// ============================================================================

module mutant_04_vectors (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        start,
    input  logic        history,
    input  logic [8:0]  base,
    input  logic [9:0]  x_last,
    input  logic [9:0]  y_last,
    input  logic [3:0]  cursor_row,
    input  logic [3:0]  request_row,
    input  logic        req_ready,
    input  logic        rd_valid,
    input  logic [63:0] rd_data
);

    // ------------------------------------------------------------------------
    // Outputs of both copies
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic             req_valid;
        logic [31:3]      req_addr;
        logic [2:0]       req_len;
        logic             rd_ready;
        logic [15:0][3:0] vec_mx;
        logic [15:0][3:0] vec_my;
        logic [1:0][3:0]  edge_first_mx;
        logic [1:0][3:0]  edge_final_mx;
        logic [4:0]       rows_loaded;
        logic             record_ok;
        logic [7:0]       ddx;
        logic [7:0]       ddy;
        logic [9:0]       win_x;
        logic [9:0]       win_y;
        logic [9:0]       win_x_last;
        logic [9:0]       win_y_last;
        logic [7:0]       device_first_beat;
        logic [7:0]       device_final_beat;
    } outputs_t;

    outputs_t original;
    outputs_t mutant;

    blend_vectors u_original (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_mode         (scan_mode),
        .start             (start),
        .history           (history),
        .base              (base),
        .x_last            (x_last),
        .y_last            (y_last),
        .cursor_row        (cursor_row),
        .request_row       (request_row),
        .req_valid         (original.req_valid),
        .req_addr          (original.req_addr),
        .req_len           (original.req_len),
        .req_ready         (req_ready),
        .rd_valid          (rd_valid),
        .rd_data           (rd_data),
        .rd_ready          (original.rd_ready),
        .vec_mx            (original.vec_mx),
        .vec_my            (original.vec_my),
        .edge_first_mx     (original.edge_first_mx),
        .edge_final_mx     (original.edge_final_mx),
        .rows_loaded       (original.rows_loaded),
        .record_ok         (original.record_ok),
        .ddx               (original.ddx),
        .ddy               (original.ddy),
        .win_x             (original.win_x),
        .win_y             (original.win_y),
        .win_x_last        (original.win_x_last),
        .win_y_last        (original.win_y_last),
        .device_first_beat (original.device_first_beat),
        .device_final_beat (original.device_final_beat)
    );

    blend_vectors_mutant u_mutant (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_mode         (scan_mode),
        .start             (start),
        .history           (history),
        .base              (base),
        .x_last            (x_last),
        .y_last            (y_last),
        .cursor_row        (cursor_row),
        .request_row       (request_row),
        .req_valid         (mutant.req_valid),
        .req_addr          (mutant.req_addr),
        .req_len           (mutant.req_len),
        .req_ready         (req_ready),
        .rd_valid          (rd_valid),
        .rd_data           (rd_data),
        .rd_ready          (mutant.rd_ready),
        .vec_mx            (mutant.vec_mx),
        .vec_my            (mutant.vec_my),
        .edge_first_mx     (mutant.edge_first_mx),
        .edge_final_mx     (mutant.edge_final_mx),
        .rows_loaded       (mutant.rows_loaded),
        .record_ok         (mutant.record_ok),
        .ddx               (mutant.ddx),
        .ddy               (mutant.ddy),
        .win_x             (mutant.win_x),
        .win_y             (mutant.win_y),
        .win_x_last        (mutant.win_x_last),
        .win_y_last        (mutant.win_y_last),
        .device_first_beat (mutant.device_first_beat),
        .device_final_beat (mutant.device_final_beat)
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
            assume (u_original.g_slot[0].slot == u_mutant.g_slot[0].slot);
            assume (u_original.g_slot[1].slot == u_mutant.g_slot[1].slot);
            assume (u_original.g_slot[2].slot == u_mutant.g_slot[2].slot);
            assume (u_original.g_slot[3].slot == u_mutant.g_slot[3].slot);
            assume (u_original.g_slot[4].slot == u_mutant.g_slot[4].slot);
            assume (u_original.g_slot[5].slot == u_mutant.g_slot[5].slot);
            assume (u_original.g_slot[6].slot == u_mutant.g_slot[6].slot);
            assume (u_original.g_slot[7].slot == u_mutant.g_slot[7].slot);
            assume (original.edge_first_mx     == mutant.edge_first_mx);
            assume (original.edge_final_mx     == mutant.edge_final_mx);
            assume (original.ddx               == mutant.ddx);
            assume (original.ddy               == mutant.ddy);
            assume (original.win_x             == mutant.win_x);
            assume (original.win_y             == mutant.win_y);
            assume (original.win_x_last        == mutant.win_x_last);
            assume (original.win_y_last        == mutant.win_y_last);
            assume (original.device_first_beat == mutant.device_first_beat);
            assume (original.device_final_beat == mutant.device_final_beat);
        end
    end

    // ------------------------------------------------------------------------
    // Equal outputs
    // ------------------------------------------------------------------------

    always_comb begin
        assert (original == mutant);
    end

endmodule
