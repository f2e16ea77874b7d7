// ============================================================================
// devtrk_position.sv
// Tracked position, window origin and search limits
// ============================================================================

module devtrk_position (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        px_first,
    input  logic        p1_abort,
    input  logic        s1_history,
    input  logic [2:0]  width_in,
    input  logic [4:0]  height_in,
    input  logic [9:0]  s1_tip_x,
    input  logic [9:0]  s1_tip_y,

    input  logic        update,
    input  logic [5:0]  best_kx,
    input  logic [5:0]  best_ky,

    output logic [9:0]  pos_x,
    output logic [9:0]  pos_y,
    output logic [9:0]  origin_x,
    output logic [9:0]  origin_y,
    output logic [6:0]  cand_x,
    output logic [6:0]  cand_y,
    output logic [6:0]  tmpl_x,
    output logic [6:0]  tmpl_y,
    output logic [4:0]  kx_lo,
    output logic [5:0]  kx_hi,
    output logic [4:0]  ky_lo,
    output logic [5:0]  ky_hi
);

    // Widths and heights arrive in units of 256 and 64 pixels, the steps
    // of a legal geometry
    logic [2:0]  width_units;
    logic [4:0]  height_units;
    logic [10:0] width;
    logic [10:0] height;
    logic [9:0]  saved_x;
    logic [9:0]  saved_y;
    logic [9:0]  prev_origin_x;
    logic [9:0]  prev_origin_y;
    logic        setup_origin;

    // ------------------------------------------------------------------------
    // Shared clamp
    // ------------------------------------------------------------------------

    // The start position clamp(tip - 16, 0, W - 32) is taken in the cycle of
    // px_first, and the window origin clamp(P - 48, 0, W - 128) in the next.
    logic [10:0]        clamp_width;
    logic [10:0]        clamp_height;
    logic [9:0]         clamp_in_x;
    logic [9:0]         clamp_in_y;
    logic signed [11:0] clamp_low_x;
    logic signed [11:0] clamp_low_y;
    logic signed [11:0] clamp_max_x;
    logic signed [11:0] clamp_max_y;
    logic [9:0]         clamp_x;
    logic [9:0]         clamp_y;

    assign width        = {width_units, 8'd0};
    assign height       = {height_units, 6'd0};
    assign clamp_width  = px_first ? {width_in, 8'd0} : width;
    assign clamp_height = px_first ? {height_in, 6'd0} : height;
    assign clamp_in_x   = px_first ? s1_tip_x : pos_x;
    assign clamp_in_y   = px_first ? s1_tip_y : pos_y;
    assign clamp_low_x  = $signed({2'b00, clamp_in_x}) - (px_first ? 12'sd16 : 12'sd48);
    assign clamp_low_y  = $signed({2'b00, clamp_in_y}) - (px_first ? 12'sd16 : 12'sd48);
    assign clamp_max_x  = $signed({1'b0, clamp_width}) - (px_first ? 12'sd32 : 12'sd128);
    assign clamp_max_y  = $signed({1'b0, clamp_height}) - (px_first ? 12'sd32 : 12'sd128);

    always_comb begin
        if (clamp_low_x < 0) begin
            clamp_x = 10'd0;
        end else if (clamp_low_x > clamp_max_x) begin
            clamp_x = clamp_max_x[9:0];
        end else begin
            clamp_x = clamp_low_x[9:0];
        end

        if (clamp_low_y < 0) begin
            clamp_y = 10'd0;
        end else if (clamp_low_y > clamp_max_y) begin
            clamp_y = clamp_max_y[9:0];
        end else begin
            clamp_y = clamp_low_y[9:0];
        end
    end

    // ------------------------------------------------------------------------
    // Position after the match
    // ------------------------------------------------------------------------

    logic [9:0] match_x;
    logic [9:0] match_y;

    assign match_x = pos_x + {4'd0, best_kx} - 10'd24;
    assign match_y = pos_y + {4'd0, best_ky} - 10'd24;

    // ------------------------------------------------------------------------
    // Frame snapshot and state
    // ------------------------------------------------------------------------

    // An abort in the cycle of px_first ends the frame that starts there, so
    // position and origins keep their values. The abort of an older frame
    // comes a cycle earlier and has restored them already.
    logic       snapshot_clk;
    logic       prev_origin_clk;
    logic       position_clk;
    logic       origin_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_origin <= 1'b0;
        end else begin
            setup_origin <= px_first && !p1_abort;
        end
    end

    clock_gate u_snapshot_gate (
        .clk     (clk),
        .en      (px_first),
        .test_en (scan_mode),
        .gclk    (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            width_units  <= 3'd0;
            height_units <= 5'd0;
            saved_x      <= 10'd0;
            saved_y      <= 10'd0;
        end else begin
            width_units  <= width_in;
            height_units <= height_in;
            saved_x      <= pos_x;
            saved_y      <= pos_y;
        end
    end

    clock_gate u_prev_origin_gate (
        .clk     (clk),
        .en      (px_first && !p1_abort),
        .test_en (scan_mode),
        .gclk    (prev_origin_clk)
    );

    always_ff @(posedge prev_origin_clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_origin_x <= 10'd0;
            prev_origin_y <= 10'd0;
        end else begin
            prev_origin_x <= origin_x;
            prev_origin_y <= origin_y;
        end
    end

    clock_gate u_position_gate (
        .clk     (clk),
        .en      ((px_first != p1_abort) || update),
        .test_en (scan_mode),
        .gclk    (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            pos_x <= 10'd0;
            pos_y <= 10'd0;
        end else if (px_first) begin
            pos_x <= s1_history ? pos_x : clamp_x;
            pos_y <= s1_history ? pos_y : clamp_y;
        end else if (p1_abort) begin
            pos_x <= saved_x;
            pos_y <= saved_y;
        end else begin
            pos_x <= match_x;
            pos_y <= match_y;
        end
    end

    clock_gate u_origin_gate (
        .clk     (clk),
        .en      (!px_first && (p1_abort || setup_origin)),
        .test_en (scan_mode),
        .gclk    (origin_clk)
    );

    always_ff @(posedge origin_clk or negedge rst_n) begin
        if (!rst_n) begin
            origin_x <= 10'd0;
            origin_y <= 10'd0;
        end else if (p1_abort) begin
            origin_x <= prev_origin_x;
            origin_y <= prev_origin_y;
        end else begin
            origin_x <= clamp_x;
            origin_y <= clamp_y;
        end
    end

    // ------------------------------------------------------------------------
    // Match offsets and search limits
    // ------------------------------------------------------------------------

    // Position and origins hold still through a match
    assign cand_x = pos_x[6:0] - origin_x[6:0];
    assign cand_y = pos_y[6:0] - origin_y[6:0];
    assign tmpl_x = pos_x[6:0] - prev_origin_x[6:0];
    assign tmpl_y = pos_y[6:0] - prev_origin_y[6:0];

    logic signed [12:0] room_x;
    logic signed [12:0] room_y;

    assign room_x = $signed({2'b00, width}) - $signed({3'b000, pos_x}) - 13'sd8;
    assign room_y = $signed({2'b00, height}) - $signed({3'b000, pos_y}) - 13'sd8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kx_lo <= 5'd0;
            ky_lo <= 5'd0;
            kx_hi <= 6'd0;
            ky_hi <= 6'd0;
        end else begin
            kx_lo <= (pos_x < 10'd24) ? 5'(10'd24 - pos_x) : 5'd0;
            ky_lo <= (pos_y < 10'd24) ? 5'(10'd24 - pos_y) : 5'd0;
            kx_hi <= (room_x > 13'sd48) ? 6'd48 : room_x[5:0];
            ky_hi <= (room_y > 13'sd48) ? 6'd48 : room_y[5:0];
        end
    end

endmodule
