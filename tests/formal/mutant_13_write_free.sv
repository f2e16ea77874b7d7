// ============================================================================
// mutant_13_write_free.sv
// Free words of the decimation buffer stay within 15
// ============================================================================

module mutant_13_write_free #(
    parameter int DEPTH = 12
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_mode,
    input  logic [5:0][5:0] stream_free,

    // Decimation buffer and data order state
    input  logic [4:0]      used,
    input  logic [2:0]      partial_len,
    input  logic [1:0]      slot_valid,
    input  logic [1:0][2:0] slot_len,
    input  logic            slot_write,
    input  logic            order_valid,
    input  logic [2:0]      order_stream,
    input  logic [2:0]      order_len,
    input  logic [2:0]      beat_count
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

    // Scan mode opens every clock gate, so the buffer counts mean nothing there
    always_comb begin
        assume (!scan_mode);
    end

    // ------------------------------------------------------------------------
    // Words held against bursts owed
    // ------------------------------------------------------------------------

    // Beats taken past an eighth without a last are counted in used but in no
    // burst, so the words held are at least the beats still owed
    logic [5:0] owed;

    always_comb begin
        owed = 6'(partial_len);
        for (int i = 0; i < 2; i++) begin
            if (slot_valid[i]) begin
                owed = owed + 6'(slot_len[i]) + 6'd1;
            end
        end
        if (order_valid && (order_stream == 3'd2)) begin
            owed = owed + 6'(order_len) + 6'd1 - 6'(beat_count);
        end
    end

    always_comb begin
        assert (used <= 5'(DEPTH));
        assert (6'(used) >= owed);
        assert (!order_valid || (beat_count <= order_len));
        assert (order_valid || (beat_count == 3'd0));
        assert ((partial_len == 3'd0) || !slot_valid[slot_write]);
    end

    // ------------------------------------------------------------------------
    // Saturated slack never chosen
    // ------------------------------------------------------------------------

    always_comb begin
        assert (stream_free[2] <= 6'd15);
    end

endmodule

`ifdef BAD_INPUT
bind axi_master mutant_13_write_free #(.DEPTH (16)) u_proof (
`else
bind axi_master mutant_13_write_free #(.DEPTH (12)) u_proof (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .stream_free  (stream_free),
    .used         (u_dec.used),
    .partial_len  (u_dec.partial_len),
    .slot_valid   (u_dec.slot_valid),
    .slot_len     (u_dec.slot_len),
    .slot_write   (u_dec.slot_write),
    .order_valid  (u_write.order_valid),
    .order_stream (u_write.order_stream),
    .order_len    (u_write.order_len),
    .beat_count   (u_write.beat_count)
);
