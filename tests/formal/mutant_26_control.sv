// ============================================================================
// mutant_26_control.sv
// Band height register keeps bit 3 clear
// ============================================================================

module mutant_26_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [10:2] out_height,
    input  logic [10:2] band_height
);

    // ------------------------------------------------------------------------
    // Start in reset
    // ------------------------------------------------------------------------

    logic first;
    logic toggled;

    formal_clock u_clock (
        .clk     (clk),
        .first   (first),
        .toggled (toggled)
    );

    always_comb begin
        assume (toggled);
        if (first) begin
            assume (!clk);
            assume (!rst_n);
        end
    end

    // ------------------------------------------------------------------------
    // Handed-over height, proved in the decimator
    // ------------------------------------------------------------------------

`ifndef BAD_INPUT
    always_comb begin
        assume (!out_height[3]);
    end
`endif

    // ------------------------------------------------------------------------
    // Height bit 3
    // ------------------------------------------------------------------------

    always_comb begin
        assert (!band_height[3]);
    end

endmodule

bind bgest_control mutant_26_control u_proof (
    .clk         (clk),
    .rst_n       (rst_n),
    .out_height  (out_height),
    .band_height (band_height)
);
