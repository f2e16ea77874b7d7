// ============================================================================
// mutant_26_decimate.sv
// Band height handed over with bit 3 clear
// ============================================================================

module mutant_26_decimate (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [10:2] s1_height,
    input  logic [10:2] out_height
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
    // Snapshot height, proved in the frame sequencer
    // ------------------------------------------------------------------------

`ifndef BAD_INPUT
    always_comb begin
        assume (!s1_height[3]);
    end
`endif

    // ------------------------------------------------------------------------
    // Height bit 3
    // ------------------------------------------------------------------------

    always_comb begin
        assert (!out_height[3]);
    end

endmodule

bind bgest_decimate mutant_26_decimate u_proof (
    .clk        (clk),
    .rst_n      (rst_n),
    .s1_height  (s1_height),
    .out_height (out_height)
);
