// ============================================================================
// formal_clock.v
// First step and clock toggle flags for proofs
// ============================================================================

module formal_clock (
    input  wire clk,
    output wire first,
    output wire toggled
);

    reg past_clk = 1'b1;

    always @($global_clock) begin
        past_clk <= clk;
    end

    assign first   = $initstate;
    assign toggled = clk != past_clk;

endmodule
