// ============================================================================
// irq_monitor.sv
// Interrupt level against the expected STATUS and IRQ_ENABLE
// ============================================================================

`timescale 1ns / 1ps

module irq_monitor
    import mctf_tb_pkg::*;
();

    localparam int SHOW_ERRORS = 10;

    int          errors;
    int          shown;
    longint      cycle;

    // IRQ_ENABLE as written, and a write of it that may or may not have
    // taken effect yet
    logic [6:0]  enable;
    logic [6:0]  enable_next;
    logic        enabling;

    // STATUS bits known to be set, bits of a W1C under way, and a group of
    // which at least one is set
    logic [6:0]  status;
    logic [6:0]  clearing;
    logic [6:0]  some;

    // Bits 1 to 6 whose events the bench may cause now; bit 0 follows the
    // frames outstanding
    logic [6:0]  events;

    logic        pin;
    int          changes;
    int          read_changes;
    int          watch_changes;

    initial begin
        errors = 0;
        shown = 0;
        cycle = 0;
        enable = IRQ_ENABLE_RESET;
        enable_next = IRQ_ENABLE_RESET;
        enabling = 1'b0;
        status = '0;
        clearing = '0;
        some = '0;
        events = 7'h7E;
        pin = 1'b0;
        changes = 0;
        read_changes = 0;
        watch_changes = 0;
    end

    function automatic void fail(input string text);
        errors++;
        if (shown < SHOW_ERRORS)
            $display("BENCH ERROR interrupt, cycle %0d: %s", cycle, text);
        shown++;
    endfunction

    // ------------------------------------------------------------------------
    // Expected level
    // ------------------------------------------------------------------------

    function automatic logic [6:0] surely_enabled();
        return enable & (enabling ? enable_next : EVENT_BITS);
    endfunction

    function automatic logic [6:0] maybe_enabled();
        return enable | (enabling ? enable_next : 7'h00);
    endfunction

    function automatic logic surely_high();
        logic [6:0] on;
        on = surely_enabled();
        return (status & ~clearing & on) != 0
               || (some != 0 && (some & (clearing | ~on)) == 0);
    endfunction

    // Frame-done events show on the pin as rises
    function automatic logic frames_visible();
        return surely_enabled() == 7'h01 && !status[0] && !clearing[0] && some == 0;
    endfunction

    function automatic logic frame_done_shown();
        return surely_enabled()[0] && status[0] && !clearing[0];
    endfunction

    // ------------------------------------------------------------------------
    // Each clk_core cycle out of reset
    // ------------------------------------------------------------------------

    // Takes the level of the cycle that has just ended. Returns 1 when the
    // pin shows a frame-done event: it rose while frame_done was the one
    // enabled bit that could rise.
    function automatic logic sample(input logic level, input logic frames_out, input longint now);
        logic [6:0] on;
        logic [6:0] candidates;
        logic       frame;
        frame = 1'b0;
        cycle = now;
        if (level !== pin)
            changes++;
        pin = level;
        on = maybe_enabled();

        if (level) begin
            if (((status | some) & on) == 0) begin
                candidates = {events[6:1], frames_out} & on;
                if (candidates == 0) begin
                    if (surely_enabled() == 7'h01)
                        fail("irq_frame_done with no frame outstanding");
                    else
                        fail($sformatf("irq_frame_done high while no bit enabled by 0x%02h is set or due",
                                       on));
                    some = on;
                end else if ($onehot(candidates)) begin
                    status = status | candidates;
                    frame = candidates[0];
                end else begin
                    some = candidates;
                end
            end
        end else if (surely_high()) begin
            fail($sformatf("irq_frame_done low while STATUS 0x%02h is set under IRQ_ENABLE 0x%02h",
                           status | some, surely_enabled()));
            status = '0;
            some = '0;
        end
        return frame;
    endfunction

    function automatic void reset_core();
        enable = IRQ_ENABLE_RESET;
        status = '0;
        some = '0;
        if (pin)
            changes++;
        pin = 1'b0;
    endfunction

    function automatic void set_events(input logic [6:0] mask);
        events = mask & 7'h7E;
    endfunction

    // ------------------------------------------------------------------------
    // Register accesses, from the request to the fall of the acknowledge
    // ------------------------------------------------------------------------

    function automatic void write_begin(input logic [11:0] address, input logic [31:0] data);
        if (address[11:2] == REG_IRQ_ENABLE[11:2]) begin
            enabling = 1'b1;
            enable_next = data[6:0];
        end else if (address[11:2] == REG_STATUS[11:2]) begin
            clearing = clearing | data[6:0];
        end
    endfunction

    function automatic void write_end(input logic [11:0] address, input logic [31:0] data);
        if (address[11:2] == REG_IRQ_ENABLE[11:2]) begin
            enable = enable_next;
            enabling = 1'b0;
        end else if (address[11:2] == REG_STATUS[11:2]) begin
            status = status & ~data[6:0];
            if ((some & data[6:0]) != 0)
                some = '0;
            clearing = clearing & ~data[6:0];
        end
    endfunction

    function automatic void read_begin();
        read_changes = changes;
    endfunction

    // A read samples STATUS in one unknown cycle of its handshake. While the
    // pin holds through the handshake and nothing else is written, the bits
    // read must give that level.
    function automatic void read_end(input logic [11:0] address, input logic [31:0] data);
        logic steady;
        steady = changes == read_changes && !enabling && clearing == 0;
        if (address[11:2] == REG_STATUS[11:2]) begin
            if (steady && pin && (data[6:0] & enable) == 0)
                fail($sformatf("irq_frame_done high through a read of STATUS 0x%08h under IRQ_ENABLE 0x%02h",
                               data, enable));
            if (steady && !pin && (data[6:0] & enable) != 0)
                fail($sformatf("irq_frame_done low through a read of STATUS 0x%08h under IRQ_ENABLE 0x%02h",
                               data, enable));
            if (clearing == 0) begin
                if ((status & ~data[6:0]) != 0)
                    fail($sformatf("STATUS reads 0x%08h, without bits 0x%02h that the pin showed set",
                                   data, status & ~data[6:0]));
                if (some != 0 && (some & data[6:0]) == 0)
                    fail($sformatf("irq_frame_done rose, and none of STATUS 0x%02h is set (0x%08h)",
                                   some, data));
                status = data[6:0];
                some = '0;
            end
        end else if (address[11:2] == REG_IRQ_ENABLE[11:2]) begin
            if (!enabling && data !== {25'd0, enable})
                fail($sformatf("IRQ_ENABLE reads 0x%08h, expected 0x%02h", data, enable));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Checks of the steps
    // ------------------------------------------------------------------------

    function automatic void expect_level(input logic level);
        if (pin !== level)
            fail($sformatf("irq_frame_done is %0d, expected %0d", pin, level));
    endfunction

    function automatic void watch_begin();
        watch_changes = changes;
    endfunction

    function automatic void watch_end(input logic level);
        if (changes != watch_changes || pin !== level)
            fail($sformatf("irq_frame_done changed %0d times and ends at %0d, where it must hold %0d",
                           changes - watch_changes, pin, level));
    endfunction

endmodule
