// ============================================================================
// blend_hold.sv
// One-beat holding register of a pass 2 read stream
// ============================================================================

module blend_hold #(
    parameter int WIDTH = 56
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,
    input  logic             rd_valid,
    input  logic [WIDTH-1:0] rd_data,
    output logic             rd_ready,
    input  logic             pop,
    input  logic             discard,
    output logic             valid,
    output logic [WIDTH-1:0] data
);

    logic load;
    logic hold_clk;

    // The beat is refilled in the cycle it is used up, so a stream runs
    // gap-free. A discarded beat is dropped a cycle after it is taken.
    assign rd_ready = !valid || pop || discard;
    assign load     = rd_valid && rd_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else if (load) begin
            valid <= 1'b1;
        end else if (pop || discard) begin
            valid <= 1'b0;
        end
    end

    clock_gate u_gate (
        .clk     (clk),
        .en      (load),
        .test_en (scan_mode),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        data <= rd_data;
    end

endmodule
