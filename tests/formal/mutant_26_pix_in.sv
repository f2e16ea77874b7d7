// ============================================================================
// mutant_26_pix_in.sv
// Frame start only when the frame can be accepted
// ============================================================================

module mutant_26_pix_in (
    input  logic p1_start,
    input  logic can_accept,
    input  logic can_restart
);

    always_comb begin
`ifdef BAD_INPUT
        assert (!p1_start || can_accept);
`else
        assert (!p1_start || can_accept || can_restart);
`endif
    end

endmodule

bind pix_in mutant_26_pix_in u_proof (
    .p1_start    (p1_start),
    .can_accept  (can_accept),
    .can_restart (can_restart)
);
