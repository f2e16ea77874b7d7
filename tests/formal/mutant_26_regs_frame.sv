// ============================================================================
// mutant_26_regs_frame.sv
// Pass 1 height snapshot keeps bit 3 clear
// ============================================================================

module mutant_26_regs_frame (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        p1_start,
    input  logic        can_accept,
    input  logic        can_restart,
    input  logic [10:0] s1_height
);

    // ------------------------------------------------------------------------
    // Functional mode from reset
    // ------------------------------------------------------------------------

    logic first;
    logic toggled;

    formal_clock u_clock (
        .clk     (clk),
        .first   (first),
        .toggled (toggled)
    );

    always_comb begin
        assume (toggled);
        if (first) begin
            assume (!clk);
            assume (!rst_n);
        end
    end

    // Scan mode opens the snapshot gates on every clock
    always_comb begin
        assume (!scan_mode);
    end

    // ------------------------------------------------------------------------
    // Start rule of the pixel input, proved there
    // ------------------------------------------------------------------------

    always_comb begin
        assume (!p1_start || can_accept || can_restart);
    end

    // ------------------------------------------------------------------------
    // Height bit 3
    // ------------------------------------------------------------------------

    always_comb begin
        assert (!s1_height[3]);
    end

endmodule

bind regs_frame mutant_26_regs_frame u_proof (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .p1_start    (p1_start),
    .can_accept  (can_accept),
    .can_restart (can_restart),
    .s1_height   (s1_height)
);
