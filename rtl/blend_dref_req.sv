// ============================================================================
// blend_dref_req.sv
// Read requests of the previous output at the device vector
// ============================================================================

module blend_dref_req (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        start,
    input  logic        history,
    input  logic [8:0]  prev_base,
    input  logic [9:0]  y_last,
    input  logic        record_ok,
    input  logic [7:0]  ddy,
    input  logic [9:0]  win_y,
    input  logic [9:0]  win_y_last,
    input  logic [7:0]  first_beat,
    input  logic [7:0]  final_beat,
    output logic        req_valid,
    output logic [31:3] req_addr,
    output logic [2:0]  req_len,
    input  logic        req_ready
);

    localparam logic [19:0] OUTPUT_OFFSET = 20'h80000;

    // ------------------------------------------------------------------------
    // Walk over the window lines
    // ------------------------------------------------------------------------

    logic               pending;
    logic               active;
    logic [9:0]         line;
    logic [7:0]         beat;
    logic [9:0]         row;
    logic               row_ok;
    logic               fire;
    logic [7:0]         remaining;
    logic               line_end;
    logic signed [11:0] row_signed;
    logic [9:0]         row_clamped;

    assign fire      = req_valid && req_ready;
    assign remaining = final_beat - beat;
    assign line_end  = remaining < 8'd8;

    assign row_signed = signed'({2'b00, line}) + 12'(signed'(ddy));

    always_comb begin
        if (row_signed < 0) begin
            row_clamped = '0;
        end else if (row_signed > signed'({2'b00, y_last})) begin
            row_clamped = y_last;
        end else begin
            row_clamped = row_signed[9:0];
        end
    end

    logic walk_clk;

    clock_gate u_walk_gate (
        .clk     (clk),
        .en      (start || (pending && record_ok) || (!pending && ((active && !row_ok) || fire))),
        .test_en (scan_mode),
        .gclk    (walk_clk)
    );

    always_ff @(posedge walk_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            active  <= 1'b0;
            line    <= '0;
            beat    <= '0;
            row     <= '0;
            row_ok  <= 1'b0;
        end else if (start) begin
            pending <= history;
            active  <= 1'b0;
            row_ok  <= 1'b0;
        end else if (pending) begin
            pending <= 1'b0;
            active  <= 1'b1;
            line    <= win_y;
            beat    <= first_beat;
        end else if (active && !row_ok) begin
            row    <= row_clamped;
            row_ok <= 1'b1;
        end else if (line_end) begin
            beat   <= first_beat;
            line   <= line + 10'd1;
            row_ok <= 1'b0;
            if (line == win_y_last) begin
                active <= 1'b0;
            end
        end else begin
            beat <= beat + 8'd8;
        end
    end

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    assign req_valid = active && row_ok;
    assign req_addr  = {prev_base, OUTPUT_OFFSET} | (29'(row) << 8) | 29'(beat);
    assign req_len   = line_end ? remaining[2:0] : 3'd7;

endmodule
