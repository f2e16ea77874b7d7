// ============================================================================
// bgest_minimum.sv
// Minimum search over the lane sums and tile vector beats
// ============================================================================

module bgest_minimum (
    input  logic         clk,
    input  logic         rst_n,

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

    assign tile_end = ({1'b0, compare_tile} == tiles - 5'd1);

    // Candidates inside the frame
    assign pass_usable = !((row_index == 4'd0) && (compare_pass < 4'd4))
                      && !(({1'b0, row_index} == tile_rows - 5'd1) && (compare_pass > 4'd4));
    assign lane_usable = !((compare_tile == 4'd0) && (lane < 4'd4))
                      && !(tile_end && (lane > 4'd4));
    assign candidate   = compare && pass_usable && lane_usable
                      && (!found || (lane_sum < best_sum));

    // Pass and tile counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_pass <= 4'd0;
            compare_tile <= 4'd0;
            tile_done    <= 1'b0;
            found        <= 1'b0;
            row_index    <= 4'd0;
        end else if (abort || start || zero_row) begin
            row_index    <= match_row;
            compare_pass <= 4'd0;
            compare_tile <= 4'd0;
            tile_done    <= 1'b0;
            found        <= 1'b0;
        end else begin
            tile_done <= 1'b0;
            if (compare && (lane == 4'd8) && !halted && !stop) begin
                if (compare_pass == 4'd8) begin
                    compare_pass <= 4'd0;
                    tile_done    <= 1'b1;
                end else begin
                    compare_pass <= compare_pass + 4'd1;
                end
            end
            if (tile_done) begin
                compare_tile <= compare_tile + 4'd1;
            end
            if (candidate) begin
                found <= 1'b1;
            end else if (tile_done) begin
                found <= 1'b0;
            end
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

    always_ff @(posedge clk) begin
        if (candidate) begin
            best_sum  <= lane_sum;
            best_lane <= lane;
            best_pass <= compare_pass;
        end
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
    always_ff @(posedge clk) begin
        if (tile_done && !compare_tile[0]) begin
            even_vector <= {best_dy, best_dx};
        end
        if (pair_done && !late) begin
            vector_pair <= {{2{best_dy[3]}}, best_dy, 2'b00, {2{best_dx[3]}}, best_dx, 2'b00,
                            {2{even_dy[3]}}, even_dy, 2'b00, {2{even_dx[3]}}, even_dx, 2'b00};
        end else if (pair_done || filling) begin
            vector_pair <= 32'd0;
        end
    end

    assign vec_valid  = beat_valid && !abort;
    assign vec_data   = {16'd0, vector_pair[31:16], 16'd0, vector_pair[15:0]};
    assign vec_addr   = {base, 1'b0, 2'b11, 3'b000, 1'b1, 6'b000000, row_index, beat};
    assign vec_last   = (beat == 3'd7);
    assign vec_parity = parity;

endmodule
