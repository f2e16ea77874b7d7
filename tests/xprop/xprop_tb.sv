// ============================================================================
// xprop_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xprop_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam real CORE_PERIOD_NS  = 8.70;
    localparam real REG_PERIOD_NS   = 40.0;
    localparam int  RESET_CYCLES    = 4;
    localparam int  WIDTH           = 256;
    localparam int  HEIGHT          = 128;
    localparam int  FRAMES          = 2;
    localparam int  FRAME_TIMEOUT   = 600000;
    localparam int  ACK_TIMEOUT     = 200;
    localparam int  WRITE_LATENCY   = 6;
    localparam int  READ_LATENCY    = 12;
    localparam int  SHOW_ERRORS     = 10;

    localparam logic [11:0] A_ID       = 12'h000;
    localparam logic [11:0] A_CTRL     = 12'h004;
    localparam logic [11:0] A_COMMIT   = 12'h008;
    localparam logic [11:0] A_STATUS   = 12'h00C;
    localparam logic [11:0] A_GEOM     = 12'h010;
    localparam logic [11:0] A_FS_BASE0 = 12'h014;
    localparam logic [11:0] A_FS_BASE1 = 12'h018;

    // ------------------------------------------------------------------------
    // Clocks and block ports
    // ------------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic clk_reg  = 1'b0;

    always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
    always #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;

    logic        rst_core_n;
    logic        rst_reg_n;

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
    logic        m_axi_bvalid = 1'b0;
    logic        m_axi_bready;
    logic [31:0] m_axi_araddr;
    logic [7:0]  m_axi_arlen;
    logic        m_axi_arvalid;
    logic        m_axi_arready;
    logic [63:0] m_axi_rdata = '0;
    logic [1:0]  m_axi_rresp;
    logic        m_axi_rlast = 1'b0;
    logic        m_axi_rvalid = 1'b0;
    logic        m_axi_rready;

    logic        reg_req;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    logic        irq_frame_done;

    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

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
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Unknown-value checks
    // ------------------------------------------------------------------------

    int      errors = 0;
    int      samples = 0;
    int      unknown_beats = 0;
    bit      core_armed = 1'b0;
    bit      reg_armed = 1'b0;
    bit      read_pending = 1'b0;
    int      unknown_count [string];
    realtime first_unknown [string];

    function automatic void expect_known(input string name, input logic [63:0] value);
        if ($isunknown(value)) begin
            errors++;
            if (!unknown_count.exists(name)) begin
                unknown_count[name] = 0;
                first_unknown[name] = $realtime;
            end
            unknown_count[name]++;
            if (errors <= SHOW_ERRORS)
                $error("XPROP %s is unknown (%h) at %t", name, value, $realtime);
        end
    endfunction

    // Outputs come from flops, so mid-cycle is a settled sample
    always @(negedge clk_core) begin
        if (core_armed) begin
            samples++;
            expect_known("m_axi_awvalid", m_axi_awvalid);
            expect_known("m_axi_wvalid", m_axi_wvalid);
            expect_known("m_axi_wlast", m_axi_wlast);
            expect_known("m_axi_bready", m_axi_bready);
            expect_known("m_axi_arvalid", m_axi_arvalid);
            expect_known("m_axi_rready", m_axi_rready);
            expect_known("irq_frame_done", irq_frame_done);
            if (m_axi_awvalid === 1'b1) begin
                expect_known("m_axi_awaddr", m_axi_awaddr);
                expect_known("m_axi_awlen", m_axi_awlen);
            end
            if (m_axi_arvalid === 1'b1) begin
                expect_known("m_axi_araddr", m_axi_araddr);
                expect_known("m_axi_arlen", m_axi_arlen);
            end
            if (m_axi_wvalid === 1'b1 && $isunknown(m_axi_wdata))
                unknown_beats++;
        end
    end

    always @(negedge clk_reg) begin
        if (reg_armed) begin
            expect_known("reg_ack", reg_ack);
            if (read_pending && reg_ack === 1'b1)
                expect_known("reg_rdata", reg_rdata);
        end
    end

    // ------------------------------------------------------------------------
    // Frame store responder
    // ------------------------------------------------------------------------

    // A word-addressed store with a fixed latency, so that pass 2 reads back
    // what pass 1 wrote. Words never written read as zero, so that any unknown
    // value seen comes from the block.
    logic [63:0] store [logic [28:0]];
    logic [28:0] aw_addr [$];
    logic [63:0] w_data [$];
    logic        w_last [$];
    int          b_due [$];
    logic [28:0] ar_addr [$];
    logic [7:0]  ar_len [$];
    int          ar_due [$];
    int          cycle = 0;
    int          beat = 0;
    int          read_beat = 0;
    int          aw_count = 0;
    int          b_count = 0;
    int          ar_count = 0;
    int          r_count = 0;

    // Block outputs are taken as they stood before the edge, since a netlist's
    // flops change in the same time step as the edge
    clocking port @(posedge clk_core);
        input m_axi_awvalid, m_axi_awaddr, m_axi_wvalid, m_axi_wdata, m_axi_wlast, m_axi_bready;
        input m_axi_arvalid, m_axi_araddr, m_axi_arlen, m_axi_rready, irq_frame_done;
    endclocking

    always @(port) begin
        cycle++;
        if (!rst_core_n) begin
            aw_addr.delete();
            w_data.delete();
            w_last.delete();
            b_due.delete();
            ar_addr.delete();
            ar_len.delete();
            ar_due.delete();
            beat = 0;
            read_beat = 0;
            m_axi_bvalid <= 1'b0;
            m_axi_rvalid <= 1'b0;
            m_axi_rlast  <= 1'b0;
            m_axi_rdata  <= '0;
        end else begin

            // Write bursts
            if (port.m_axi_awvalid === 1'b1) begin
                aw_addr.push_back(port.m_axi_awaddr[31:3]);
                aw_count++;
            end
            if (port.m_axi_wvalid === 1'b1) begin
                w_data.push_back(port.m_axi_wdata);
                w_last.push_back(port.m_axi_wlast);
            end
            while (aw_addr.size() > 0 && w_data.size() > 0) begin
                store[aw_addr[0] + 29'(beat)] = w_data.pop_front();
                beat++;
                if (w_last.pop_front() === 1'b1) begin
                    void'(aw_addr.pop_front());
                    b_due.push_back(cycle + WRITE_LATENCY);
                    beat = 0;
                end
            end

            // Write responses
            if (m_axi_bvalid && port.m_axi_bready === 1'b1) begin
                void'(b_due.pop_front());
                b_count++;
            end
            m_axi_bvalid <= b_due.size() > 0 && b_due[0] <= cycle;

            // Read bursts
            if (port.m_axi_arvalid === 1'b1) begin
                ar_addr.push_back(port.m_axi_araddr[31:3]);
                ar_len.push_back(port.m_axi_arlen);
                ar_due.push_back(cycle + READ_LATENCY);
                ar_count++;
            end
            if (m_axi_rvalid && port.m_axi_rready === 1'b1) begin
                r_count++;
                if (m_axi_rlast) begin
                    void'(ar_addr.pop_front());
                    void'(ar_len.pop_front());
                    void'(ar_due.pop_front());
                    read_beat = 0;
                end else begin
                    read_beat++;
                end
            end
            if (ar_addr.size() > 0 && ar_due[0] <= cycle) begin
                logic [28:0] address;
                address = ar_addr[0] + 29'(read_beat);
                m_axi_rvalid <= 1'b1;
                m_axi_rlast  <= read_beat == int'(ar_len[0]);
                m_axi_rdata  <= store.exists(address) ? store[address] : 64'h0;
            end else begin
                m_axi_rvalid <= 1'b0;
                m_axi_rlast  <= 1'b0;
            end
        end
    end

    assign m_axi_awready = 1'b1;
    assign m_axi_wready  = 1'b1;
    assign m_axi_arready = 1'b1;
    assign m_axi_bresp   = 2'b00;
    assign m_axi_rresp   = 2'b00;

    // ------------------------------------------------------------------------
    // Register host
    // ------------------------------------------------------------------------

    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata);
        int waited;
        @(negedge clk_reg);
        reg_write    = write;
        reg_addr     = address;
        reg_wdata    = data;
        reg_req      = 1'b1;
        read_pending = !write;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
            @(negedge clk_reg);
            waited++;
        end
        if (reg_ack !== 1'b1)
            $fatal(1, "XPROP no acknowledge for 0x%03h in %0d cycles", address, ACK_TIMEOUT);
        rdata        = reg_rdata;
        reg_req      = 1'b0;
        read_pending = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
            @(negedge clk_reg);
            waited++;
        end
        if (reg_ack !== 1'b0)
            $fatal(1, "XPROP reg_ack stays high after 0x%03h", address);
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        access(1'b1, address, data, unused);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        access(1'b0, address, '0, data);
    endtask

    // ------------------------------------------------------------------------
    // Pixel source
    // ------------------------------------------------------------------------

    task automatic send_frame(input int frame);
        for (int y = 0; y < HEIGHT; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                @(negedge clk_core);
                pix_tvalid = 1'b1;
                pix_tdata  = 16'((x * 37 + y * 11 + frame * 5) & 16'h3FFF);
                pix_tuser  = (x == 0 && y == 0);
                pix_tlast  = (x == WIDTH - 1);
            end
        end
        @(negedge clk_core);
        pix_tvalid = 1'b0;
        pix_tuser  = 1'b0;
        pix_tlast  = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int          interrupts = 0;
    logic [31:0] value;
    logic        irq_before = 1'b0;

    // The interrupt is a level that stays high until STATUS.frame_done is
    // cleared, so each rising edge counts once
    always @(port) begin
        if (core_armed && port.irq_frame_done === 1'b1 && irq_before !== 1'b1)
            interrupts <= interrupts + 1;
        irq_before <= port.irq_frame_done;
    end

    initial begin
        $timeformat(-9, 1, " ns", 12);
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;
        pix_tvalid = 1'b0;
        pix_tdata  = '0;
        pix_tuser  = 1'b0;
        pix_tlast  = 1'b0;
        reg_req    = 1'b0;
        reg_write  = 1'b0;
        reg_addr   = '0;
        reg_wdata  = '0;
        scan_en    = 1'b0;
        scan_mode  = 1'b0;
        scan_in    = '0;

        // Resets
        repeat (RESET_CYCLES) @(negedge clk_reg);
        rst_reg_n = 1'b1;
        reg_armed = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_armed = 1'b1;
        $display("XPROP resets released at %t", $realtime);

        // Configuration
        write_register(A_GEOM, (32'(HEIGHT) << 16) | 32'(WIDTH));
        write_register(A_FS_BASE0, 32'h1000_0000);
        write_register(A_FS_BASE1, 32'h1080_0000);
        write_register(A_COMMIT, 32'h0000_0001);
        write_register(A_CTRL, 32'h0000_0001);
        read_register(A_ID, value);
        $display("XPROP configured at %t, ID %h", $realtime, value);

        // The second frame has history, so it runs both matches and reads
        // the first frame's output at displaced addresses
        for (int frame = 0; frame < FRAMES; frame++) begin
            repeat (10) @(negedge clk_core);
            send_frame(frame);
            fork
                wait (interrupts == frame + 1);
                repeat (FRAME_TIMEOUT) @(negedge clk_core);
            join_any
            disable fork;
            write_register(A_STATUS, 32'h0000_0001);
        end
        repeat (100) @(negedge clk_core);
        read_register(A_STATUS, value);

        $display("XPROP %0d core cycles sampled, %0d interrupts, STATUS %h", samples, interrupts, value);
        $display("XPROP %0d write bursts, %0d write responses, %0d read bursts, %0d read beats",
                 aw_count, b_count, ar_count, r_count);
        $display("XPROP %0d write beats carried unknown data bits", unknown_beats);
        if (interrupts != FRAMES)
            $error("XPROP %0d of %0d frame-done interrupts within %0d cycles", interrupts, FRAMES,
                   FRAME_TIMEOUT);
        foreach (unknown_count[name])
            $display("XPROP %s unknown in %0d samples, first at %t", name, unknown_count[name],
                     first_unknown[name]);
        if (errors == 0 && interrupts == FRAMES)
            $display("XPROP PASS");
        else
            $display("XPROP FAIL %0d unknown samples, %0d of %0d interrupts", errors, interrupts, FRAMES);
        $finish;
    end

endmodule
