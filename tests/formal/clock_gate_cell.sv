// ============================================================================
// clock_gate_cell.sv
// Latch model of the clock gate cell for proofs
// ============================================================================

// The kit's own cell model is written with primitives that the model checker
// cannot read, so its function is restated here: a latch open while CLK is
// low, followed by an AND gate.
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
