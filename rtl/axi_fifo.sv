// ============================================================================
// axi_fifo.sv
// Small register FIFO for burst bookkeeping
// ============================================================================

module axi_fifo #(
    parameter int WIDTH = 4,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             empty,
    output logic             full
);

    localparam int INDEX = $clog2(DEPTH);

    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [INDEX-1:0] write_ptr;
    logic [INDEX-1:0] read_ptr;
    logic [INDEX:0]   count;

    assign empty = (count == '0);
    assign full  = (count == (INDEX+1)'(DEPTH));
    assign head  = entry[read_ptr];

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    logic push_clk;
    logic pop_clk;

    clock_gate u_push_gate (
        .clk     (clk),
        .en      (push),
        .test_en (scan_mode),
        .gclk    (push_clk)
    );

    clock_gate u_pop_gate (
        .clk     (clk),
        .en      (pop),
        .test_en (scan_mode),
        .gclk    (pop_clk)
    );

    always_ff @(posedge push_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
        end else begin
            write_ptr <= write_ptr + 1'b1;
        end
    end

    always_ff @(posedge pop_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr <= '0;
        end else begin
            read_ptr <= read_ptr + 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count + {{INDEX{1'b0}}, push} - {{INDEX{1'b0}}, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    always_ff @(posedge push_clk) begin
        entry[write_ptr] <= push_data;
    end

endmodule
