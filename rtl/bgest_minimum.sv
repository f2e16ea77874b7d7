// ============================================================================
// bgest_minimum.sv
// Minimum search over the lane sums and tile vector beats
// ============================================================================

module bgest_minimum (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,

    // Row context
    input  logic         start,
    input  logic         zero_row,
    input  logic         abort,
    input  logic [3:0]   match_row,
    input  logic [4:0]   tile_rows,
    input  logic [4:0]   tiles,
    input  logic [8:0]   base,
    input  logic         parity,
    input  logic         late,
    input  logic         stop,

    // Lane sums, lane 0 (dx = -4) first
    input  logic         compare,
    input  logic [3:0]   lane,
    input  logic [15:0]  lane_sum,

    // Tile vector write stream
    output logic         vec_valid,
    output logic [31:3]  vec_addr,
    output logic [63:0]  vec_data,
    output logic         vec_last,
    output logic         vec_parity,
    output logic         row_written
);

    // ------------------------------------------------------------------------
    // Serial compare
    // ------------------------------------------------------------------------

    logic [3:0]  compare_pass;
    logic [3:0]  compare_tile;
    logic        tile_end;
    logic        pass_usable;
    logic        lane_usable;
    logic        candidate;
    logic        tile_done;
    logic [3:0]  row_index;
    logic        found;
    logic [15:0] best_sum;
    logic [3:0]  best_lane;
    logic [3:0]  best_pass;
    logic        halted;
    logic        restart;
    logic        pass_done;
    logic        row_index_clk;
    logic        pass_clk;
    logic        tile_clk;
    logic        best_clk;

    assign tile_end = ({1'b0, compare_tile} == tiles - 5'd1);

    // Candidates inside the frame
    assign pass_usable = !((row_index == 4'd0) && (compare_pass < 4'd4))
                      && !(({1'b0, row_index} == tile_rows - 5'd1) && (compare_pass > 4'd4));
    assign lane_usable = !((compare_tile == 4'd0) && (lane < 4'd4))
                      && !(tile_end && (lane > 4'd4));
    assign candidate   = compare && pass_usable && lane_usable
                      && (!found || (lane_sum < best_sum));

    // Pass and tile counts
    assign restart   = abort || start || zero_row;
    assign pass_done = compare && (lane == 4'd8) && !halted && !stop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_done <= 1'b0;
            found     <= 1'b0;
        end else if (restart) begin
            tile_done <= 1'b0;
            found     <= 1'b0;
        end else begin
            tile_done <= 1'b0;
            if (pass_done && (compare_pass == 4'd8)) begin
                tile_done <= 1'b1;
            end
            if (candidate) begin
                found <= 1'b1;
            end else if (tile_done) begin
                found <= 1'b0;
            end
        end
    end

    clock_gate u_row_index_gate (
        .clk     (clk),
        .en      (restart),
        .test_en (scan_mode),
        .gclk    (row_index_clk)
    );

    always_ff @(posedge row_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_index <= 4'd0;
        end else begin
            row_index <= match_row;
        end
    end

    clock_gate u_pass_gate (
        .clk     (clk),
        .en      (restart || pass_done),
        .test_en (scan_mode),
        .gclk    (pass_clk)
    );

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_pass <= 4'd0;
        end else if (restart) begin
            compare_pass <= 4'd0;
        end else if (compare_pass == 4'd8) begin
            compare_pass <= 4'd0;
        end else begin
            compare_pass <= compare_pass + 4'd1;
        end
    end

    clock_gate u_tile_gate (
        .clk     (clk),
        .en      (restart || tile_done),
        .test_en (scan_mode),
        .gclk    (tile_clk)
    );

    always_ff @(posedge tile_clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_tile <= 4'd0;
        end else if (restart) begin
            compare_tile <= 4'd0;
        end else begin
            compare_tile <= compare_tile + 4'd1;
        end
    end

    // A stopped row takes no more tiles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            halted <= 1'b0;
        end else if (abort || start || zero_row) begin
            halted <= 1'b0;
        end else if (stop) begin
            halted <= 1'b1;
        end
    end

    clock_gate u_best_gate (
        .clk     (clk),
        .en      (candidate),
        .test_en (scan_mode),
        .gclk    (best_clk)
    );

    always_ff @(posedge best_clk) begin
        best_sum  <= lane_sum;
        best_lane <= lane;
        best_pass <= compare_pass;
    end

    // ------------------------------------------------------------------------
    // Vector beats
    // ------------------------------------------------------------------------

    // Tile 2k waits for tile 2k + 1 and the two leave as beat k. Beats past the
    // frame's last tile, and every beat of a row without history or after a
    // late search band, carry zero. A stopped row fills its remaining beats.
    logic        beat_valid;
    logic [2:0]  beat;
    logic        filling;
    logic [2:0]  fill_beat;
    logic [7:0]  even_vector;
    logic [31:0] vector_pair;
    logic [3:0]  best_dx;
    logic [3:0]  best_dy;
    logic [3:0]  even_dx;
    logic [3:0]  even_dy;
    logic        pair_done;
    logic        even_vector_clk;
    logic        vector_pair_clk;

    assign best_dx   = best_lane - 4'd4;
    assign best_dy   = best_pass - 4'd4;
    assign even_dx   = even_vector[3:0];
    assign even_dy   = even_vector[7:4];
    assign pair_done = tile_done && compare_tile[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid  <= 1'b0;
            beat        <= 3'd0;
            filling     <= 1'b0;
            fill_beat   <= 3'd0;
            row_written <= 1'b0;
        end else if (abort) begin
            beat_valid  <= 1'b0;
            filling     <= 1'b0;
            row_written <= 1'b0;
        end else begin
            beat_valid  <= 1'b0;
            row_written <= 1'b0;
            if (zero_row) begin
                filling   <= 1'b1;
                fill_beat <= 3'd0;
            end else if (pair_done) begin
                beat_valid <= 1'b1;
                beat       <= compare_tile[3:1];
                if (tile_end) begin
                    if (tiles[4]) begin
                        row_written <= 1'b1;
                    end else begin
                        filling   <= 1'b1;
                        fill_beat <= tiles[3:1];
                    end
                end else if (stop) begin
                    filling   <= 1'b1;
                    fill_beat <= compare_tile[3:1] + 3'd1;
                end
            end else if (stop) begin
                filling   <= 1'b1;
                fill_beat <= compare_tile[3:1];
            end else if (filling) begin
                beat_valid <= 1'b1;
                beat       <= fill_beat;
                fill_beat  <= fill_beat + 3'd1;
                if (fill_beat == 3'd7) begin
                    filling     <= 1'b0;
                    row_written <= 1'b1;
                end
            end
        end
    end

    // Vectors in full-resolution pixels; a late search band zeroes the pairs
    // that end after it
    clock_gate u_even_vector_gate (
        .clk     (clk),
        .en      (tile_done && !compare_tile[0]),
        .test_en (scan_mode),
        .gclk    (even_vector_clk)
    );

    always_ff @(posedge even_vector_clk) begin
        even_vector <= {best_dy, best_dx};
    end

    clock_gate u_vector_pair_gate (
        .clk     (clk),
        .en      (pair_done || filling),
        .test_en (scan_mode),
        .gclk    (vector_pair_clk)
    );

    always_ff @(posedge vector_pair_clk) begin
        if (pair_done && !late) begin
            vector_pair <= {{2{best_dy[3]}}, best_dy, 2'b00, {2{best_dx[3]}}, best_dx, 2'b00,
                            {2{even_dy[3]}}, even_dy, 2'b00, {2{even_dx[3]}}, even_dx, 2'b00};
        end else begin
            vector_pair <= 32'd0;
        end
    end

    assign vec_valid  = beat_valid && !abort;
    assign vec_data   = {16'd0, vector_pair[31:16], 16'd0, vector_pair[15:0]};
    assign vec_addr   = {base, 1'b0, 2'b11, 3'b000, 1'b1, 6'b000000, row_index, beat};
    assign vec_last   = (beat == 3'd7);
    assign vec_parity = parity;

endmodule
