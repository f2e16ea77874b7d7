// ============================================================================
// axi_write_response.sv
// Write response capture and tracking by stream class
// ============================================================================

module axi_write_response #(
    parameter int OUTSTANDING = 16
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_mode,

    // High from the first cycle after reset, and its copy a cycle later
    input  logic       running,
    input  logic       running_d,

    // Issued bursts, class 0 and 1 for pass 1 by parity, 2 for the output
    input  logic       issue,
    input  logic [1:0] issue_class,
    output logic       issue_space,

    // AXI write response
    input  logic [1:0] m_axi_bresp,
    input  logic       m_axi_bvalid,
    output logic       m_axi_bready,

    output logic [2:0] outstanding,
    output logic       resp_error
);

    localparam int COUNT = $clog2(OUTSTANDING) + 1;

    // ------------------------------------------------------------------------
    // Response capture
    // ------------------------------------------------------------------------

    logic       bvalid_q;
    logic [1:0] bresp_q;
    logic       response;

    // Responses are counted at once, so ready is high whenever the master
    // runs. The copy of ready a cycle later qualifies the captured valid.
    assign m_axi_bready = running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bvalid_q <= 1'b0;
        end else begin
            bvalid_q <= m_axi_bvalid;
        end
    end

    always_ff @(posedge clk) begin
        bresp_q <= m_axi_bresp;
    end

    assign response   = bvalid_q & running_d;
    assign resp_error = response & (bresp_q != 2'b00);

    // ------------------------------------------------------------------------
    // Issued bursts in order
    // ------------------------------------------------------------------------

    logic [1:0] head_class;
    logic       track_empty;
    logic       track_full;

    axi_fifo #(
        .WIDTH (2),
        .DEPTH (OUTSTANDING)
    ) u_track (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .push      (issue),
        .push_data (issue_class),
        .pop       (response & ~track_empty),
        .head      (head_class),
        .empty     (track_empty),
        .full      (track_full)
    );

    assign issue_space = ~track_full;

    // ------------------------------------------------------------------------
    // Outstanding bursts per class
    // ------------------------------------------------------------------------

    logic [2:0][COUNT-1:0] class_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 3; c++) begin
                class_count[c] <= '0;
            end
        end else begin
            for (int c = 0; c < 3; c++) begin
                class_count[c] <= class_count[c]
                                + {{(COUNT-1){1'b0}}, issue & (issue_class == 2'(c))}
                                - {{(COUNT-1){1'b0}}, response & ~track_empty & (head_class == 2'(c))};
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 3; c++) begin
            outstanding[c] = (class_count[c] != '0);
        end
    end

endmodule
