// ============================================================================
// devtrk_minimum.sv
// Serial minimum over the finished lane sums
// ============================================================================

module devtrk_minimum #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        run,

    input  logic        scan_go,
    input  logic        scan_final,
    input  logic [13:0] head_sad,

    input  logic [4:0]  kx_lo,
    input  logic [5:0]  kx_hi,
    input  logic [4:0]  ky_lo,
    input  logic [5:0]  ky_hi,

    output logic [5:0]  best_kx,
    output logic [5:0]  best_ky,
    output logic        done
);

    logic [5:0]  remaining;
    logic        final_group;
    logic [5:0]  kx;
    logic [5:0]  ky;
    logic        best_valid;
    logic [13:0] best_sad;

    // ------------------------------------------------------------------------
    // Candidate at the head of the lanes
    // ------------------------------------------------------------------------

    logic       scanning;
    logic       head_final;
    logic       head_valid;
    logic       better;
    logic       last_head;
    logic       scan_clk;
    logic       ky_clk;
    logic       best_clk;

    // Groups hold consecutive candidates and their lanes arrive in index
    // order, so the index simply counts on from one group to the next.
    assign scanning   = scan_go || (remaining != 6'd0);
    assign head_final = scan_go ? scan_final : final_group;
    assign head_valid = (kx >= {1'b0, kx_lo}) && (kx <= kx_hi)
                     && (ky >= {1'b0, ky_lo}) && (ky <= ky_hi);
    assign better     = head_valid && (!best_valid || (head_sad < best_sad));
    assign last_head  = scan_go ? (LANES == 1) : (remaining == 6'd1);

    // ------------------------------------------------------------------------
    // Scan state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_group <= 1'b0;
            best_valid  <= 1'b0;
            done        <= 1'b0;
        end else if (!run) begin
            best_valid <= 1'b0;
            done       <= 1'b0;
        end else begin
            done <= scanning && last_head && head_final;
            if (scan_go) begin
                final_group <= scan_final;
            end
            if (scanning) begin
                if (better) begin
                    best_valid <= 1'b1;
                end
            end
        end
    end

    clock_gate u_scan_gate (
        .clk     (clk),
        .en      (!run || scanning),
        .test_en (scan_mode),
        .gclk    (scan_clk)
    );

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 6'd0;
            kx        <= 6'd0;
        end else if (!run) begin
            remaining <= 6'd0;
            kx        <= 6'd0;
        end else begin
            if (scan_go) begin
                remaining <= 6'(LANES - 1);
            end else begin
                remaining <= remaining - 6'd1;
            end
            if (kx == 6'd48) begin
                kx <= 6'd0;
            end else begin
                kx <= kx + 6'd1;
            end
        end
    end

    clock_gate u_ky_gate (
        .clk     (clk),
        .en      (!run || (scanning && (kx == 6'd48))),
        .test_en (scan_mode),
        .gclk    (ky_clk)
    );

    always_ff @(posedge ky_clk or negedge rst_n) begin
        if (!rst_n) begin
            ky <= 6'd0;
        end else if (!run) begin
            ky <= 6'd0;
        end else begin
            ky <= ky + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Best candidate
    // ------------------------------------------------------------------------

    // Strictly smaller sums replace the best, so the lowest index wins a tie
    clock_gate u_best_gate (
        .clk     (clk),
        .en      (run && scanning && better),
        .test_en (scan_mode),
        .gclk    (best_clk)
    );

    always_ff @(posedge best_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_sad <= 14'd0;
            best_kx  <= 6'd0;
            best_ky  <= 6'd0;
        end else begin
            best_sad <= head_sad;
            best_kx  <= kx;
            best_ky  <= ky;
        end
    end

endmodule
