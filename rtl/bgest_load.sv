// ============================================================================
// bgest_load.sv
// Search-band loader from the previous decimated frame
// ============================================================================

module bgest_load (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Band context
    input  logic        band_take,
    input  logic        band_abort,
    input  logic        load_enable,
    input  logic [8:0]  band_prev_base,
    input  logic [10:5] band_width,
    input  logic [10:2] band_height,
    input  logic [4:0]  match_row,

    // Read stream
    output logic        sb_req_valid,
    output logic [31:3] sb_req_addr,
    output logic [2:0]  sb_req_len,
    input  logic        sb_req_ready,
    input  logic        sb_rd_valid,
    input  logic [63:0] sb_rd_data,
    output logic        sb_rd_ready,

    // Search-band writes
    input  logic [1:0]  macro_busy,
    output logic        write_enable,
    output logic        write_macro,
    output logic [8:0]  write_addr,
    output logic [63:0] write_data,
    output logic [8:0]  loaded_rows
);

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // Row r lands in ring slot r mod 32, which is free once the matcher has
    // moved past row r - 32, that is for r up to 16 * match_row + 27.
    logic [8:0]  request_row;
    logic [1:0]  request_segment;
    logic [8:0]  row_limit;
    logic        segment_end;
    logic        request_allowed;
    logic        request_fire;
    logic        request_clk;

    assign segment_end     = ({1'b0, request_segment} == band_width[10:8] - 3'd1);
    assign row_limit       = {match_row, 4'b0000} + 9'd27;
    assign request_allowed = load_enable && (request_row < band_height) && (request_row <= row_limit);
    assign request_fire    = sb_req_valid && sb_req_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_req_valid <= 1'b0;
        end else if (band_take || band_abort) begin
            sb_req_valid <= 1'b0;
        end else if (request_fire) begin
            sb_req_valid <= 1'b0;
        end else if (request_allowed) begin
            sb_req_valid <= 1'b1;
        end
    end

    clock_gate u_request_gate (
        .clk     (clk),
        .en      (band_take || band_abort || request_fire),
        .test_en (scan_mode),
        .gclk    (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_row     <= 9'd0;
            request_segment <= 2'd0;
        end else if (band_take || band_abort) begin
            request_row     <= 9'd0;
            request_segment <= 2'd0;
        end else if (segment_end) begin
            request_segment <= 2'd0;
            request_row     <= request_row + 9'd1;
        end else begin
            request_segment <= request_segment + 2'd1;
        end
    end

    assign sb_req_addr = {band_prev_base, 1'b0, 2'b11, 4'b0000, request_row[7:0], request_segment, 3'b000};
    assign sb_req_len  = 3'd7;

    // ------------------------------------------------------------------------
    // Beats in flight
    // ------------------------------------------------------------------------

    // Beats of an aborted frame still arrive after the abort; they are counted
    // off and dropped before the next frame's data.
    logic [10:0] outstanding;
    logic [10:0] outstanding_next;
    logic [10:0] discard;
    logic        beat_fire;
    logic        beat_keep;
    logic [4:0]  arrival_word;
    logic        word_end;
    logic        discard_clk;

    // A beat is written to its macro in the cycle it is taken, so it is
    // refused while the matcher reads that macro
    assign sb_rd_ready      = (discard != 11'd0) || !macro_busy[arrival_word[0]];
    assign beat_fire        = sb_rd_valid && sb_rd_ready;
    assign beat_keep        = beat_fire && (discard == 11'd0) && !band_abort;
    assign outstanding_next = outstanding + (request_fire ? 11'd8 : 11'd0) - (beat_fire ? 11'd1 : 11'd0);
    assign word_end         = ({1'b0, arrival_word} == band_width - 6'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 11'd0;
        end else begin
            outstanding <= outstanding_next;
        end
    end

    clock_gate u_discard_gate (
        .clk     (clk),
        .en      (band_abort || (beat_fire && (discard != 11'd0))),
        .test_en (scan_mode),
        .gclk    (discard_clk)
    );

    always_ff @(posedge discard_clk or negedge rst_n) begin
        if (!rst_n) begin
            discard <= 11'd0;
        end else if (band_abort) begin
            discard <= outstanding_next;
        end else begin
            discard <= discard - 11'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Arrival
    // ------------------------------------------------------------------------

    logic arrival_clk;
    logic loaded_rows_clk;

    clock_gate u_arrival_gate (
        .clk     (clk),
        .en      (band_take || band_abort || beat_keep),
        .test_en (scan_mode),
        .gclk    (arrival_clk)
    );

    always_ff @(posedge arrival_clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_word <= 5'd0;
        end else if (band_take || band_abort) begin
            arrival_word <= 5'd0;
        end else if (word_end) begin
            arrival_word <= 5'd0;
        end else begin
            arrival_word <= arrival_word + 5'd1;
        end
    end

    clock_gate u_loaded_rows_gate (
        .clk     (clk),
        .en      (band_take || band_abort || (beat_keep && word_end)),
        .test_en (scan_mode),
        .gclk    (loaded_rows_clk)
    );

    always_ff @(posedge loaded_rows_clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded_rows <= 9'd0;
        end else if (band_take || band_abort) begin
            loaded_rows <= 9'd0;
        end else begin
            loaded_rows <= loaded_rows + 9'd1;
        end
    end

    // Even words of a row go to one macro and odd words to the other
    assign write_enable = beat_keep;
    assign write_macro  = arrival_word[0];
    assign write_addr   = {loaded_rows[4:0], arrival_word[4:1]};
    assign write_data   = sb_rd_data;

endmodule
