// ============================================================================
// axi_write_channel.sv
// Write arbitration and the AW, W and B channels
// ============================================================================

module axi_write_channel (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,
    input  logic             running,
    input  logic             running_d,

    // Stream buffers, pass 1 in 0 to 4, the output in 5
    input  logic [5:0]       burst_valid,
    input  logic [5:0][31:3] burst_addr,
    input  logic [5:0][2:0]  burst_len,
    input  logic [5:0]       burst_parity,
    input  logic [4:0][8:0]  burst_slack,
    output logic [5:0]       burst_pop,
    input  logic [5:0][63:0] beat_data,
    output logic [5:0]       beat_pop,

    // AXI write address
    output logic [31:0]      m_axi_awaddr,
    output logic [7:0]       m_axi_awlen,
    output logic             m_axi_awvalid,
    input  logic             m_axi_awready,

    // AXI write data
    output logic [63:0]      m_axi_wdata,
    output logic             m_axi_wlast,
    output logic             m_axi_wvalid,
    input  logic             m_axi_wready,

    // AXI write response
    input  logic [1:0]       m_axi_bresp,
    input  logic             m_axi_bvalid,
    output logic             m_axi_bready,

    // Issued bursts not yet acknowledged, and error responses
    output logic [1:0]       p1_outstanding,
    output logic             p2_outstanding,
    output logic             resp_error
);

    // ------------------------------------------------------------------------
    // Burst arbitration
    // ------------------------------------------------------------------------

    logic        aw_space;
    logic        order_free;
    logic        track_space;
    logic        issue;
    logic [2:0]  chosen;
    logic [31:3] chosen_addr;
    logic [2:0]  chosen_len;
    logic [1:0]  chosen_class;

    logic [4:0][8:0] slack_q;
    logic [4:0]      waiting_q;
    logic [2:0]      tightest;
    logic [8:0]      tightest_slack;
    logic [2:0]      tightest_q;

    // Pass 1 bursts go least slack first, the slack being the cycles until
    // the stream's buffer fills at its own rate, because a stream that fills
    // loses its beats. Slack and choice are registered, so the choice can be
    // two cycles old.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slack_q   <= '0;
            waiting_q <= '0;
        end else begin
            slack_q   <= burst_slack;
            waiting_q <= burst_valid[4:0];
        end
    end

    always_comb begin
        tightest       = 3'd0;
        tightest_slack = slack_q[0];
        for (int s = 1; s < 5; s++) begin
            if (waiting_q[s] && (!waiting_q[tightest] || slack_q[s] < tightest_slack)) begin
                tightest       = 3'(s);
                tightest_slack = slack_q[s];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tightest_q <= 3'd0;
        end else begin
            tightest_q <= tightest;
        end
    end

    // A choice that has gone stale falls back to the fixed order, pass 1
    // streams first, because they cannot wait.
    always_comb begin
        chosen = 3'd0;
        for (int s = 5; s >= 0; s--) begin
            if (burst_valid[s]) begin
                chosen = 3'(s);
            end
        end
        if (burst_valid[tightest_q]) begin
            chosen = tightest_q;
        end
    end

    assign issue = (|burst_valid) & aw_space & order_free & track_space;

    always_comb begin
        for (int s = 0; s < 6; s++) begin
            burst_pop[s] = issue & (chosen == 3'(s));
        end
    end

    assign chosen_addr  = burst_addr[chosen];
    assign chosen_len   = burst_len[chosen];
    assign chosen_class = (chosen == 3'd5) ? 2'd2 : {1'b0, burst_parity[chosen]};

    // ------------------------------------------------------------------------
    // Write address channel
    // ------------------------------------------------------------------------

    logic [31:0] aw_data;

    axi_channel_buffer #(
        .WIDTH (32)
    ) u_aw (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .push       (issue),
        .push_data  ({chosen_addr, chosen_len}),
        .push_space (aw_space),
        .ready      (m_axi_awready),
        .valid      (m_axi_awvalid),
        .data       (aw_data)
    );

    assign m_axi_awaddr = {aw_data[31:3], 3'b000};
    assign m_axi_awlen  = {5'd0, aw_data[2:0]};

    // ------------------------------------------------------------------------
    // Data order
    // ------------------------------------------------------------------------

    logic       order_valid;
    logic [2:0] order_stream;
    logic [2:0] order_len;
    logic [2:0] beat_count;
    logic       w_space;
    logic       send;
    logic       send_last;

    // W follows the AW order, and a burst's beats are all buffered before
    // its AW is chosen, so a started burst never waits for data. Only the
    // burst on the data channel is committed. The next one is chosen in the
    // cycle of its last beat, so after a WREADY stall the burst with the
    // least slack goes next, not one chosen before the stall.
    assign send       = order_valid & w_space;
    assign send_last  = (beat_count == order_len);
    assign order_free = ~order_valid | (send & send_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_valid <= 1'b0;
            beat_count  <= 3'd0;
        end else begin
            if (issue) begin
                order_valid <= 1'b1;
            end else if (send & send_last) begin
                order_valid <= 1'b0;
            end
            if (send) begin
                beat_count <= send_last ? 3'd0 : beat_count + 3'd1;
            end
        end
    end

    logic order_clk;

    clock_gate u_order_gate (
        .clk     (clk),
        .en      (issue),
        .test_en (scan_mode),
        .gclk    (order_clk)
    );

    always_ff @(posedge order_clk or negedge rst_n) begin
        if (!rst_n) begin
            order_stream <= 3'd0;
            order_len    <= 3'd0;
        end else begin
            order_stream <= chosen;
            order_len    <= chosen_len;
        end
    end

    always_comb begin
        for (int s = 0; s < 6; s++) begin
            beat_pop[s] = send & (order_stream == 3'(s));
        end
    end

    // ------------------------------------------------------------------------
    // Write data channel
    // ------------------------------------------------------------------------

    axi_channel_buffer #(
        .WIDTH (65)
    ) u_w (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .push       (send),
        .push_data  ({send_last, beat_data[order_stream]}),
        .push_space (w_space),
        .ready      (m_axi_wready),
        .valid      (m_axi_wvalid),
        .data       ({m_axi_wlast, m_axi_wdata})
    );

    // ------------------------------------------------------------------------
    // Write responses
    // ------------------------------------------------------------------------

    logic [2:0] outstanding;

    axi_write_response #(
        .OUTSTANDING (16)
    ) u_response (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .running      (running),
        .running_d    (running_d),
        .issue        (issue),
        .issue_class  (chosen_class),
        .issue_space  (track_space),
        .m_axi_bresp  (m_axi_bresp),
        .m_axi_bvalid (m_axi_bvalid),
        .m_axi_bready (m_axi_bready),
        .outstanding  (outstanding),
        .resp_error   (resp_error)
    );

    assign p1_outstanding = outstanding[1:0];
    assign p2_outstanding = outstanding[2];

endmodule
