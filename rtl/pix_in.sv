// ============================================================================
// pix_in.sv
// Pixel stream capture, frame checks and raw writes
// ============================================================================

module pix_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Detector stream
    input  logic        pix_tvalid,
    input  logic [15:0] pix_tdata,
    input  logic        pix_tuser,
    input  logic        pix_tlast,

    // Acceptance
    input  logic        can_accept,
    input  logic        can_restart,
    input  logic [10:0] s1_width,
    input  logic [10:0] s1_height,
    input  logic [8:0]  s1_base,
    input  logic        s1_parity,
    output logic        p1_start,
    output logic        drop_start,
    output logic        p1_abort,
    output logic        frame_error,
    output logic        raw_done,

    // Pass 1 pixel stream
    output logic        px_valid,
    output logic [13:0] px_data,
    output logic [9:0]  px_x,
    output logic [9:0]  px_y,
    output logic        px_first,
    output logic        px_last,

    // Raw frame write stream
    output logic        raw_valid,
    output logic [31:3] raw_addr,
    output logic [63:0] raw_data,
    output logic        raw_last,
    output logic        raw_parity
);

    // ------------------------------------------------------------------------
    // Input capture
    // ------------------------------------------------------------------------

    logic        in_valid;
    logic [13:0] in_data;
    logic        in_user;
    logic        in_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_user  <= 1'b0;
            in_last  <= 1'b0;
        end else begin
            in_valid <= pix_tvalid;
            in_user  <= pix_tuser;
            in_last  <= pix_tlast;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= pix_tdata[13:0];
    end

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        SKIP  = 2'd0,
        FRAME = 2'd1,
        DONE  = 2'd2
    } frame_state_t;

    frame_state_t state;
    logic [9:0]   col;
    logic [9:0]   row;

    logic in_frame;
    logic col_end;
    logic row_end;
    logic start_seen;
    logic start_ok;
    logic line_error;
    logic take_pixel;
    logic stray_pixel;

    assign in_frame    = (state == FRAME);
    assign col_end     = (col == s1_width[9:0] - 10'd1);
    assign row_end     = (row == s1_height[9:0] - 10'd1);
    assign start_seen  = in_valid && in_user;
    assign start_ok    = in_frame ? can_restart : can_accept;
    assign line_error  = in_valid && !in_user && in_frame && (in_last != col_end);
    assign take_pixel  = in_valid && !in_user && in_frame && !line_error;
    assign stray_pixel = in_valid && !in_user && (state == DONE);

    // A start with line end set can never be a legal frame
    assign p1_start    = start_seen && start_ok && !in_last;
    assign drop_start  = start_seen && !start_ok;
    assign p1_abort    = (start_seen && in_frame) || line_error;
    assign frame_error = p1_abort || stray_pixel || (start_seen && start_ok && in_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SKIP;
        end else if (p1_start) begin
            state <= FRAME;
        end else if (start_seen || line_error) begin
            state <= SKIP;
        end else if (take_pixel && col_end && row_end) begin
            state <= DONE;
        end
    end

    // Counters
    logic col_clk;
    logic row_clk;

    clock_gate u_col_gate (
        .clk     (clk),
        .en      (p1_start || take_pixel),
        .test_en (scan_mode),
        .gclk    (col_clk)
    );

    always_ff @(posedge col_clk or negedge rst_n) begin
        if (!rst_n) begin
            col <= 10'd0;
        end else if (p1_start) begin
            col <= 10'd1;
        end else if (col_end) begin
            col <= 10'd0;
        end else begin
            col <= col + 10'd1;
        end
    end

    clock_gate u_row_gate (
        .clk     (clk),
        .en      (p1_start || (take_pixel && col_end)),
        .test_en (scan_mode),
        .gclk    (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            row <= 10'd0;
        end else if (p1_start) begin
            row <= 10'd0;
        end else begin
            row <= row + 10'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pixel stream
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            px_valid <= 1'b0;
            px_first <= 1'b0;
            px_last  <= 1'b0;
        end else begin
            px_valid <= p1_start || take_pixel;
            px_first <= p1_start;
            px_last  <= take_pixel && col_end && row_end;
        end
    end

    always_ff @(posedge clk) begin
        px_data <= in_data;
        px_x    <= p1_start ? 10'd0 : col;
        px_y    <= p1_start ? 10'd0 : row;
    end

    // ------------------------------------------------------------------------
    // Raw beats, four pixels each
    // ------------------------------------------------------------------------

    logic [47:0] pack;
    logic        beat_full;
    logic        pack_clk;
    logic        beat_clk;

    assign beat_full = px_valid && (px_x[1:0] == 2'd3);

    clock_gate u_pack_gate (
        .clk     (clk),
        .en      (px_valid),
        .test_en (scan_mode),
        .gclk    (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
        pack <= {2'b00, px_data, pack[47:16]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_valid <= 1'b0;
            raw_done  <= 1'b0;
        end else begin
            raw_valid <= beat_full && !p1_abort;
            raw_done  <= beat_full && !p1_abort && px_last;
        end
    end

    clock_gate u_beat_gate (
        .clk     (clk),
        .en      (beat_full),
        .test_en (scan_mode),
        .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        raw_data   <= {2'b00, px_data, pack};
        raw_addr   <= {s1_base, 2'b00, px_y, px_x[9:2]};
        raw_last   <= (px_x[4:2] == 3'd7);
        raw_parity <= s1_parity;
    end

endmodule
