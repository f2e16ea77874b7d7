// ============================================================================
// blend_line_req.sv
// Line-by-line read requests of the raw or vesselness frame
// ============================================================================

module blend_line_req #(
    parameter int          STRIDE_BITS = 8,
    parameter logic [19:0] OFFSET      = 20'h00000
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        start,
    input  logic [8:0]  base,
    input  logic [9:0]  x_last,
    input  logic [9:0]  y_last,
    output logic        req_valid,
    output logic [31:3] req_addr,
    output logic [2:0]  req_len,
    input  logic        req_ready
);

    localparam int GROUP_BITS = STRIDE_BITS - 3;

    logic                  active;
    logic [9:0]            line;
    logic [GROUP_BITS-1:0] group;
    logic [GROUP_BITS-1:0] group_last;

    // Eight beats a request, so a group of eight beats is one burst
    assign group_last = x_last[9 -: GROUP_BITS];

    logic walk_clk;

    clock_gate u_walk_gate (
        .clk     (clk),
        .en      (start || (req_valid && req_ready)),
        .test_en (scan_mode),
        .gclk    (walk_clk)
    );

    always_ff @(posedge walk_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            line   <= '0;
            group  <= '0;
        end else if (start) begin
            active <= 1'b1;
            line   <= '0;
            group  <= '0;
        end else if (group == group_last) begin
            group <= '0;
            line  <= line + 10'd1;
            if (line == y_last) begin
                active <= 1'b0;
            end
        end else begin
            group <= group + 1'b1;
        end
    end

    assign req_valid = active;
    assign req_len   = 3'd7;
    assign req_addr  = {base, OFFSET}
                     | (29'(line) << STRIDE_BITS)
                     | (29'(group) << 3);

endmodule
