// ============================================================================
// frame_store.sv
// AXI4 slave and frame-store model with protocol checks
// ============================================================================

`timescale 1ns / 1ps

module frame_store
    import mctf_tb_pkg::*;
#(
    parameter int SLOTS   = 4,
    parameter int LATENCY = 48
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] m_axi_awaddr,
    input  logic [7:0]  m_axi_awlen,
    input  logic        m_axi_awvalid,
    output logic        m_axi_awready,

    input  logic [63:0] m_axi_wdata,
    input  logic        m_axi_wlast,
    input  logic        m_axi_wvalid,
    output logic        m_axi_wready,

    output logic [1:0]  m_axi_bresp,
    output logic        m_axi_bvalid,
    input  logic        m_axi_bready,

    input  logic [31:0] m_axi_araddr,
    input  logic [7:0]  m_axi_arlen,
    input  logic        m_axi_arvalid,
    output logic        m_axi_arready,

    output logic [63:0] m_axi_rdata,
    output logic [1:0]  m_axi_rresp,
    output logic        m_axi_rlast,
    output logic        m_axi_rvalid,
    input  logic        m_axi_rready
);

    // ------------------------------------------------------------------------
    // Memory and word states
    // ------------------------------------------------------------------------

    // A word state holds acknowledged (bit 0), written without response
    // (bit 1) and the generation of its last write (bits 15:2). Generations
    // count per slot and buffer: a write to line 0, word 0 starts a new one,
    // and a core reset starts one for every buffer.
    localparam int WORDS       = SLOTS * REGION_WORDS;
    localparam int SHOW_ERRORS = 10;

    logic [63:0] memory [WORDS];
    logic [15:0] state  [WORDS];

    logic [13:0] generation [SLOTS][BUFFERS];
    logic [13:0] floor_generation  [SLOTS][BUFFERS];

    logic [8:0]  slot_base   [SLOTS];
    logic        slot_used   [SLOTS];
    int          slot_width  [SLOTS];
    int          slot_height [SLOTS];

    int errors;
    int shown;
    longint cycle;
    int aw_count;
    int ar_count;
    logic [31:0] random_state;
    logic        previous_output_forbidden;
    logic        lost_words_allowed;

    // ------------------------------------------------------------------------
    // Channel settings
    // ------------------------------------------------------------------------

    int aw_percent;
    int w_percent;
    int ar_percent;
    int r_percent;
    int b_delay;
    int wready_low;
    int wready_high;
    int wready_phase;
    int error_writes;
    int error_reads;

    // ------------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------------

    logic [31:0] aw_addresses   [$];
    logic [7:0]  aw_lengths    [$];
    int          aw_slots   [$];
    int          aw_buffers [$];
    int          aw_beat;

    logic [63:0] w_beats [$];
    logic        w_lasts [$];

    longint      b_times  [$];
    int          b_first_words [$];
    int          b_word_counts [$];

    logic [63:0] r_beats [$];
    logic        r_lasts [$];
    logic        r_swaps [$];
    longint      r_times [$];

    // Words whose next read returns other data with SLVERR
    int          swap_offsets [$];
    logic [63:0] swap_words   [$];
    logic        r_swapped;

    // Read beats held back past the latency bound, and reads of each slot's
    // decimated buffer (the search band)
    logic        r_holds [$];
    logic        holding;
    logic [8:0]  hold_base;
    int          hold_row;
    int          hold_kind;
    int          band_reads [SLOTS];

    logic        aw_waiting;
    logic [31:0] aw_held_addr;
    logic [7:0]  aw_held_len;
    logic        w_waiting;
    logic [63:0] w_held_data;
    logic        w_held_last;
    logic        ar_waiting;
    logic [31:0] ar_held_addr;
    logic [7:0]  ar_held_len;

    initial begin
        errors = 0;
        shown = 0;
        cycle = 0;
        aw_count = 0;
        ar_count = 0;
        random_state = 32'h1234_5678;
        previous_output_forbidden = 1'b0;
        lost_words_allowed = 1'b0;
        aw_percent = 90;
        w_percent = 90;
        ar_percent = 90;
        r_percent = 90;
        b_delay = 16;
        wready_low = 0;
        wready_high = 0;
        wready_phase = 0;
        error_writes = 0;
        error_reads = 0;
        aw_beat = 0;
        aw_waiting = 1'b0;
        w_waiting = 1'b0;
        ar_waiting = 1'b0;
        aw_held_addr = '0;
        aw_held_len = '0;
        w_held_data = '0;
        w_held_last = 1'b0;
        ar_held_addr = '0;
        ar_held_len = '0;
        r_swapped = 1'b0;
        holding = 1'b0;
        hold_base = '0;
        hold_row = 0;
        hold_kind = 0;
        for (int s = 0; s < SLOTS; s++) begin
            band_reads[s] = 0;
            slot_base[s] = '0;
            slot_used[s] = 1'b0;
            slot_width[s] = 0;
            slot_height[s] = 0;
            for (int b = 0; b < BUFFERS; b++) begin
                generation[s][b] = 14'd1;
                floor_generation[s][b] = 14'd1;
            end
        end
        for (int i = 0; i < WORDS; i++) begin
            memory[i] = '0;
            state[i] = '0;
        end
    end

    // ------------------------------------------------------------------------
    // Set-up from the bench
    // ------------------------------------------------------------------------

    function automatic int find_slot(input logic [8:0] base);
        for (int s = 0; s < SLOTS; s++)
            if (slot_used[s] && slot_base[s] == base)
                return s;
        return -1;
    endfunction

    function automatic void map_slot(input logic [8:0] base, input int width, input int height);
        int s;
        s = find_slot(base);
        if (s < 0) begin
            for (int i = SLOTS - 1; i >= 0; i--)
                if (!slot_used[i])
                    s = i;
            if (s < 0) begin
                $display("BENCH ERROR frame store: no free slot for base 0x%03h", base);
                errors++;
                return;
            end
            slot_used[s] = 1'b1;
            slot_base[s] = base;
        end
        if (width > slot_width[s])
            slot_width[s] = width;
        if (height > slot_height[s])
            slot_height[s] = height;
    endfunction

    function automatic void set_mode(input logic [31:0] percents, input int delay,
                                     input logic [31:0] pattern);
        aw_percent = int'(percents[7:0]);
        w_percent = int'(percents[15:8]);
        ar_percent = int'(percents[23:16]);
        r_percent = int'(percents[31:24]);
        b_delay = (delay > 0) ? delay : 1;
        wready_low = int'(pattern[15:0]);
        wready_high = int'(pattern[31:16]);
        wready_phase = 0;
    endfunction

    // The next responses and read beats answer SLVERR
    function automatic void inject_errors(input int writes, input int reads);
        error_writes = writes;
        error_reads = reads;
    endfunction

    // The next read of the word at this region offset, in any slot, returns
    // `word` with SLVERR, which the design must use as it came
    function automatic void swap_read(input int offset, input logic [63:0] word);
        swap_offsets.push_back(offset);
        swap_words.push_back(word);
    endfunction

    // Data of reads of the decimated buffer at `base`, from decimated row
    // `row` on, waits until release_reads, however long past the bound.
    // Kind 1 holds reads of the raw and vesselness lines from `row` on.
    function automatic void hold_reads(input logic [8:0] base, input int row, input int kind);
        holding = 1'b1;
        hold_base = base;
        hold_row = row;
        hold_kind = kind;
    endfunction

    function automatic void release_reads();
        holding = 1'b0;
        foreach (r_holds[k])
            r_holds[k] = 1'b0;
    endfunction

    function automatic int decimated_reads(input logic [8:0] base);
        int s;
        s = find_slot(base);
        return (s < 0) ? 0 : band_reads[s];
    endfunction

    function automatic void set_seed(input logic [31:0] seed);
        random_state = next_random(seed ^ 32'h9E37_79B9);
    endfunction

    function automatic void forbid_previous_output(input logic forbidden);
        previous_output_forbidden = forbidden;
    endfunction

    // Pass 2 of a frame that lost pass 1 beats reads the words it lost
    function automatic void allow_lost_words(input logic allowed);
        lost_words_allowed = allowed;
    endfunction

    function automatic logic [63:0] peek(input int slot, input int offset);
        return memory[slot * REGION_WORDS + offset / 8];
    endfunction

    // Written and acknowledged in the current generation of its buffer
    function automatic logic current(input int slot, input int buffer, input int offset);
        logic [15:0] word_state;
        word_state = state[slot * REGION_WORDS + offset / 8];
        return word_state[0] && word_state[15:2] == generation[slot][buffer];
    endfunction

    function automatic int outstanding();
        return aw_addresses.size() + w_beats.size() + b_times.size() + r_beats.size()
               + int'(m_axi_bvalid) + int'(m_axi_rvalid);
    endfunction

    function automatic int random_below(input int limit);
        random_state = next_random(random_state);
        return int'(random_state % 32'(limit));
    endfunction

    function automatic logic draw(input int percent);
        return random_below(100) < percent;
    endfunction

    function automatic int buffer_start(input int buffer);
        case (buffer)
            BUF_RAW: return OFFSET_RAW;
            BUF_VES: return OFFSET_VES;
            BUF_DEC: return OFFSET_DEC;
            BUF_VEC: return OFFSET_VEC;
            BUF_DEV: return OFFSET_DEV;
            default: return OFFSET_OUT;
        endcase
    endfunction

    function automatic void fail(input string text);
        errors++;
        if (shown < SHOW_ERRORS)
            $display("BENCH ERROR frame store, cycle %0d: %s", cycle, text);
        else if (shown == SHOW_ERRORS)
            $display("BENCH ERROR frame store: further errors not shown");
        shown++;
    endfunction

    // ------------------------------------------------------------------------
    // Address checks
    // ------------------------------------------------------------------------

    // Buffer of an offset, with the line and byte limits of the slot's geometry
    function automatic int buffer_of(input int offset, output int line, output int column,
                                     output int line_bytes, output int lines, input int slot);
        int width;
        int height;
        width = slot_width[slot];
        height = slot_height[slot];
        if (offset < OFFSET_VES) begin
            line = offset / 2048; column = offset % 2048;
            line_bytes = 2 * width; lines = height;
            return BUF_RAW;
        end
        if (offset < OFFSET_DEC) begin
            line = (offset - OFFSET_VES) / 1024; column = (offset - OFFSET_VES) % 1024;
            line_bytes = width; lines = height;
            return BUF_VES;
        end
        if (offset < OFFSET_VEC) begin
            line = (offset - OFFSET_DEC) / 256; column = (offset - OFFSET_DEC) % 256;
            line_bytes = width / 4; lines = height / 4;
            return BUF_DEC;
        end
        if (offset < OFFSET_DEV) begin
            line = (offset - OFFSET_VEC) / 64; column = (offset - OFFSET_VEC) % 64;
            line_bytes = 64; lines = height / 64;
            return BUF_VEC;
        end
        if (offset == OFFSET_DEV) begin
            line = 0; column = 0; line_bytes = 8; lines = 1;
            return BUF_DEV;
        end
        if (offset >= OFFSET_OUT && offset < OFFSET_OUT + 32'h200000) begin
            line = (offset - OFFSET_OUT) / 2048; column = (offset - OFFSET_OUT) % 2048;
            line_bytes = 2 * width; lines = height;
            return BUF_OUT;
        end
        line = 0; column = 0; line_bytes = 0; lines = 0;
        return -1;
    endfunction

    // Slot and buffer of a burst, or -1 after reporting why it is illegal
    function automatic int check_burst(input string kind, input logic [31:0] address,
                                       input logic [7:0] length, output int slot,
                                       output int buffer);
        int offset;
        int line;
        int column;
        int line_bytes;
        int lines;
        int bytes;
        bytes = (int'(length) + 1) * 8;
        slot = find_slot(address[31:23]);
        buffer = -1;
        offset = int'(address[22:0]);

        assert (address[2:0] == 3'b000)
        else begin
            fail($sformatf("%s at 0x%08h is not 8-byte aligned", kind, address));
            return -1;
        end
        assert (length <= 8'd7)
        else begin
            fail($sformatf("%s at 0x%08h has %0d beats, more than 8", kind, address, length + 1));
            return -1;
        end
        assert ((address & 32'hFFF) + bytes <= 32'h1000)
        else begin
            fail($sformatf("%s at 0x%08h of %0d beats crosses a 4 KB boundary", kind, address,
                           length + 1));
            return -1;
        end
        assert (slot >= 0)
        else begin
            fail($sformatf("%s at 0x%08h is outside every frame-store region", kind, address));
            return -1;
        end
        buffer = buffer_of(offset, line, column, line_bytes, lines, slot);
        assert (buffer >= 0 && line < lines && column + bytes <= line_bytes)
        else begin
            fail($sformatf("%s at 0x%08h of %0d beats is outside the buffers (line %0d, byte %0d)",
                           kind, address, length + 1, line, column));
            return -1;
        end
        return slot;
    endfunction

    // ------------------------------------------------------------------------
    // Write address, data and response
    // ------------------------------------------------------------------------

    function automatic void take_write_beat();
        logic [31:0] address;
        logic [63:0] data;
        logic        last;
        int slot;
        int buffer;
        int index;
        logic [15:0] word_state;

        address = aw_addresses[0] + 32'(aw_beat * 8);
        slot = aw_slots[0];
        buffer = aw_buffers[0];
        data = w_beats.pop_front();
        last = w_lasts.pop_front();
        assert (last == (aw_beat == int'(aw_lengths[0])))
        else fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at 0x%08h", last, aw_beat,
                            aw_lengths[0] + 1, aw_addresses[0]));

        if (slot >= 0) begin
            if (int'(address[22:0]) == buffer_start(buffer))
                generation[slot][buffer] = generation[slot][buffer] + 14'd1;
            index = slot * REGION_WORDS + int'(address[22:3]);
            word_state = state[index];
            assert (!(word_state[15:2] == generation[slot][buffer] && word_state[1:0] != 2'b00))
            else fail($sformatf("write of 0x%08h repeated in the same frame", address));
            memory[index] = data;
            state[index] = {generation[slot][buffer], 2'b10};
        end

        if (aw_beat == int'(aw_lengths[0])) begin
            b_times.push_back(cycle + 1 + longint'(random_below(b_delay)));
            b_first_words.push_back((slot >= 0) ? slot * REGION_WORDS + int'(aw_addresses[0][22:3]) : -1);
            b_word_counts.push_back(int'(aw_lengths[0]) + 1);
            void'(aw_addresses.pop_front());
            void'(aw_lengths.pop_front());
            void'(aw_slots.pop_front());
            void'(aw_buffers.pop_front());
            aw_beat = 0;
        end else begin
            aw_beat++;
        end
    endfunction

    function automatic void complete_response();
        int first;
        int count;
        void'(b_times.pop_front());
        first = b_first_words.pop_front();
        count = b_word_counts.pop_front();
        if (first >= 0)
            for (int i = 0; i < count; i++)
                if (state[first + i][1])
                    state[first + i] = {state[first + i][15:2], 2'b01};
    endfunction

    // ------------------------------------------------------------------------
    // Read address and data
    // ------------------------------------------------------------------------

    function automatic void take_read(input logic [31:0] address, input logic [7:0] length);
        int slot;
        int buffer;
        int index;
        logic [15:0] word_state;
        logic [13:0] needed;
        logic [31:0] word_address;
        int swap;
        logic held;

        ar_count++;
        if (check_burst("read", address, length, slot, buffer) >= 0) begin
            if (buffer == BUF_DEC)
                band_reads[slot]++;
            held = holding && slot_base[slot] == hold_base
                   && ((hold_kind == 0 && buffer == BUF_DEC
                        && int'(address[22:0]) >= OFFSET_DEC + 256 * hold_row)
                       || (hold_kind == 1 && buffer == BUF_RAW
                           && int'(address[22:0]) >= OFFSET_RAW + 2048 * hold_row)
                       || (hold_kind == 1 && buffer == BUF_VES
                           && int'(address[22:0]) >= OFFSET_VES + 1024 * hold_row));
            needed = (buffer == BUF_DEC) ? floor_generation[slot][buffer] : generation[slot][buffer];
            assert (!(buffer == BUF_OUT && previous_output_forbidden))
            else fail($sformatf("read of the previous output at 0x%08h by a frame without history",
                                address));
            for (int i = 0; i <= int'(length); i++) begin
                word_address = address + 32'(8 * i);
                index = slot * REGION_WORDS + int'(word_address[22:3]);
                word_state = state[index];
                assert (!word_state[1])
                else fail($sformatf("read of 0x%08h before the write response that covers it",
                                    word_address));
                assert (word_state[1] || (word_state[0] && word_state[15:2] >= needed)
                        || (lost_words_allowed && buffer != BUF_OUT))
                else fail($sformatf("read of 0x%08h, which this frame has not written", word_address));
                swap = -1;
                foreach (swap_offsets[k])
                    if (swap_offsets[k] == int'(word_address[22:0]) && swap < 0)
                        swap = k;
                if (swap >= 0) begin
                    r_beats.push_back(swap_words[swap]);
                    swap_offsets.delete(swap);
                    swap_words.delete(swap);
                end else begin
                    r_beats.push_back(memory[index]);
                end
                r_swaps.push_back(swap >= 0);
                r_lasts.push_back(i == int'(length));
                r_times.push_back(cycle + longint'(LATENCY));
                r_holds.push_back(held);
            end
        end else begin
            for (int i = 0; i <= int'(length); i++) begin
                r_beats.push_back(64'hDEAD_DEAD_DEAD_DEAD);
                r_swaps.push_back(1'b0);
                r_lasts.push_back(i == int'(length));
                r_times.push_back(cycle + longint'(LATENCY));
                r_holds.push_back(1'b0);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the slave port
    // ------------------------------------------------------------------------

    function automatic void reset_port();
        aw_addresses.delete();
        aw_lengths.delete();
        aw_slots.delete();
        aw_buffers.delete();
        w_beats.delete();
        w_lasts.delete();
        b_times.delete();
        b_first_words.delete();
        b_word_counts.delete();
        r_beats.delete();
        r_lasts.delete();
        r_swaps.delete();
        r_times.delete();
        r_holds.delete();
        aw_beat = 0;
        aw_waiting = 1'b0;
        w_waiting = 1'b0;
        ar_waiting = 1'b0;
        previous_output_forbidden = 1'b0;
        lost_words_allowed = 1'b0;
        for (int s = 0; s < SLOTS; s++)
            for (int b = 0; b < BUFFERS; b++) begin
                generation[s][b] = generation[s][b] + 14'd1;
                floor_generation[s][b] = generation[s][b];
            end
    endfunction

    // ------------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------------

    logic in_reset;
    int   slot;
    int   buffer;

    initial in_reset = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            if (!in_reset)
                reset_port();
            in_reset <= 1'b1;
            m_axi_awready <= 1'b0;
            m_axi_wready <= 1'b0;
            m_axi_arready <= 1'b0;
            m_axi_bvalid <= 1'b0;
            m_axi_bresp <= 2'b00;
            m_axi_rvalid <= 1'b0;
            m_axi_rdata <= '0;
            m_axi_rresp <= 2'b00;
            m_axi_rlast <= 1'b0;
        end else begin
            in_reset <= 1'b0;
            cycle = cycle + 1;

            assert (!$isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready,
                                 m_axi_rready}))
            else fail("an AXI valid or ready output is unknown");

            // A valid stays high with its payload until the transfer
            assert (!aw_waiting || (m_axi_awvalid && m_axi_awaddr == aw_held_addr
                                    && m_axi_awlen == aw_held_len))
            else fail("AWVALID or the write address changed before AWREADY");
            assert (!w_waiting || (m_axi_wvalid && m_axi_wdata == w_held_data
                                   && m_axi_wlast == w_held_last))
            else fail("WVALID or the write data changed before WREADY");
            assert (!ar_waiting || (m_axi_arvalid && m_axi_araddr == ar_held_addr
                                    && m_axi_arlen == ar_held_len))
            else fail("ARVALID or the read address changed before ARREADY");
            aw_waiting = m_axi_awvalid && !m_axi_awready;
            aw_held_addr = m_axi_awaddr;
            aw_held_len = m_axi_awlen;
            w_waiting = m_axi_wvalid && !m_axi_wready;
            w_held_data = m_axi_wdata;
            w_held_last = m_axi_wlast;
            ar_waiting = m_axi_arvalid && !m_axi_arready;
            ar_held_addr = m_axi_araddr;
            ar_held_len = m_axi_arlen;

            // Transfers of this edge
            if (m_axi_awvalid && m_axi_awready) begin
                aw_count++;
                aw_addresses.push_back(m_axi_awaddr);
                aw_lengths.push_back(m_axi_awlen);
                aw_slots.push_back(check_burst("write", m_axi_awaddr, m_axi_awlen, slot, buffer));
                aw_buffers.push_back(buffer);
            end
            if (m_axi_wvalid && m_axi_wready) begin
                w_beats.push_back(m_axi_wdata);
                w_lasts.push_back(m_axi_wlast);
            end
            while (aw_addresses.size() > 0 && w_beats.size() > 0)
                take_write_beat();
            if (m_axi_bvalid && m_axi_bready) begin
                complete_response();
                if (m_axi_bresp != 2'b00)
                    error_writes--;
            end
            if (m_axi_arvalid && m_axi_arready)
                take_read(m_axi_araddr, m_axi_arlen);
            if (m_axi_rvalid && m_axi_rready) begin
                if (m_axi_rresp != 2'b00 && !r_swapped)
                    error_reads--;
                void'(r_beats.pop_front());
                void'(r_lasts.pop_front());
                void'(r_swaps.pop_front());
                void'(r_times.pop_front());
                void'(r_holds.pop_front());
            end

            // Ready outputs for the next cycle
            m_axi_awready <= draw(aw_percent);
            m_axi_arready <= draw(ar_percent);
            if (wready_low > 0) begin
                m_axi_wready <= wready_phase >= wready_low && draw(w_percent);
                wready_phase = (wready_phase + 1) % (wready_low + wready_high);
            end else begin
                m_axi_wready <= draw(w_percent);
            end

            // Response and read data, held until taken
            if (!(m_axi_bvalid && !m_axi_bready)) begin
                m_axi_bvalid <= b_times.size() > 0 && b_times[0] <= cycle;
                m_axi_bresp <= (error_writes > 0) ? 2'b10 : 2'b00;
            end
            if (!(m_axi_rvalid && !m_axi_rready)) begin
                if (r_beats.size() > 0 && r_times[0] <= cycle && !r_holds[0]) begin
                    m_axi_rvalid <= draw(r_percent);
                    m_axi_rdata <= r_beats[0];
                    m_axi_rlast <= r_lasts[0];
                    m_axi_rresp <= (error_reads > 0 || r_swaps[0]) ? 2'b10 : 2'b00;
                    r_swapped <= r_swaps[0];
                end else begin
                    m_axi_rvalid <= 1'b0;
                end
            end
        end
    end

endmodule
