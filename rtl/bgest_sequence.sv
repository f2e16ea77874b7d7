// ============================================================================
// bgest_sequence.sv
// Tile match sequencer and band read schedule
// ============================================================================

module bgest_sequence (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_mode,

    input  logic       start,
    input  logic       abort,
    input  logic       row_base,
    input  logic [4:0] tiles,
    output logic       reads_done,

    // Band reads
    output logic [1:0] prev_read,
    output logic [4:0] prev_slot,
    output logic [3:0] even_word,
    output logic [3:0] odd_word,
    output logic       cur_read,
    output logic [3:0] cur_row,
    output logic [4:0] cur_word,

    // Window strobes
    output logic       load_odd,
    output logic       load_even,
    output logic       load_cur,
    output logic       load_row,

    // Lane timing
    output logic       sum_restart,
    output logic       sum_shift,
    output logic       compare,
    output logic [3:0] compare_lane
);

    // ------------------------------------------------------------------------
    // Position counters
    // ------------------------------------------------------------------------

    // The counters run one cycle ahead of the window, so that every read and
    // strobe below is registered and lands in the lane cycle it names. Every
    // pass begins with a preroll of columns 8 to 15, which fetches its first
    // row and leaves the lanes eight cycles to shift out the sums of the pass
    // before.
    logic       active;
    logic       preroll;
    logic [3:0] tile;
    logic [3:0] pass;
    logic [3:0] row;
    logic [3:0] column;
    logic       band_half;
    logic       has_next;
    logic [3:0] next_row;
    logic       last_pass;
    logic       reads_end;
    logic       counter_clk;

    assign has_next  = preroll || (row != 4'd15);
    assign next_row  = preroll ? row : row + 4'd1;
    assign last_pass = (pass == 4'd8) && ({1'b0, tile} == tiles - 5'd1);
    assign reads_end = (column == 4'd15) && !preroll && (row == 4'd15) && last_pass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            reads_done <= 1'b0;
        end else begin
            reads_done <= 1'b0;
            if (abort) begin
                active <= 1'b0;
            end else if (start) begin
                active <= 1'b1;
            end else if (active && reads_end) begin
                active     <= 1'b0;
                reads_done <= 1'b1;
            end
        end
    end

    clock_gate u_counter_gate (
        .clk     (clk),
        .en      (!abort && (start || active)),
        .test_en (scan_mode),
        .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            preroll   <= 1'b0;
            tile      <= 4'd0;
            pass      <= 4'd0;
            row       <= 4'd0;
            column    <= 4'd0;
            band_half <= 1'b0;
        end else if (start) begin
            preroll   <= 1'b1;
            tile      <= 4'd0;
            pass      <= 4'd0;
            row       <= 4'd0;
            column    <= 4'd8;
            band_half <= row_base;
        end else begin
            column <= column + 4'd1;
            if (column == 4'd15) begin
                if (preroll) begin
                    preroll <= 1'b0;
                end else if (row != 4'd15) begin
                    row <= row + 4'd1;
                end else if (!last_pass) begin
                    preroll <= 1'b1;
                    column  <= 4'd8;
                    row     <= 4'd0;
                    if (pass == 4'd8) begin
                        pass <= 4'd0;
                        tile <= tile + 4'd1;
                    end else begin
                        pass <= pass + 4'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read schedule
    // ------------------------------------------------------------------------

    // Row j of pass p reads band row 16m + j + p - 4, held in ring slot
    // (16m + j + p - 4) mod 32. In lane cycle i of a row, with w = 2tx:
    //   i = 0   odd macro, word w + 1      data at 2 feeds columns 8 to 15
    //   i = 5   current band, word w + 1   data at 7
    //   i = 8   even macro, word w + 2     data at 10 feeds columns 16 to 19
    //   i = 13  both macros, words w - 1 and w of the next row, and the
    //           current band, word w       data at 15 loads the next row
    logic [4:0] slot_here;
    logic [4:0] slot_next;
    logic       read_load;
    logic       read_clk;

    assign slot_here = {band_half, 4'b0000} + {1'b0, row} + {1'b0, pass} - 5'd4;
    assign slot_next = {band_half, 4'b0000} + {1'b0, next_row} + {1'b0, pass} - 5'd4;

    assign read_load = active && !abort
                    && ((column == 4'd0) || (column == 4'd5) || (column == 4'd8) || (column == 4'd13));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_read <= 2'b00;
            cur_read  <= 1'b0;
            load_odd  <= 1'b0;
            load_even <= 1'b0;
            load_cur  <= 1'b0;
            load_row  <= 1'b0;
        end else begin
            prev_read <= 2'b00;
            cur_read  <= 1'b0;
            load_odd  <= 1'b0;
            load_even <= 1'b0;
            load_cur  <= 1'b0;
            load_row  <= 1'b0;
            if (active && !abort) begin
                case (column)
                    4'd0: begin
                        prev_read <= {!preroll, 1'b0};
                    end
                    4'd2: begin
                        load_odd <= !preroll;
                    end
                    4'd5: begin
                        cur_read <= !preroll;
                    end
                    4'd7: begin
                        load_cur <= !preroll;
                    end
                    4'd8: begin
                        prev_read <= {1'b0, !preroll};
                    end
                    4'd10: begin
                        load_even <= !preroll;
                    end
                    4'd13: begin
                        prev_read <= {has_next, has_next};
                        cur_read  <= has_next;
                    end
                    4'd15: begin
                        load_row <= has_next;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    clock_gate u_read_gate (
        .clk     (clk),
        .en      (read_load),
        .test_en (scan_mode),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_slot <= 5'd0;
            even_word <= 4'd0;
            odd_word  <= 4'd0;
            cur_row   <= 4'd0;
            cur_word  <= 5'd0;
        end else begin
            case (column)
                4'd0: begin
                    prev_slot <= slot_here;
                    odd_word  <= tile;
                end
                4'd5: begin
                    cur_row  <= row;
                    cur_word <= {tile, 1'b1};
                end
                4'd8: begin
                    prev_slot <= slot_here;
                    even_word <= tile + 4'd1;
                end
                // column 13
                default: begin
                    prev_slot <= slot_next;
                    even_word <= tile;
                    odd_word  <= tile - 4'd1;
                    cur_row   <= next_row;
                    cur_word  <= {tile, 1'b0};
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Lane timing
    // ------------------------------------------------------------------------

    // Two cycles after the last pixel of a pass every lane holds its sum. The
    // lanes then shift toward lane 0 for eight cycles, and the comparator reads
    // lane 0 for nine, before the first pixel of the next pass restarts them.
    logic first_pixel;
    logic last_pixel;
    logic last_delayed;
    logic compare_lane_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pixel  <= 1'b0;
            last_pixel   <= 1'b0;
            sum_restart  <= 1'b0;
            last_delayed <= 1'b0;
            sum_shift    <= 1'b0;
            compare      <= 1'b0;
        end else if (abort) begin
            first_pixel  <= 1'b0;
            last_pixel   <= 1'b0;
            sum_restart  <= 1'b0;
            last_delayed <= 1'b0;
            sum_shift    <= 1'b0;
            compare      <= 1'b0;
        end else begin
            first_pixel  <= active && !preroll && (row == 4'd0) && (column == 4'd0);
            last_pixel   <= active && !preroll && (row == 4'd15) && (column == 4'd15);
            sum_restart  <= first_pixel;
            last_delayed <= last_pixel;
            sum_shift    <= last_delayed || (compare && (compare_lane < 4'd7));
            if (last_delayed) begin
                compare <= 1'b1;
            end else if (compare) begin
                compare <= (compare_lane != 4'd8);
            end
        end
    end

    clock_gate u_compare_lane_gate (
        .clk     (clk),
        .en      (!abort && (last_delayed || compare)),
        .test_en (scan_mode),
        .gclk    (compare_lane_clk)
    );

    always_ff @(posedge compare_lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_lane <= 4'd0;
        end else if (last_delayed) begin
            compare_lane <= 4'd0;
        end else begin
            compare_lane <= compare_lane + 4'd1;
        end
    end

endmodule
