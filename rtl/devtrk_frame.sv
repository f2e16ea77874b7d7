// ============================================================================
// devtrk_frame.sv
// Frame sequencing and device record beat
// ============================================================================

module devtrk_frame (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        px_first,
    input  logic        p1_abort,
    input  logic [8:0]  s1_base,
    input  logic        s1_parity,
    input  logic        s1_history,

    input  logic        capture_done,
    input  logic        match_end,
    input  logic [5:0]  best_kx,
    input  logic [5:0]  best_ky,
    input  logic [9:0]  pos_x,
    input  logic [9:0]  pos_y,
    input  logic [9:0]  origin_x,
    input  logic [9:0]  origin_y,

    output logic        parity,
    output logic        matching,
    output logic        record_update,

    output logic        dev_valid,
    output logic [31:3] dev_addr,
    output logic [63:0] dev_data,
    output logic        dev_last,
    output logic        dev_parity,
    output logic        match_busy,
    output logic        match_done
);

    localparam logic [19:0] RECORD_OFFSET = 20'h62080;

    logic [8:0] base;
    logic       history;
    logic       capturing;
    logic       recording;
    logic       busy;
    logic [7:0] ddx;
    logic [7:0] ddy;
    logic       snapshot_clk;
    logic       record_clk;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    // An abort in the cycle of px_first ends the frame that starts there, so
    // the abort wins and the tracker stays idle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing  <= 1'b0;
            matching   <= 1'b0;
            recording  <= 1'b0;
            dev_valid  <= 1'b0;
            match_done <= 1'b0;
            busy       <= 1'b0;
        end else if (p1_abort) begin
            capturing  <= 1'b0;
            matching   <= 1'b0;
            recording  <= 1'b0;
            dev_valid  <= 1'b0;
            match_done <= 1'b0;
            busy       <= 1'b0;
        end else if (px_first) begin
            capturing  <= 1'b1;
            matching   <= 1'b0;
            recording  <= 1'b0;
            dev_valid  <= 1'b0;
            match_done <= 1'b0;
            busy       <= 1'b1;
        end else begin
            if (capturing && capture_done) begin
                capturing <= 1'b0;
                matching  <= history;
                recording <= !history;
            end
            if (matching && match_end) begin
                matching  <= 1'b0;
                recording <= 1'b1;
            end
            if (recording) begin
                recording <= 1'b0;
            end
            dev_valid  <= recording;
            match_done <= dev_valid;
            if (match_done) begin
                busy <= 1'b0;
            end
        end
    end

    clock_gate u_snapshot_gate (
        .clk     (clk),
        .en      (px_first),
        .test_en (scan_mode),
        .gclk    (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            base    <= 9'd0;
            parity  <= 1'b0;
            history <= 1'b0;
        end else begin
            base    <= s1_base;
            parity  <= s1_parity;
            history <= s1_history;
        end
    end

    assign record_update = recording && history;

    // ------------------------------------------------------------------------
    // Device record
    // ------------------------------------------------------------------------

    clock_gate u_record_gate (
        .clk     (clk),
        .en      (recording),
        .test_en (scan_mode),
        .gclk    (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            ddx <= 8'd0;
            ddy <= 8'd0;
        end else begin
            ddx <= history ? 8'd24 - {2'b00, best_kx} : 8'd0;
            ddy <= history ? 8'd24 - {2'b00, best_ky} : 8'd0;
        end
    end

    // The position registers already hold the match result in the beat cycle
    assign dev_addr   = {base, RECORD_OFFSET};
    assign dev_data   = {8'd0, pos_y, pos_x, origin_y, origin_x, ddy, ddx};
    assign dev_last   = 1'b1;
    assign dev_parity = parity;
    assign match_busy = busy || px_first;

endmodule
