// ============================================================================
// bgest_decimate.sv
// 4x4 decimation, column sums and decimated-frame beats
// ============================================================================

module bgest_decimate (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Pixel stream and snapshot
    input  logic        px_valid,
    input  logic [13:0] px_data,
    input  logic [9:0]  px_x,
    input  logic [9:0]  px_y,
    input  logic        px_first,
    input  logic        px_last,
    input  logic        p1_abort,
    input  logic [10:5] s1_width,
    input  logic [10:2] s1_height,
    input  logic [8:0]  s1_base,
    input  logic [8:0]  s1_prev_base,
    input  logic        s1_parity,
    input  logic        s1_history,

    // Column-sum macro
    output logic        colsum_ce,
    output logic        colsum_we,
    output logic [7:0]  colsum_addr,
    output logic [31:0] colsum_wdata,
    input  logic [17:0] colsum_rdata,

    // Current band writes
    output logic        band_we,
    output logic        band_select,
    output logic [8:0]  band_addr,
    output logic [63:0] band_wdata,

    // Decimated-frame write stream
    output logic        dec_valid,
    output logic [31:3] dec_addr,
    output logic [63:0] dec_data,
    output logic        dec_last,
    output logic        dec_parity,

    // Frame at the output of the decimator
    output logic        in_pending,
    output logic        frame_begin,
    output logic        frame_abort,
    output logic        out_valid,
    output logic [4:0]  out_rows_done,
    output logic        out_first_band,
    output logic        out_history,
    output logic [8:0]  out_base,
    output logic [8:0]  out_prev_base,
    output logic        out_parity,
    output logic [10:5] out_width,
    output logic [10:2] out_height
);

    // ------------------------------------------------------------------------
    // Input frame
    // ------------------------------------------------------------------------

    // Pipeline entries carry the tag of their frame, so that an abort kills
    // only the entries of the aborted frame and not the tail of the one before.
    // An abort in the cycle of px_first ends the frame that starts there, which
    // is then never opened, so only an abort without px_first reaches the tags.
    logic in_tag;
    logic in_active;
    logic take_pixel;
    logic abort_open;

    assign take_pixel = px_valid && (px_first || in_active) && !p1_abort;
    assign abort_open = p1_abort && !px_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_tag     <= 1'b0;
            in_active  <= 1'b0;
            in_pending <= 1'b0;
        end else begin
            if (px_first && !p1_abort) begin
                in_tag     <= !in_tag;
                in_active  <= 1'b1;
                in_pending <= 1'b1;
            end else begin
                if (p1_abort || (take_pixel && px_last)) begin
                    in_active <= 1'b0;
                end
                if (frame_begin) begin
                    in_pending <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Horizontal sums of four pixels
    // ------------------------------------------------------------------------

    logic [15:0] row_sum;
    logic [15:0] row_sum_next;
    logic        row_sum_clk;

    assign row_sum_next = (px_x[1:0] == 2'd0) ? {2'b00, px_data} : row_sum + {2'b00, px_data};

    clock_gate u_row_sum_gate (
        .clk     (clk),
        .en      (take_pixel),
        .test_en (scan_mode),
        .gclk    (row_sum_clk)
    );

    always_ff @(posedge row_sum_clk) begin
        row_sum <= row_sum_next;
    end

    // ------------------------------------------------------------------------
    // Column-sum pipeline
    // ------------------------------------------------------------------------

    // Groups of four pixels end at least four cycles apart, so one group at a
    // time is in flight. Step 0 reads its column sum, step 2 adds, and step 3
    // writes the sum back or emits the decimated byte.
    logic [3:0]  step;
    logic        group_tag;
    logic        group_first;
    logic [1:0]  group_phase;
    logic [7:0]  group_column;
    logic [7:0]  group_row;
    logic [17:0] group_sum;
    logic        group_end;
    logic        group_killed;
    logic        group_clk;
    logic        group_sum_clk;

    assign group_end    = take_pixel && (px_x[1:0] == 2'd3);
    assign group_killed = abort_open && (group_tag == in_tag);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 4'd0;
        end else begin
            step <= {step[2:0] & {3{!group_killed}}, group_end};
        end
    end

    clock_gate u_group_gate (
        .clk     (clk),
        .en      (group_end),
        .test_en (scan_mode),
        .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
        group_tag    <= in_tag;
        group_first  <= (px_x[9:2] == 8'd0) && (px_y == 10'd0);
        group_phase  <= px_y[1:0];
        group_column <= px_x[9:2];
        group_row    <= px_y[9:2];
    end

    clock_gate u_group_sum_gate (
        .clk     (clk),
        .en      (group_end || step[2]),
        .test_en (scan_mode),
        .gclk    (group_sum_clk)
    );

    always_ff @(posedge group_sum_clk) begin
        if (group_end) begin
            group_sum <= {2'b00, row_sum_next};
        end else begin
            group_sum <= ((group_phase == 2'd0) ? 18'd0 : colsum_rdata) + group_sum;
        end
    end

    assign colsum_ce    = (step[0] && (group_phase != 2'd0)) || (step[3] && (group_phase != 2'd3));
    assign colsum_we    = step[3] && (group_phase != 2'd3);
    assign colsum_addr  = group_column;
    assign colsum_wdata = {14'd0, group_sum};

    // ------------------------------------------------------------------------
    // Output frame
    // ------------------------------------------------------------------------

    logic group_live;
    logic band_toggle;
    logic row_done;
    logic frame_clk;
    logic rows_done_clk;

    assign group_live  = step[3] && !group_killed;
    assign frame_begin = group_live && group_first;
    assign frame_abort = abort_open && !in_pending && out_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            band_toggle <= 1'b0;
        end else begin
            if (frame_begin) begin
                out_valid <= 1'b1;
            end else if (frame_abort) begin
                out_valid <= 1'b0;
            end

            // An aborted frame gives back the bands it had filled
            if (frame_abort) begin
                band_toggle <= out_first_band;
            end else if (row_done) begin
                band_toggle <= !band_toggle;
            end
        end
    end

    clock_gate u_frame_gate (
        .clk     (clk),
        .en      (frame_begin),
        .test_en (scan_mode),
        .gclk    (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_first_band <= 1'b0;
            out_history    <= 1'b0;
            out_base       <= 9'd0;
            out_prev_base  <= 9'd0;
            out_parity     <= 1'b0;
            out_width      <= 6'd0;
            out_height     <= 9'd0;
        end else begin
            out_first_band <= band_toggle;
            out_history    <= s1_history;
            out_base       <= s1_base;
            out_prev_base  <= s1_prev_base;
            out_parity     <= s1_parity;
            out_width      <= s1_width;
            out_height     <= s1_height;
        end
    end

    clock_gate u_rows_done_gate (
        .clk     (clk),
        .en      (frame_begin || (!frame_abort && row_done)),
        .test_en (scan_mode),
        .gclk    (rows_done_clk)
    );

    always_ff @(posedge rows_done_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_rows_done <= 5'd0;
        end else if (frame_begin) begin
            out_rows_done <= 5'd0;
        end else begin
            out_rows_done <= out_rows_done + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Beat assembly
    // ------------------------------------------------------------------------

    logic        beat_valid;
    logic        beat_tag;
    logic [63:0] beat_data;
    logic [4:0]  beat_word;
    logic [7:0]  beat_row;
    logic        beat_live;
    logic        row_end;
    logic        beat_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= group_live && (group_phase == 2'd3) && (group_column[2:0] == 3'd7);
        end
    end

    clock_gate u_beat_gate (
        .clk     (clk),
        .en      (step[3] && (group_phase == 2'd3)),
        .test_en (scan_mode),
        .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= {group_sum[17:10], beat_data[63:8]};
        beat_tag  <= group_tag;
        beat_word <= group_column[7:3];
        beat_row  <= group_row;
    end

    assign beat_live = beat_valid && !(abort_open && (beat_tag == in_tag));
    assign row_end   = ({1'b0, beat_word} == out_width - 6'd1);
    assign row_done  = beat_live && row_end && (beat_row[3:0] == 4'd15);

    // ------------------------------------------------------------------------
    // Stream and band outputs
    // ------------------------------------------------------------------------

    assign dec_valid  = beat_live;
    assign dec_addr   = {out_base, 1'b0, 2'b11, 4'b0000, beat_row, beat_word};
    assign dec_data   = beat_data;
    assign dec_last   = (beat_word[2:0] == 3'd7);
    assign dec_parity = out_parity;

    assign band_we     = beat_live;
    assign band_select = band_toggle;
    assign band_addr   = {beat_row[3:0], beat_word};
    assign band_wdata  = beat_data;

endmodule
