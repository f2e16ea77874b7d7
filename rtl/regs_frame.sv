// ============================================================================
// regs_frame.sv
// Frame acceptance, snapshots and pass sequencing
// ============================================================================

module regs_frame (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Control and committed configuration
    input  logic        enable,
    input  logic        hist_clear,
    input  logic [10:0] cm_width,
    input  logic [10:0] cm_height,
    input  logic [8:0]  cm_base0,
    input  logic [8:0]  cm_base1,
    input  logic [9:0]  cm_tip_x,
    input  logic [9:0]  cm_tip_y,
    input  logic [3:0]  cm_ves_shift,
    input  logic [7:0]  cm_dev_thresh,
    input  logic [7:0]  cm_ves_gain,
    input  logic        cm_kbank,

    // Frame events
    output logic        can_accept,
    output logic        can_restart,
    input  logic        p1_start,
    input  logic        drop_start,
    input  logic        p1_abort,
    input  logic        raw_done,
    input  logic        ves_done,
    input  logic        bgest_done,
    input  logic        match_done,
    input  logic        match_busy,
    input  logic        p2_done,
    input  logic [1:0]  p1_wr_busy,
    input  logic        p2_wr_busy,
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

    // Status
    output logic        ev_frame_done,
    output logic        ev_overrun,
    output logic        ev_config_error,
    output logic        pass1_busy,
    output logic        pass2_busy,
    output logic        history
);

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------

    logic       geom_ok;
    logic       width_ok;
    logic       height_ok;
    logic [1:0] used;
    logic       next_parity;
    logic       cur_parity;
    logic       restart;
    logic       fresh_start;
    logic       abort_only;
    logic       new_parity;

    assign width_ok    = (cm_width[7:0] == 8'd0) && (cm_width[10:8] != 3'd0)
                      && (!cm_width[10] || (cm_width[9:8] == 2'd0));
    assign height_ok   = (cm_height[5:0] == 6'd0) && (cm_height[10:6] >= 5'd2)
                      && (!cm_height[10] || (cm_height[9:6] == 4'd0));
    assign geom_ok     = width_ok && height_ok;

    assign can_accept  = enable && geom_ok && !used[next_parity] && !match_busy;
    assign can_restart = enable && geom_ok;

    assign restart     = p1_start && p1_abort;
    assign fresh_start = p1_start && !p1_abort;
    assign abort_only  = p1_abort && !p1_start;
    assign new_parity  = restart ? cur_parity : next_parity;

    assign ev_overrun      = drop_start && enable && geom_ok;
    assign ev_config_error = drop_start && enable && !geom_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_parity <= 1'b0;
            cur_parity  <= 1'b1;
        end else if (p1_start) begin
            cur_parity  <= new_parity;
            next_parity <= !new_parity;
        end else if (abort_only) begin
            next_parity <= cur_parity;
        end
    end

    // ------------------------------------------------------------------------
    // History
    // ------------------------------------------------------------------------

    logic hist_ok;
    logic hist_saved;
    logic hist_new;

    // A restart takes the history from before the aborted frame
    assign hist_new = restart ? hist_saved : hist_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_ok    <= 1'b0;
            hist_saved <= 1'b0;
        end else if (hist_clear) begin
            hist_ok    <= 1'b0;
            hist_saved <= 1'b0;
        end else if (fresh_start) begin
            hist_ok    <= 1'b1;
            hist_saved <= hist_ok;
        end else if (restart) begin
            hist_ok    <= 1'b1;
        end else if (abort_only) begin
            hist_ok    <= hist_saved;
        end
    end

    assign history = hist_ok;

    // ------------------------------------------------------------------------
    // Snapshots, one for each parity
    // ------------------------------------------------------------------------

    logic [1:0][10:0]  snap_width;
    logic [1:0][10:0]  snap_height;
    logic [1:0][8:0]   snap_base;
    logic [1:0][8:0]   snap_prev_base;
    logic [1:0]        snap_history;
    logic [1:0][3:0]   snap_ves_shift;
    logic [1:0][9:0]   snap_tip_x;
    logic [1:0][9:0]   snap_tip_y;
    logic [1:0][7:0]   snap_dev_thresh;
    logic [1:0][7:0]   snap_ves_gain;
    logic [1:0]        snap_kbank;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic snap_clk;

        clock_gate u_snap_gate (
            .clk     (clk),
            .en      (p1_start && (new_parity == 1'(slot))),
            .test_en (scan_mode),
            .gclk    (snap_clk)
        );

        always_ff @(posedge snap_clk or negedge rst_n) begin
            if (!rst_n) begin
                snap_width[slot]      <= 11'd0;
                snap_height[slot]     <= 11'd0;
                snap_base[slot]       <= 9'd0;
                snap_prev_base[slot]  <= 9'd0;
                snap_history[slot]    <= 1'b0;
                snap_ves_shift[slot]  <= 4'd0;
                snap_tip_x[slot]      <= 10'd0;
                snap_tip_y[slot]      <= 10'd0;
                snap_dev_thresh[slot] <= 8'd0;
                snap_ves_gain[slot]   <= 8'd0;
                snap_kbank[slot]      <= 1'b0;
            end else begin
                snap_width[slot]      <= cm_width;
                snap_height[slot]     <= cm_height;
                snap_base[slot]       <= new_parity ? cm_base1 : cm_base0;
                snap_prev_base[slot]  <= new_parity ? cm_base0 : cm_base1;
                snap_history[slot]    <= hist_new;
                snap_ves_shift[slot]  <= cm_ves_shift;
                snap_tip_x[slot]      <= cm_tip_x;
                snap_tip_y[slot]      <= cm_tip_y;
                snap_dev_thresh[slot] <= cm_dev_thresh;
                snap_ves_gain[slot]   <= cm_ves_gain;
                snap_kbank[slot]      <= cm_kbank;
            end
        end
    end

    assign s1_parity    = cur_parity;
    assign s1_width     = snap_width[cur_parity];
    assign s1_height    = snap_height[cur_parity];
    assign s1_base      = snap_base[cur_parity];
    assign s1_prev_base = snap_prev_base[cur_parity];
    assign s1_history   = snap_history[cur_parity];
    assign s1_ves_shift = snap_ves_shift[cur_parity];
    assign s1_tip_x     = snap_tip_x[cur_parity];
    assign s1_tip_y     = snap_tip_y[cur_parity];

    // ------------------------------------------------------------------------
    // Frame slots
    // ------------------------------------------------------------------------

    logic [1:0] got_raw;
    logic [1:0] got_ves;
    logic [1:0] got_bgest;
    logic [1:0] got_match;
    logic [1:0] p1_end;
    logic [1:0] match_end;
    logic [1:0] in_p2;
    logic [1:0] got_p2;
    logic       oldest;
    logic       p2_next;
    logic       raw_slot;
    logic       ves_slot;
    logic       bgest_slot;
    logic       match_slot;
    logic       p2_go;
    logic       p2_free;

    // Done pulses come in frame order, so each goes to the oldest slot still without one
    assign raw_slot   = (used[oldest] && !got_raw[oldest])   ? oldest : !oldest;
    assign ves_slot   = (used[oldest] && !got_ves[oldest])   ? oldest : !oldest;
    assign bgest_slot = (used[oldest] && !got_bgest[oldest]) ? oldest : !oldest;
    assign match_slot = (used[oldest] && !got_match[oldest]) ? oldest : !oldest;

    assign p2_go   = used[p2_next] && p1_end[p2_next] && match_end[p2_next] && !in_p2[p2_next];
    assign p2_free = in_p2[p2_next] && got_p2[p2_next] && !p2_wr_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used      <= 2'b00;
            got_raw   <= 2'b00;
            got_ves   <= 2'b00;
            got_bgest <= 2'b00;
            got_match <= 2'b00;
            p1_end    <= 2'b00;
            match_end <= 2'b00;
            in_p2     <= 2'b00;
            got_p2    <= 2'b00;
            oldest    <= 1'b0;
            p2_next   <= 1'b0;
        end else begin
            for (int slot = 0; slot < 2; slot++) begin
                if (used[slot] && got_raw[slot] && got_ves[slot] && got_bgest[slot]
                    && !p1_wr_busy[slot]) begin
                    p1_end[slot] <= 1'b1;
                end
                if (used[slot] && got_match[slot] && !p1_wr_busy[slot]) begin
                    match_end[slot] <= 1'b1;
                end
            end

            if (raw_done) begin
                got_raw[raw_slot] <= 1'b1;
            end
            if (ves_done) begin
                got_ves[ves_slot] <= 1'b1;
            end
            if (bgest_done) begin
                got_bgest[bgest_slot] <= 1'b1;
            end
            if (match_done) begin
                got_match[match_slot] <= 1'b1;
            end
            if (p2_done) begin
                got_p2[p2_next] <= 1'b1;
            end

            if (p2_go) begin
                in_p2[p2_next] <= 1'b1;
            end

            if (p2_free) begin
                used[p2_next]  <= 1'b0;
                in_p2[p2_next] <= 1'b0;
                p2_next        <= !p2_next;
                if (used[!p2_next]) begin
                    oldest <= !p2_next;
                end
            end

            if (abort_only) begin
                used[cur_parity] <= 1'b0;
                if (used[!cur_parity]) begin
                    oldest <= !cur_parity;
                end
            end

            if (p1_start) begin
                used[new_parity]      <= 1'b1;
                got_raw[new_parity]   <= 1'b0;
                got_ves[new_parity]   <= 1'b0;
                got_bgest[new_parity] <= 1'b0;
                got_match[new_parity] <= 1'b0;
                p1_end[new_parity]    <= 1'b0;
                match_end[new_parity] <= 1'b0;
                in_p2[new_parity]     <= 1'b0;
                got_p2[new_parity]    <= 1'b0;
                if (!used[!new_parity] || (p2_free && (p2_next == !new_parity))) begin
                    oldest <= new_parity;
                end
            end
        end
    end

    assign prev_p1_acked = !used[!cur_parity] || p1_end[!cur_parity];
    assign pass1_busy    = |(used & ~p1_end);
    assign pass2_busy    = |in_p2;

    // ------------------------------------------------------------------------
    // Pass 2 start and frame done
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_start      <= 1'b0;
            ev_frame_done <= 1'b0;
        end else begin
            p2_start      <= p2_go;
            ev_frame_done <= p2_free;
        end
    end

    assign s2_width      = snap_width[p2_next];
    assign s2_height     = snap_height[p2_next];
    assign s2_base       = snap_base[p2_next];
    assign s2_prev_base  = snap_prev_base[p2_next];
    assign s2_history    = snap_history[p2_next];
    assign s2_dev_thresh = snap_dev_thresh[p2_next];
    assign s2_ves_gain   = snap_ves_gain[p2_next];
    assign s2_kbank      = snap_kbank[p2_next];

endmodule
