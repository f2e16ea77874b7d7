// ============================================================================
// mctf_tb.sv
// Self-checking testbench of the mctf block
// ============================================================================

`timescale 1ns / 1ps

module mctf_tb;

    import mctf_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    localparam real REG_PERIOD_NS = 40.0;

    real  period_ns;
    logic clk_core;
    logic clk_reg;
    logic rst_core_n;
    logic rst_reg_n;

    initial begin
        period_ns = 8.70;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_core = 1'b0;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // The register clock starts off the core clock's edges
    initial begin
        clk_reg = 1'b0;
        #3.1;
        forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
    end

    // ------------------------------------------------------------------------
    // Design and bench units
    // ------------------------------------------------------------------------

    logic        pix_tvalid;
    logic [15:0] pix_tdata;
    logic        pix_tuser;
    logic        pix_tlast;

    logic [31:0] m_axi_awaddr;
    logic [7:0]  m_axi_awlen;
    logic        m_axi_awvalid;
    logic        m_axi_awready;
    logic [63:0] m_axi_wdata;
    logic        m_axi_wlast;
    logic        m_axi_wvalid;
    logic        m_axi_wready;
    logic [1:0]  m_axi_bresp;
    logic        m_axi_bvalid;
    logic        m_axi_bready;
    logic [31:0] m_axi_araddr;
    logic [7:0]  m_axi_arlen;
    logic        m_axi_arvalid;
    logic        m_axi_arready;
    logic [63:0] m_axi_rdata;
    logic [1:0]  m_axi_rresp;
    logic        m_axi_rlast;
    logic        m_axi_rvalid;
    logic        m_axi_rready;

    logic        reg_req;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    logic        irq_frame_done;
    logic [7:0]  scan_out;

    logic        sent_last;
    int          sent_record;

    mctf dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_reg        (clk_reg),
        .rst_reg_n      (rst_reg_n),
        .pix_tvalid     (pix_tvalid),
        .pix_tdata      (pix_tdata),
        .pix_tuser      (pix_tuser),
        .pix_tlast      (pix_tlast),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (m_axi_awready),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (m_axi_wready),
        .m_axi_bresp    (m_axi_bresp),
        .m_axi_bvalid   (m_axi_bvalid),
        .m_axi_bready   (m_axi_bready),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .irq_frame_done (irq_frame_done),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // The frame store's slave port shares the core reset
    frame_store u_store (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_awlen   (m_axi_awlen),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (m_axi_awready),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (m_axi_wready),
        .m_axi_bresp   (m_axi_bresp),
        .m_axi_bvalid  (m_axi_bvalid),
        .m_axi_bready  (m_axi_bready),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready)
    );

    reg_host u_host (
        .clk_reg   (clk_reg),
        .rst_reg_n (rst_reg_n),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata)
    );

    pixel_source u_source (
        .clk         (clk_core),
        .pix_tvalid  (pix_tvalid),
        .pix_tdata   (pix_tdata),
        .pix_tuser   (pix_tuser),
        .pix_tlast   (pix_tlast),
        .sent_last   (sent_last),
        .sent_record (sent_record)
    );

    frame_checker u_checker ();

    irq_monitor u_irq ();

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    localparam int POLL_CYCLES    = 500;
    localparam int REPORT_ERRORS  = 20;

    string       test_name;
    string       folder;
    logic [31:0] step_words   [MAX_STEPS * 4];
    logic [31:0] record_words [MAX_RECORDS * RECORD_WORDS];
    logic [7:0]  ktable_words [256];
    frame_t      records      [MAX_RECORDS];

    int          errors;
    int          reported;
    longint      cycle;
    longint      cycle_limit;
    longint      irq_deadline;
    longint      wait_limit;
    logic        started;
    int          frames_done;
    int          frames_since_reset;
    longint      figure;
    logic [31:0] shadow_tip;

    // Register port shared by the steps and the interrupt service, which
    // clears STATUS.frame_done after each frame while frames are outstanding
    logic        port_busy;
    logic        service;
    logic        servicing;
    logic        resetting;

    // Frames accepted and not yet done, oldest first
    int          pending [$];
    int          last_queued;
    longint      last_pixel [MAX_RECORDS];

    int          quiet_aw;
    int          quiet_ar;
    int          quiet_frames;
    int          quiet_band;

    initial begin
        errors = 0;
        reported = 0;
        cycle = 0;
        cycle_limit = 6000000;
        irq_deadline = 1500000;
        wait_limit = 3000000;
        started = 1'b0;
        frames_done = 0;
        frames_since_reset = 0;
        port_busy = 1'b0;
        service = 1'b1;
        servicing = 1'b0;
        resetting = 1'b0;
        figure = 0;
        shadow_tip = '0;
        quiet_aw = 0;
        quiet_ar = 0;
        quiet_frames = 0;
        quiet_band = 0;
        last_queued = 0;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        for (int r = 0; r < MAX_RECORDS; r++)
            last_pixel[r] = -1;

        // Both resets assert with an edge, as at power-up
        #1;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
    end

    function automatic void fail(input string text);
        errors++;
        if (reported < REPORT_ERRORS)
            $display("BENCH ERROR cycle %0d: %s", cycle, text);
        reported++;
    endfunction

    function automatic int total_errors();
        return errors + u_store.errors + u_host.errors + u_checker.errors + u_irq.errors;
    endfunction

    task automatic finish();
        if (total_errors() == 0) begin
            $display("%0d frames checked in %0d cycles", frames_done, cycle);
            $display("BENCH PASS");
        end else begin
            $display("%0d errors (bench %0d, frame store %0d, register port %0d, frames %0d, irq %0d)",
                     total_errors(), errors, u_store.errors, u_host.errors, u_checker.errors,
                     u_irq.errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Interrupts and the scoreboard
    // ------------------------------------------------------------------------

    // A frame-done event, from a rise of the pin (timed) or from FRAME_COUNT
    function automatic void frame_done(input logic timed);
        int r;
        int slot;
        if (pending.size() == 0) begin
            fail("irq_frame_done with no frame outstanding");
            return;
        end
        r = pending.pop_front();
        frames_done++;
        frames_since_reset++;
        if (last_pixel[r] < 0) begin
            fail($sformatf("irq_frame_done for record %0d before its last pixel", r));
        end else if (timed) begin
            if (cycle - last_pixel[r] > figure)
                figure = cycle - last_pixel[r];
            $display("record %0d done at cycle %0d, %0d cycles after its last pixel", r, cycle,
                     cycle - last_pixel[r]);
        end else begin
            $display("record %0d counted done by cycle %0d", r, cycle);
        end
        slot = u_store.find_slot(region_base(records[r]));
        if (slot < 0)
            fail($sformatf("record %0d has no frame-store slot", r));
        else if (fate(records[r]) == FATE_DAMAGED)
            u_checker.check_damaged_frame(records[r], r, slot);
        else
            u_checker.check_frame(records[r], r, slot);
        if (fate(records[r]) == FATE_DAMAGED)
            u_store.allow_lost_words(1'b0);
        u_store.forbid_previous_output(pending.size() > 0 && passes_through(records[pending[0]]));
    endfunction

    always @(posedge clk_core) begin
        cycle = cycle + 1;
        if (sent_last && sent_record >= 0)
            last_pixel[sent_record] = cycle;
        if (started && rst_core_n) begin
            assert (!$isunknown(irq_frame_done))
            else fail("irq_frame_done is unknown");
            if (u_irq.sample(irq_frame_done, pending.size() > 0, cycle))
                frame_done(1'b1);
            if (u_irq.frames_visible() && pending.size() > 0 && last_pixel[pending[0]] >= 0
                && fate(records[pending[0]]) == FATE_DONE
                && cycle - last_pixel[pending[0]] > irq_deadline) begin
                fail($sformatf("no irq_frame_done for record %0d within %0d cycles of its last pixel",
                               pending[0], irq_deadline));
                void'(pending.pop_front());
            end
        end else if (started) begin
            assert (irq_frame_done === 1'b0)
            else fail("irq_frame_done high during rst_core_n");
        end
        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
            finish();
        end
    end

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------

    task automatic take_port();
        while (port_busy)
            @(posedge clk_reg);
        port_busy = 1'b1;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        take_port();
        u_irq.write_begin(address, data);
        u_host.write(address, data);
        u_irq.write_end(address, data);
        port_busy = 1'b0;
        if (address == REG_TIP)
            shadow_tip = data;
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        take_port();
        u_irq.read_begin();
        u_host.read(address, data);
        u_irq.read_end(address, data);
        port_busy = 1'b0;
    endtask

    // Interrupt service of the frames outstanding
    initial begin
        forever begin
            @(posedge clk_core);
            if (service && started && !resetting && rst_core_n && pending.size() > 0
                && u_irq.frame_done_shown()) begin
                servicing = 1'b1;
                write_register(REG_STATUS, STATUS_FRAME_DONE);
                servicing = 1'b0;
            end
        end
    end

    // Resets wait for a service write to finish, and hold off the next
    task automatic hold_service();
        resetting = 1'b1;
        while (servicing)
            @(posedge clk_core);
    endtask

    task automatic read_check(input logic [11:0] address, input logic [31:0] mask,
                              input logic [31:0] value);
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                           address, data, value, mask));
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
        logic [31:0] data;
        longint start;
        start = cycle;
        forever begin
            read_register(REG_STATUS, data);
            if ((data & mask) == value)
                break;
            if (cycle - start > wait_limit) begin
                fail($sformatf("STATUS stays 0x%08h, waiting for 0x%08h under mask 0x%08h", data,
                               value, mask));
                finish();
            end
            repeat (POLL_CYCLES) @(posedge clk_core);
        end
    endtask

    task automatic write_configuration(input frame_t f, input int fields, input logic commit);
        if ((fields & PENDING_GEOM) != 0)
            write_register(REG_GEOM, {5'd0, f.height[10:0], 5'd0, f.width[10:0]});
        if ((fields & PENDING_BASE0) != 0) begin
            write_register(REG_BASE0, {f.base0, 23'd0});
            u_store.map_slot(f.base0, int'(f.width), int'(f.height));
        end
        if ((fields & PENDING_BASE1) != 0) begin
            write_register(REG_BASE1, {f.base1, 23'd0});
            u_store.map_slot(f.base1, int'(f.width), int'(f.height));
        end
        if ((fields & PENDING_TIP) != 0)
            write_register(REG_TIP, {6'd0, f.tip_y[9:0], 6'd0, f.tip_x[9:0]});
        if ((fields & PENDING_RIDGE) != 0)
            write_register(REG_RIDGE, {28'd0, f.ves_shift[3:0]});
        if ((fields & PENDING_DEVICE) != 0)
            write_register(REG_DEVICE, {16'd0, f.ves_gain, f.dev_thresh});
        if ((fields & PENDING_KBANK) != 0)
            write_register(REG_KBANK, {31'd0, f.kbank[0]});
        if (commit)
            write_register(REG_COMMIT, 32'd1);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic assert_core_reset();
        @(negedge clk_core);
        rst_core_n = 1'b0;
        pending.delete();
        frames_since_reset = 0;
        u_irq.reset_core();

        // The pin falls with the reset, before the next clock edge
        fork
            begin
                #(period_ns / 4.0);
                if (irq_frame_done !== 1'b0)
                    fail("irq_frame_done still high after rst_core_n asserted");
            end
        join_none
    endtask

    task automatic release_core_reset(input int cycles);
        repeat ((cycles < 2) ? 2 : cycles) @(negedge clk_core);
        rst_core_n = 1'b1;
    endtask

    // A write that waits out the core reset lands on the reset register file
    task automatic reset_core(input int cycles, input int flags);
        logic [31:0] data;
        logic        done;
        logic        finished;
        logic [31:0] marker;
        marker = 32'h0155_0133;
        finished = 1'b0;
        hold_service();
        assert_core_reset();
        if ((flags & 2) != 0)
            fork
                begin
                    u_host.access(1'b1, REG_TIP, marker, 1'b0, data, done);
                    if (!done)
                        fail("register write pending during the core reset was not acknowledged");
                    finished = 1'b1;
                end
            join_none
        release_core_reset(cycles);
        if ((flags & 1) != 0) begin
            @(negedge clk_reg);
            u_host.access(1'b0, REG_ID, '0, 1'b1, data, done);
            if (!done || data !== ID_VALUE)
                fail($sformatf("ID read in the first cycle after the core reset gave 0x%08h", data));
        end
        if ((flags & 2) != 0) begin
            wait (finished);
            read_check(REG_TIP, '1, marker);
            write_register(REG_TIP, '0);
        end
        shadow_tip = '0;
        resetting = 1'b0;
    endtask

    task automatic reset_register_port(input int cycles, input int flags);
        logic [31:0] data;
        logic        done;
        logic        finished;
        logic [31:0] marker;
        marker = 32'h0077_0055;
        finished = 1'b0;
        hold_service();
        if ((flags & 2) != 0) begin
            fork
                begin
                    u_host.access(1'b1, REG_TIP, marker, 1'b0, data, done);
                    finished = 1'b1;
                end
            join_none
            repeat (2) @(posedge clk_reg);
        end
        @(negedge clk_reg);
        rst_reg_n = 1'b0;
        repeat ((cycles < 2) ? 2 : cycles) @(negedge clk_reg);
        if ((flags & 2) != 0)
            wait (finished);
        rst_reg_n = 1'b1;

        // Access in the first cycle after the release
        if ((flags & 1) != 0) begin
            u_host.access(1'b0, ((flags & 2) != 0) ? REG_TIP : REG_ID, '0, 1'b1, data, done);
            if (!done)
                fail("access in the first cycle after rst_reg_n got no acknowledge");
            else if (((flags & 2) != 0) && data !== marker && data !== shadow_tip)
                fail($sformatf("TIP reads 0x%08h after a write cut by rst_reg_n", data));
            else if (((flags & 2) == 0) && data !== ID_VALUE)
                fail($sformatf("ID reads 0x%08h after rst_reg_n", data));
        end
        if ((flags & 2) != 0)
            write_register(REG_TIP, shadow_tip);
        resetting = 1'b0;
    endtask

    // Core resets at every point of a register handshake
    task automatic acknowledge_sweep(input int iterations);
        logic [31:0] data;
        logic        done;
        logic        finished;
        logic [31:0] marker;
        logic [11:0] address;
        logic        write;
        int          kind;
        hold_service();
        for (int i = 0; i < iterations; i++) begin
            kind = i % 3;
            write = kind == 0;
            address = (kind == 0) ? REG_TIP : (kind == 1) ? REG_ID : REG_SPARE;
            marker = 32'h0100_0100 + 32'(i);
            finished = 1'b0;
            fork
                begin
                    u_host.access(write, address, marker, 1'b0, data, done);
                    finished = 1'b1;
                end
            join_none
            wait (reg_req);
            repeat ((7 * i) % 40) @(posedge clk_core);
            assert_core_reset();
            release_core_reset(3);
            wait (finished);
            if (!done)
                fail($sformatf("sweep %0d: no acknowledge across the core reset", i));
            else if (kind == 1 && data !== ID_VALUE)
                fail($sformatf("sweep %0d: ID reads 0x%08h across the core reset", i, data));
            else if (kind == 2 && data !== 32'd0)
                fail($sformatf("sweep %0d: unmapped address reads 0x%08h across the core reset", i,
                               data));
            if (write) begin
                read_register(REG_TIP, data);
                if (data !== marker && data !== 32'd0)
                    fail($sformatf("sweep %0d: TIP reads 0x%08h after a write across the core reset",
                                   i, data));
                write_register(REG_TIP, '0);
            end
            repeat (20) @(posedge clk_reg);
        end
        shadow_tip = '0;
        resetting = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Waits
    // ------------------------------------------------------------------------

    task automatic wait_cycles_for(input string what, input longint start);
        if (cycle - start > wait_limit) begin
            fail($sformatf("timed out waiting for %s", what));
            finish();
        end
        @(posedge clk_core);
    endtask

    task automatic wait_sent();
        longint start;
        start = cycle;
        while (!u_source.idle())
            wait_cycles_for("the pixel source", start);
    endtask

    task automatic wait_done(input int outstanding);
        longint start;
        start = cycle;
        while (pending.size() > outstanding)
            wait_cycles_for("frame-done interrupts", start);
    endtask

    // Frames whose events the pin does not show are taken from FRAME_COUNT
    task automatic wait_count(input int count);
        logic [31:0] data;
        longint start;
        start = cycle;
        forever begin
            read_register(REG_COUNT, data);
            if (int'(data[15:0]) >= count)
                break;
            if (cycle - start > wait_limit) begin
                fail($sformatf("FRAME_COUNT stays 0x%08h, waiting for %0d frames", data, count));
                finish();
            end
            repeat (POLL_CYCLES) @(posedge clk_core);
        end
        while (frames_since_reset < count && pending.size() > 0)
            frame_done(1'b0);
    endtask

    // The next frame start is accepted once the frame before the previous
    // one has finished pass 2 and the previous frame's match has ended
    task automatic wait_ready();
        wait_sent();
        wait_done(1);
        wait_status(STATUS_MATCH_BUSY, 32'd0);
    endtask

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    task automatic load_run();
        string path;
        for (int i = 0; i < MAX_STEPS * 4; i++)
            step_words[i] = '1;
        for (int i = 0; i < MAX_RECORDS * RECORD_WORDS; i++)
            record_words[i] = '1;
        for (int i = 0; i < 256; i++)
            ktable_words[i] = '1;

        path = {folder, "/steps.hex"};
        $readmemh(path, step_words);
        path = {folder, "/frames.hex"};
        $readmemh(path, record_words);
        $readmemh("tests/cases/ktables.hex", ktable_words);
        if (step_words[0] === '1 || record_words[0] === '1 || ktable_words[255] === '1) begin
            fail($sformatf("run '%s' has no steps, records or k tables under %s", test_name, folder));
            finish();
        end
        for (int r = 0; r < MAX_RECORDS; r++) begin
            logic [31:0] words [RECORD_WORDS];
            for (int i = 0; i < RECORD_WORDS; i++)
                words[i] = record_words[r * RECORD_WORDS + i];
            records[r] = decode_record(words);
        end
    endtask

    task automatic run_steps();
        int op;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        frame_t f;
        for (int pc = 0; pc < MAX_STEPS; pc++) begin
            op = int'(step_words[4 * pc]);
            a = step_words[4 * pc + 1];
            b = step_words[4 * pc + 2];
            c = step_words[4 * pc + 3];
            case (op)
                OP_END: begin
                    wait_sent();
                    wait_done(0);
                    repeat (400) @(posedge clk_core);
                    if (u_store.outstanding() != 0)
                        fail($sformatf("%0d AXI transfers still open at the end",
                                       u_store.outstanding()));
                    read_check(REG_STATUS, STATUS_OVERFLOW | STATUS_BUS_ERROR, 32'd0);
                    if (a == 1) begin
                        $display("FIGURE frame_done_cycles %0d", figure);
                        $display("FIGURE period_start_ns %0d", longint'(u_source.period_start_ns));
                    end
                    return;
                end
                OP_RESET_CORE:  reset_core(int'(a), int'(b));
                OP_RESET_REG:   reset_register_port(int'(a), int'(b));
                OP_CONFIG:      write_configuration(records[a], 127, 1'b1);
                OP_PENDING:     write_configuration(records[a], int'(b), 1'b0);
                OP_TABLE:
                    for (int i = 0; i < 64; i++)
                        write_register(REG_KTABLE + 12'(4 * i), {24'd0, ktable_words[64 * a + i]});
                OP_WRITE:       write_register(a[11:0], b);
                OP_SEND: begin
                    f = records[a];
                    u_source.queue_frame(f, int'(a), int'(b), int'(c));
                    last_queued = int'(a);
                    if (fate(f) == FATE_DAMAGED)
                        u_store.allow_lost_words(1'b1);
                    if (fate(f) == FATE_DONE || fate(f) == FATE_DAMAGED) begin
                        pending.push_back(int'(a));
                        last_pixel[a] = -1;
                        if (pending.size() == 1)
                            u_store.forbid_previous_output(passes_through(f));
                    end
                end
                OP_WAIT_SENT:   wait_sent();
                OP_WAIT_LINE: begin
                    longint start;
                    start = cycle;
                    while (!u_source.idle() && u_source.reached[last_queued] < int'(a))
                        wait_cycles_for("a line of the last frame queued", start);
                end
                OP_WAIT_FRAME: begin
                    longint start;
                    start = cycle;
                    while (!u_source.begun[a])
                        wait_cycles_for("the first pixel of a frame", start);
                end
                OP_WAIT_READY:  wait_ready();
                OP_WAIT_DONE:   wait_done(int'(a));
                OP_WAIT_STATUS: wait_status(a, b);
                OP_READ_CHECK:  read_check(a[11:0], b, c);
                OP_ACK_SWEEP:   acknowledge_sweep(int'(a));
                OP_AXI_MODE:    u_store.set_mode(a, int'(b), c);
                OP_BUS_ERRORS:  u_store.inject_errors(int'(a), int'(b));
                OP_SWAP_READ:   u_store.swap_read(int'(a), {c, b});
                OP_HOLD_BAND:   u_store.hold_reads(a[8:0], int'(b), int'(c));
                OP_FREE_BAND:   u_store.release_reads();
                OP_QUIET_BAND: begin
                    if (b == 1)
                        quiet_band = u_store.decimated_reads(a[8:0]);
                    else if (u_store.decimated_reads(a[8:0]) - quiet_band > int'(c))
                        fail($sformatf("%0d search-band reads of region 0x%03h where %0d may be",
                                       u_store.decimated_reads(a[8:0]) - quiet_band, a[8:0],
                                       c));
                end
                OP_IDLE:        repeat (int'(a)) @(posedge clk_core);
                OP_IRQ_EVENTS:  u_irq.set_events(a[6:0]);
                OP_IRQ_LEVEL:   u_irq.expect_level(a[0]);
                OP_IRQ_WATCH:
                    if (a == 1)
                        u_irq.watch_begin();
                    else
                        u_irq.watch_end(b[0]);
                OP_WAIT_IRQ: begin
                    longint start;
                    start = cycle;
                    while (irq_frame_done !== a[0])
                        wait_cycles_for($sformatf("irq_frame_done at %0d", a[0]), start);
                end
                OP_IRQ_SERVICE: service = a[0];
                OP_WAIT_COUNT:  wait_count(int'(a));
                OP_QUIET: begin
                    if (a == 1) begin
                        quiet_aw = u_store.aw_count;
                        quiet_ar = u_store.ar_count;
                        quiet_frames = frames_done;
                    end else if (u_store.aw_count != quiet_aw || u_store.ar_count != quiet_ar
                                 || frames_done != quiet_frames) begin
                        fail($sformatf("%0d writes, %0d reads and %0d interrupts where none may be",
                                       u_store.aw_count - quiet_aw, u_store.ar_count - quiet_ar,
                                       frames_done - quiet_frames));
                    end
                end
                default: begin
                    fail($sformatf("unknown step %0d at %0d", op, pc));
                    finish();
                end
            endcase
        end
        fail("the steps have no end");
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        int seed;
        test_name = "";
        seed = 1;
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH ERROR no +test=NAME given");
            $display("BENCH FAIL");
            $finish;
        end
        void'($value$plusargs("seed=%d", seed));
        folder = {"tests/cases/", test_name};
        u_store.set_seed(32'(seed));
        u_source.set_seed(32'(seed));
        if (test_name == "workload") begin
            cycle_limit = 12000000;
            irq_deadline = longint'(FRAME_PERIOD);
            wait_limit = 3 * longint'(FRAME_PERIOD);
        end
        $display("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
        load_run();

        // Both resets from time zero
        repeat (8) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (4) @(posedge clk_reg);
        started = 1'b1;

        run_steps();
        finish();
    end

endmodule
