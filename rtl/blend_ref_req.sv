// ============================================================================
// blend_ref_req.sv
// Read requests of the previous output at tile vectors
// ============================================================================

module blend_ref_req (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_mode,
    input  logic                  start,
    input  logic                  history,
    input  logic [8:0]            prev_base,
    input  logic [9:0]            x_last,
    input  logic [9:0]            y_last,
    input  logic [15:0][3:0]      vec_mx,
    input  logic [15:0][3:0]      vec_my,
    input  logic [4:0]            rows_loaded,
    output logic [3:0]            request_row,
    output logic                  req_valid,
    output logic [31:3]           req_addr,
    output logic [2:0]            req_len,
    input  logic                  req_ready
);

    localparam logic [19:0] OUTPUT_OFFSET = 20'h80000;

    // ------------------------------------------------------------------------
    // Walk over lines, tiles and the two halves of a tile
    // ------------------------------------------------------------------------

    logic       active;
    logic [9:0] line;
    logic [3:0] tile;
    logic       second;
    logic [3:0] tile_last;
    logic       load;

    assign tile_last   = x_last[9:6];
    assign request_row = line[9:6];
    assign load      = active && (rows_loaded > {1'b0, line[9:6]}) && (!req_valid || req_ready);

    logic walk_clk;

    clock_gate u_walk_gate (
        .clk     (clk),
        .en      (start || load),
        .test_en (scan_mode),
        .gclk    (walk_clk)
    );

    always_ff @(posedge walk_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            line   <= '0;
            tile   <= '0;
            second <= 1'b0;
        end else if (start) begin
            active <= history;
            line   <= '0;
            tile   <= '0;
            second <= 1'b0;
        end else begin
            second <= !second;
            if (second) begin
                if (tile == tile_last) begin
                    tile <= '0;
                    line <= line + 10'd1;
                    if (line == y_last) begin
                        active <= 1'b0;
                    end
                end else begin
                    tile <= tile + 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Span of the tile
    // ------------------------------------------------------------------------

    logic signed [3:0]  mx;
    logic signed [3:0]  my;
    logic               clamp_low;
    logic               clamp_high;
    logic [2:0]         shift;
    logic [7:0]         first_beat;
    logic [7:0]         beat;
    logic [2:0]         len;
    logic signed [11:0] row_signed;
    logic [9:0]         row;

    assign mx = signed'(vec_mx[tile]);
    assign my = signed'(vec_my[tile]);

    // Only the first and last tile of a line reach past the frame edge
    assign clamp_low  = (tile == 4'd0) && (mx < 0);
    assign clamp_high = (tile == tile_last) && (mx > 0);
    assign shift      = mx < 0 ? 3'(-mx) : 3'(mx);
    assign first_beat = clamp_low ? 8'd0 : {tile, 4'd0} + 8'(mx);
    assign beat       = second ? first_beat + 8'd8 : first_beat;
    assign len        = (second && (clamp_low || clamp_high)) ? 3'd7 - shift : 3'd7;

    assign row_signed = signed'({2'b00, line}) + 12'(signed'({my, 2'b00}));

    always_comb begin
        if (row_signed < 0) begin
            row = '0;
        end else if (row_signed > signed'({2'b00, y_last})) begin
            row = y_last;
        end else begin
            row = row_signed[9:0];
        end
    end

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else if (start) begin
            req_valid <= 1'b0;
        end else if (load) begin
            req_valid <= 1'b1;
        end else if (req_ready) begin
            req_valid <= 1'b0;
        end
    end

    logic request_clk;

    clock_gate u_request_gate (
        .clk     (clk),
        .en      (load),
        .test_en (scan_mode),
        .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
        req_addr <= {prev_base, OUTPUT_OFFSET} | (29'(row) << 8) | 29'(beat);
        req_len  <= len;
    end

endmodule
