// ============================================================================
// axi_write_buffer.sv
// Burst buffer of one write stream
// ============================================================================

module axi_write_buffer #(
    parameter int DEPTH  = 16,
    parameter int BURSTS = 2,
    parameter int WIDTH  = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,

    // Stream beats
    input  logic             in_valid,
    input  logic [31:3]      in_addr,
    input  logic [WIDTH-1:0] in_data,
    input  logic             in_last,
    input  logic             in_parity,
    output logic             in_ready,

    // Frame abort
    input  logic             frame_abort,
    input  logic             abort_parity,

    // Complete bursts towards the address channel
    output logic             burst_valid,
    output logic [31:3]      burst_addr,
    output logic [2:0]       burst_len,
    output logic             burst_parity,
    input  logic             burst_pop,

    // Beats towards the data channel
    output logic [WIDTH-1:0] beat_data,
    input  logic             beat_pop,

    // Free words, and beats held per parity
    output logic [5:0]       free,
    output logic [1:0]       busy
);

    localparam int INDEX = $clog2(DEPTH);
    localparam int SLOT  = (BURSTS > 1) ? $clog2(BURSTS) : 1;
    localparam int COUNT = (INDEX >= 3) ? INDEX + 1 : 3;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic [INDEX-1:0] write_ptr;
    logic [INDEX-1:0] start_ptr;
    logic [INDEX-1:0] read_ptr;
    logic [COUNT-1:0] used;
    logic [2:0]       partial_len;
    logic             partial_parity;
    logic             skipping;

    logic [SLOT-1:0]   slot_write;
    logic [SLOT-1:0]   slot_read;
    logic [BURSTS-1:0][31:3] slot_addr;
    logic [BURSTS-1:0][2:0]  slot_len;
    logic [BURSTS-1:0]       slot_parity;
    logic [BURSTS-1:0] slot_valid;

    logic [DEPTH-1:0][WIDTH-1:0] storage;

    // ------------------------------------------------------------------------
    // Beat intake
    // ------------------------------------------------------------------------

    logic       in_space;
    logic       take;
    logic       start;
    logic       complete;
    logic       overflow;
    logic [2:0] held_len;
    logic       held_parity;
    logic       held_skip;
    logic       abort_hit;
    logic       drop_partial;
    logic [2:0] rewind_len;

    assign in_space = (used != COUNT'(DEPTH))
                    & ((partial_len != 3'd0) | ~slot_valid[slot_write]);

    // A pass 1 beat that finds the buffer not ready is lost
    assign in_ready = in_space & ~skipping;
    assign take     = in_valid & in_ready;
    assign start    = take & (partial_len == 3'd0);
    assign complete = take & in_last;
    assign overflow = in_valid & ~skipping & ~in_space;

    // A lost beat discards its whole burst and the rest of it, so no burst
    // goes out with a gap
    always_comb begin
        if (overflow) begin
            held_len    = 3'd0;
            held_parity = in_parity;
            held_skip   = ~in_last;
        end else begin
            held_len    = complete ? 3'd0 : (take ? partial_len + 3'd1 : partial_len);
            held_parity = start ? in_parity : partial_parity;
            held_skip   = skipping & ~(in_valid & in_last);
        end
    end

    // The abort acts after this cycle's beat, so a beat taken in the abort
    // cycle goes with its partial burst, and a burst it completes goes out
    assign abort_hit    = frame_abort & (held_parity == abort_parity);
    assign drop_partial = abort_hit & (held_len != 3'd0);

    always_comb begin
        if (overflow) begin
            rewind_len = partial_len;
        end else if (drop_partial) begin
            rewind_len = held_len;
        end else begin
            rewind_len = 3'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_len    <= 3'd0;
            partial_parity <= 1'b0;
            skipping       <= 1'b0;
        end else begin
            partial_len    <= drop_partial ? 3'd0 : held_len;
            partial_parity <= held_parity;
            skipping       <= held_skip & ~abort_hit;
        end
    end

    // ------------------------------------------------------------------------
    // Write pointers
    // ------------------------------------------------------------------------

    logic [INDEX-1:0] write_step;
    logic [INDEX-1:0] write_next;
    logic             complete_clk;

    assign write_step = (write_ptr == INDEX'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
    assign write_next = (overflow | drop_partial) ? start_ptr : write_step;

    // Pointers under four bits keep their load test on clk
    if (INDEX >= 4) begin : g_write_gate
        logic write_clk;

        clock_gate u_gate (
            .clk     (clk),
            .en      (overflow | drop_partial | take),
            .test_en (scan_mode),
            .gclk    (write_clk)
        );

        always_ff @(posedge write_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_ptr <= '0;
            end else begin
                write_ptr <= write_next;
            end
        end
    end else begin : g_write_hold
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_ptr <= '0;
            end else if (overflow | drop_partial | take) begin
                write_ptr <= write_next;
            end
        end
    end

    clock_gate u_complete_gate (
        .clk     (clk),
        .en      (complete),
        .test_en (scan_mode),
        .gclk    (complete_clk)
    );

    always_ff @(posedge complete_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_ptr <= '0;
        end else begin
            start_ptr <= write_step;
        end
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    logic [INDEX-1:0] read_next;

    assign read_next = (read_ptr == INDEX'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used <= '0;
        end else begin
            used <= used + COUNT'(take) - COUNT'(beat_pop) - COUNT'(rewind_len);
        end
    end

    if (INDEX >= 4) begin : g_read_gate
        logic read_clk;

        clock_gate u_gate (
            .clk     (clk),
            .en      (beat_pop),
            .test_en (scan_mode),
            .gclk    (read_clk)
        );

        always_ff @(posedge read_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_ptr <= '0;
            end else begin
                read_ptr <= read_next;
            end
        end
    end else begin : g_read_hold
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_ptr <= '0;
            end else if (beat_pop) begin
                read_ptr <= read_next;
            end
        end
    end

    // With every slot taken, the next burst has no room whatever the words
    assign free = (slot_valid[slot_write] & (partial_len == 3'd0)) ? 6'd0
                                                                   : 6'(DEPTH) - 6'(used);

    // ------------------------------------------------------------------------
    // Burst slots
    // ------------------------------------------------------------------------

    // The slot is written with the first beat and committed with the last,
    // so the address is never held twice
    always_ff @(posedge complete_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_write <= '0;
        end else begin
            slot_write <= (slot_write == SLOT'(BURSTS - 1)) ? '0 : slot_write + 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_read  <= '0;
            slot_valid <= '0;
        end else begin
            if (burst_pop) begin
                slot_read <= (slot_read == SLOT'(BURSTS - 1)) ? '0 : slot_read + 1'b1;
            end
            for (int i = 0; i < BURSTS; i++) begin
                if (complete & (slot_write == SLOT'(i))) begin
                    slot_valid[i] <= 1'b1;
                end else if (burst_pop & (slot_read == SLOT'(i))) begin
                    slot_valid[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge complete_clk) begin
        for (int i = 0; i < BURSTS; i++) begin
            if (slot_write == SLOT'(i)) begin
                slot_len[i] <= partial_len;
            end
        end
    end

    logic slot_clk;

    clock_gate u_slot_gate (
        .clk     (clk),
        .en      (start),
        .test_en (scan_mode),
        .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        for (int i = 0; i < BURSTS; i++) begin
            if (slot_write == SLOT'(i)) begin
                slot_addr[i]   <= in_addr;
                slot_parity[i] <= in_parity;
            end
        end
    end

    assign burst_valid  = slot_valid[slot_read];
    assign burst_addr   = slot_addr[slot_read];
    assign burst_len    = slot_len[slot_read];
    assign burst_parity = slot_parity[slot_read];

    // ------------------------------------------------------------------------
    // Beat storage
    // ------------------------------------------------------------------------

    // Each word has its own clock gate, so the storage flops need no hold mux
    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        logic             word_clk;
        logic [WIDTH-1:0] word;

        clock_gate u_gate (
            .clk     (clk),
            .en      (take & (write_ptr == INDEX'(i))),
            .test_en (scan_mode),
            .gclk    (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= in_data;
        end

        assign storage[i] = word;
    end

    assign beat_data = storage[read_ptr];

    // ------------------------------------------------------------------------
    // Busy per parity
    // ------------------------------------------------------------------------

    always_comb begin
        busy[0] = (partial_len != 3'd0) & ~partial_parity;
        busy[1] = (partial_len != 3'd0) & partial_parity;
        for (int i = 0; i < BURSTS; i++) begin
            busy[0] = busy[0] | (slot_valid[i] & ~slot_parity[i]);
            busy[1] = busy[1] | (slot_valid[i] & slot_parity[i]);
        end
    end

endmodule
