// ============================================================================
// bgest_control.sv
// Frame context and tile-row sequencing of the match
// ============================================================================

module bgest_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        px_first,
    input  logic        prev_p1_acked,

    // Frame at the output of the decimator
    input  logic        in_pending,
    input  logic        frame_begin,
    input  logic        frame_abort,
    input  logic        out_valid,
    input  logic [4:0]  out_rows_done,
    input  logic        out_first_band,
    input  logic        out_history,
    input  logic [8:0]  out_base,
    input  logic [8:0]  out_prev_base,
    input  logic        out_parity,
    input  logic [10:5] out_width,
    input  logic [10:2] out_height,

    // Band context
    output logic        band_take,
    output logic        band_abort,
    output logic        load_enable,
    output logic [8:0]  band_base,
    output logic [8:0]  band_prev_base,
    output logic        band_parity,
    output logic [10:5] band_width,
    output logic [10:2] band_height,
    output logic        cur_band,
    output logic [4:0]  match_row,
    input  logic [8:0]  loaded_rows,

    // Current-band writes of the decimator
    input  logic        band_we,
    input  logic        band_select,

    // Row sequencing
    output logic        match_start,
    output logic        zero_row,
    output logic        lane_enable,
    input  logic        reads_done,
    input  logic        row_written,
    output logic        bgest_done,

    // Late search band
    output logic        late_frame,
    output logic        late_event,
    output logic        run_stop
);

    localparam logic [2:0] IDLE  = 3'd0;
    localparam logic [2:0] WAIT  = 3'd1;
    localparam logic [2:0] RUN   = 3'd2;
    localparam logic [2:0] DRAIN = 3'd3;
    localparam logic [2:0] ZERO  = 3'd4;

    logic [2:0] state;
    logic       band_history;
    logic       out_taken;
    logic       band_is_out;
    logic       band_current;
    logic       band_acked;
    logic       band_clk;

    // ------------------------------------------------------------------------
    // Frame hand-over
    // ------------------------------------------------------------------------

    assign band_take  = (state == IDLE) && out_valid && !out_taken && !frame_abort;
    assign band_abort = (state != IDLE) && band_is_out && frame_abort;

    // Loads may start once prev_p1_acked is seen while the band frame is the
    // current one, or once a later frame is accepted, which implies the same.
    // The flag is kept because prev_p1_acked moves on with the next frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_taken    <= 1'b0;
            band_is_out  <= 1'b0;
            band_current <= 1'b0;
            band_acked   <= 1'b0;
        end else begin
            if (frame_begin) begin
                out_taken   <= 1'b0;
                band_is_out <= 1'b0;
            end else if (band_take) begin
                out_taken   <= 1'b1;
                band_is_out <= 1'b1;
            end

            if (band_take) begin
                band_current <= !(in_pending || px_first);
                band_acked   <= in_pending || px_first;
            end else begin
                if (px_first) begin
                    band_current <= 1'b0;
                end
                if ((band_current && prev_p1_acked) || (px_first && (state != IDLE))) begin
                    band_acked <= 1'b1;
                end
            end
        end
    end

    clock_gate u_band_gate (
        .clk     (clk),
        .en      (band_take),
        .test_en (scan_mode),
        .gclk    (band_clk)
    );

    always_ff @(posedge band_clk or negedge rst_n) begin
        if (!rst_n) begin
            band_history   <= 1'b0;
            band_base      <= 9'd0;
            band_prev_base <= 9'd0;
            band_parity    <= 1'b0;
            band_width     <= 6'd0;
            band_height    <= 9'd0;
        end else begin
            band_history   <= out_history;
            band_base      <= out_base;
            band_prev_base <= out_prev_base;
            band_parity    <= out_parity;
            band_width     <= out_width;
            band_height    <= out_height;
        end
    end

    assign load_enable = (state != IDLE) && band_history && band_acked && !late_frame;

    // ------------------------------------------------------------------------
    // Tile rows
    // ------------------------------------------------------------------------

    // Row m needs band rows up to 16m + 19
    logic [4:0] tile_rows;
    logic [4:0] rows_ready;
    logic [8:0] rows_needed;
    logic       row_ready;
    logic       band_ready;
    logic       last_row;

    assign tile_rows   = band_height[10:6];
    assign rows_ready  = band_is_out ? out_rows_done : tile_rows;
    assign rows_needed = ({match_row, 4'b0000} + 9'd20 < band_height) ? {match_row, 4'b0000} + 9'd20 : band_height;
    assign row_ready   = (match_row < rows_ready);
    assign band_ready  = (loaded_rows >= rows_needed);
    assign last_row    = (match_row == tile_rows - 5'd1);

    // ------------------------------------------------------------------------
    // Late search band
    // ------------------------------------------------------------------------

    // After a row is complete, the next write into its current-band macro is
    // the row two later. If the match of the row has not started or is still
    // reading, the search band came too late, and the rest of the frame takes
    // zero vectors, because the match would read overwritten pixels.
    logic band_overwrite;

    assign band_overwrite = band_we && (band_select == cur_band) && band_history && !late_frame
                         && (((state == WAIT) && row_ready) || ((state == RUN) && !reads_done));

    // A match under way stops at once, so that the next frame's band is not
    // held up by a row whose vectors are zero anyway
    assign run_stop = late_event && (state == RUN);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_frame <= 1'b0;
            late_event <= 1'b0;
        end else begin
            late_event <= band_overwrite && !band_abort;
            if (band_take || band_abort) begin
                late_frame <= 1'b0;
            end else if (band_overwrite) begin
                late_frame <= 1'b1;
            end
        end
    end

    // A zero row leaves as eight beats back to back, and the vector buffer of
    // the AXI master holds one burst. A zero row therefore waits 512 cycles
    // after the row before it, so that after a late band, when several rows
    // are ready at once, no vector beat is lost.
    logic [8:0] row_gap;
    logic       gap_done;
    logic       row_gap_clk;

    assign gap_done = (row_gap == 9'd0);

    clock_gate u_row_gap_gate (
        .clk     (clk),
        .en      (row_written || !gap_done),
        .test_en (scan_mode),
        .gclk    (row_gap_clk)
    );

    always_ff @(posedge row_gap_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_gap <= 9'd0;
        end else if (row_written) begin
            row_gap <= 9'd511;
        end else begin
            row_gap <= row_gap - 9'd1;
        end
    end

    logic match_row_load;
    logic match_row_clk;

    assign match_row_load = !band_abort && (band_take || ((state == RUN) && (reads_done || run_stop))
                                            || ((state == ZERO) && row_written));

    clock_gate u_match_row_gate (
        .clk     (clk),
        .en      (match_row_load),
        .test_en (scan_mode),
        .gclk    (match_row_clk)
    );

    always_ff @(posedge match_row_clk or negedge rst_n) begin
        if (!rst_n) begin
            match_row <= 5'd0;
        end else if (band_take) begin
            match_row <= 5'd0;
        end else begin
            match_row <= match_row + 5'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            cur_band    <= 1'b0;
            match_start <= 1'b0;
            zero_row    <= 1'b0;
            lane_enable <= 1'b0;
            bgest_done  <= 1'b0;
        end else begin
            match_start <= 1'b0;
            zero_row    <= 1'b0;
            bgest_done  <= 1'b0;
            if (band_abort) begin
                state       <= IDLE;
                lane_enable <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (band_take) begin
                            state    <= WAIT;
                            cur_band <= out_first_band;
                        end
                    end
                    WAIT: begin
                        if (row_ready && (!band_history || late_frame || band_overwrite)) begin
                            if (gap_done) begin
                                state    <= ZERO;
                                zero_row <= 1'b1;
                            end
                        end else if (row_ready && band_ready) begin
                            state       <= RUN;
                            match_start <= 1'b1;
                            lane_enable <= 1'b1;
                        end
                    end
                    RUN: begin
                        if (reads_done || run_stop) begin
                            state <= DRAIN;
                        end
                    end
                    DRAIN: begin
                        if (row_written) begin
                            cur_band    <= !cur_band;
                            lane_enable <= 1'b0;
                            if (match_row == tile_rows) begin
                                state      <= IDLE;
                                bgest_done <= 1'b1;
                            end else begin
                                state <= WAIT;
                            end
                        end
                    end
                    ZERO: begin
                        if (row_written) begin
                            cur_band <= !cur_band;
                            if (last_row) begin
                                state      <= IDLE;
                                bgest_done <= 1'b1;
                            end else begin
                                state <= WAIT;
                            end
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
