// ============================================================================
// axi_channel_buffer.sv
// Two-entry buffer and output flops of an AXI channel
// ============================================================================

module axi_channel_buffer #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,

    // Internal side
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             push_space,

    // Channel side
    input  logic             ready,
    output logic             valid,
    output logic [WIDTH-1:0] data
);

    logic [1:0][WIDTH-1:0] entry;
    logic             head;
    logic [1:0]       count;
    logic             tail;
    logic             advance;
    logic             pop;

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    // The internal side sees only registered occupancy, so two entries keep
    // the channel busy every cycle while ready stays high.
    assign push_space = (count != 2'd2);
    assign tail       = head ^ count[0];

    // Ready drives only these enables: the output flops take the next entry
    // in the edge of the transfer, so no transfer is repeated.
    assign advance = ready | ~valid;
    assign pop     = advance & (count != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head  <= 1'b0;
            count <= 2'd0;
        end else begin
            if (pop) begin
                head <= ~head;
            end
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic entry_clk;

    clock_gate u_entry_gate (
        .clk     (clk),
        .en      (push),
        .test_en (scan_mode),
        .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry[tail] <= push_data;
    end

    // ------------------------------------------------------------------------
    // Output flops
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
            data  <= '0;
        end else begin
            if (advance) begin
                valid <= (count != 2'd0);
            end
            if (pop) begin
                data <= entry[head];
            end
        end
    end

endmodule
