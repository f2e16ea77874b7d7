// ============================================================================
// axi_read_channel.sv
// Read request arbitration, AR channel and read data routing
// ============================================================================

module axi_read_channel (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,

    // High from the first cycle after reset, and its copy a cycle later
    input  logic             running,
    input  logic             running_d,

    // Stream requests
    input  logic [5:0]       req_valid,
    input  logic [5:0][31:3] req_addr,
    input  logic [5:0][2:0]  req_len,
    output logic [5:0]       req_ready,

    // Buffer room
    input  logic [5:0][4:0]  buffer_free,
    output logic [5:0]       reserve,
    output logic [5:0][2:0]  reserve_len,

    // Returned beats
    output logic [5:0]       beat_write,
    output logic [63:0]      beat_data,

    // AXI read address
    output logic [31:0]      m_axi_araddr,
    output logic [7:0]       m_axi_arlen,
    output logic             m_axi_arvalid,
    input  logic             m_axi_arready,

    // AXI read data
    input  logic [63:0]      m_axi_rdata,
    input  logic [1:0]       m_axi_rresp,
    input  logic             m_axi_rlast,
    input  logic             m_axi_rvalid,
    output logic             m_axi_rready,

    // Error response
    output logic             resp_error
);

    // ------------------------------------------------------------------------
    // Request slots
    // ------------------------------------------------------------------------

    logic [5:0]       slot_valid;
    logic [5:0][31:3] slot_addr;
    logic [5:0][2:0]  slot_len;

    // One registered request per stream keeps the arbiter off the streams'
    // own paths, at one request every second cycle per stream
    assign req_ready = ~slot_valid & {6{running}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
        end else begin
            slot_valid <= (slot_valid & ~reserve) | (req_valid & req_ready);
        end
    end

    logic slot_clk;

    clock_gate u_slot_gate (
        .clk     (clk),
        .en      (|(req_valid & req_ready)),
        .test_en (scan_mode),
        .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        for (int s = 0; s < 6; s++) begin
            if (req_valid[s] & req_ready[s]) begin
                slot_addr[s] <= req_addr[s];
                slot_len[s]  <= req_len[s];
            end
        end
    end

    assign reserve_len = slot_len;

    // ------------------------------------------------------------------------
    // Request arbitration
    // ------------------------------------------------------------------------

    logic       ar_space;
    logic       route_full;
    logic [5:0] eligible;
    logic [2:0] last_grant;
    logic [2:0] chosen;
    logic       found;
    logic       issue;
    logic [3:0] candidate;

    // A request waits until its buffer has room for the whole burst
    always_comb begin
        for (int s = 0; s < 6; s++) begin
            eligible[s] = slot_valid[s] & ({2'd0, slot_len[s]} < buffer_free[s]);
        end
    end

    // Round robin, starting after the last stream served
    always_comb begin
        chosen    = 3'd0;
        found     = 1'b0;
        candidate = 4'd0;
        for (int k = 1; k <= 6; k++) begin
            candidate = {1'b0, last_grant} + 4'(k);
            if (candidate >= 4'd6) begin
                candidate = candidate - 4'd6;
            end
            if (!found && eligible[candidate[2:0]]) begin
                chosen = candidate[2:0];
                found  = 1'b1;
            end
        end
    end

    assign issue = found & ar_space & ~route_full;

    always_comb begin
        for (int s = 0; s < 6; s++) begin
            reserve[s] = issue & (chosen == 3'(s));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_grant <= 3'd5;
        end else if (issue) begin
            last_grant <= chosen;
        end
    end

    // ------------------------------------------------------------------------
    // Read address channel
    // ------------------------------------------------------------------------

    logic [31:0] ar_data;

    axi_channel_buffer #(
        .WIDTH (32)
    ) u_ar (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .push       (issue),
        .push_data  ({slot_addr[chosen], slot_len[chosen]}),
        .push_space (ar_space),
        .ready      (m_axi_arready),
        .valid      (m_axi_arvalid),
        .data       (ar_data)
    );

    assign m_axi_araddr = {ar_data[31:3], 3'b000};
    assign m_axi_arlen  = {5'd0, ar_data[2:0]};

    // ------------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------------

    logic        rvalid_q;
    logic [1:0]  rresp_q;
    logic        rlast_q;
    logic        beat;

    // Every returned beat has a reserved word, so ready is high whenever the
    // master runs. The copy of ready a cycle later qualifies the captured
    // valid.
    assign m_axi_rready = running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rvalid_q <= 1'b0;
        end else begin
            rvalid_q <= m_axi_rvalid;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= m_axi_rdata;
        rresp_q   <= m_axi_rresp;
        rlast_q   <= m_axi_rlast;
    end

    assign beat       = rvalid_q & running_d;
    assign resp_error = beat & (rresp_q != 2'b00);

    // ------------------------------------------------------------------------
    // Routing by issued request
    // ------------------------------------------------------------------------

    logic       route_empty;
    logic [2:0] route_stream;

    axi_fifo #(
        .WIDTH (3),
        .DEPTH (16)
    ) u_route (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .push      (issue),
        .push_data (chosen),
        .pop       (beat & rlast_q & ~route_empty),
        .head      (route_stream),
        .empty     (route_empty),
        .full      (route_full)
    );

    always_comb begin
        for (int s = 0; s < 6; s++) begin
            beat_write[s] = beat & ~route_empty & (route_stream == 3'(s));
        end
    end

endmodule
