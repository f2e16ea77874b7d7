// ============================================================================
// mctf_tb_pkg.sv
// Testbench constants, frame records and input pixels
// ============================================================================

`timescale 1ns / 1ps

package mctf_tb_pkg;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    localparam logic [11:0] REG_ID     = 12'h000;
    localparam logic [11:0] REG_CTRL   = 12'h004;
    localparam logic [11:0] REG_COMMIT = 12'h008;
    localparam logic [11:0] REG_STATUS = 12'h00C;
    localparam logic [11:0] REG_GEOM   = 12'h010;
    localparam logic [11:0] REG_BASE0  = 12'h014;
    localparam logic [11:0] REG_BASE1  = 12'h018;
    localparam logic [11:0] REG_TIP    = 12'h01C;
    localparam logic [11:0] REG_RIDGE  = 12'h020;
    localparam logic [11:0] REG_DEVICE = 12'h024;
    localparam logic [11:0] REG_KBANK  = 12'h028;
    localparam logic [11:0] REG_COUNT  = 12'h030;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h034;
    localparam logic [11:0] REG_KTABLE = 12'h100;
    localparam logic [11:0] REG_SPARE  = 12'h0F0;

    localparam logic [31:0] ID_VALUE   = 32'h4D43_5446;

    localparam logic [31:0] STATUS_FRAME_DONE = 32'h0000_0001;
    localparam logic [31:0] STATUS_OVERFLOW   = 32'h0000_0008;
    localparam logic [31:0] STATUS_BUS_ERROR  = 32'h0000_0010;
    localparam logic [31:0] STATUS_MATCH_BUSY = 32'h0000_0200;

    // STATUS event bits, and IRQ_ENABLE after rst_core_n
    localparam logic [6:0]  EVENT_BITS        = 7'h7F;
    localparam logic [6:0]  IRQ_ENABLE_RESET  = 7'h01;

    // ------------------------------------------------------------------------
    // Steps, as tests/gen_vectors.py writes them
    // ------------------------------------------------------------------------

    localparam int OP_END         = 0;
    localparam int OP_RESET_CORE  = 1;
    localparam int OP_RESET_REG   = 2;
    localparam int OP_CONFIG      = 3;
    localparam int OP_PENDING     = 4;
    localparam int OP_TABLE       = 5;
    localparam int OP_WRITE       = 6;
    localparam int OP_SEND        = 7;
    localparam int OP_WAIT_SENT   = 8;
    localparam int OP_WAIT_LINE   = 9;
    localparam int OP_WAIT_READY  = 10;
    localparam int OP_WAIT_DONE   = 11;
    localparam int OP_WAIT_STATUS = 12;
    localparam int OP_READ_CHECK  = 13;
    localparam int OP_ACK_SWEEP   = 14;
    localparam int OP_AXI_MODE    = 15;
    localparam int OP_IDLE        = 16;
    localparam int OP_QUIET       = 17;
    localparam int OP_BUS_ERRORS  = 18;
    localparam int OP_WAIT_FRAME  = 19;
    localparam int OP_SWAP_READ   = 20;
    localparam int OP_HOLD_BAND   = 21;
    localparam int OP_FREE_BAND   = 22;
    localparam int OP_QUIET_BAND  = 23;
    localparam int OP_IRQ_EVENTS  = 24;
    localparam int OP_IRQ_LEVEL   = 25;
    localparam int OP_IRQ_WATCH   = 26;
    localparam int OP_WAIT_IRQ    = 27;
    localparam int OP_IRQ_SERVICE = 28;
    localparam int OP_WAIT_COUNT  = 29;

    localparam int PENDING_GEOM   = 1;
    localparam int PENDING_BASE0  = 2;
    localparam int PENDING_BASE1  = 4;
    localparam int PENDING_TIP    = 8;
    localparam int PENDING_RIDGE  = 16;
    localparam int PENDING_DEVICE = 32;
    localparam int PENDING_KBANK  = 64;

    localparam int PACE_GAPS      = 0;
    localparam int PACE_FULL      = 1;
    localparam int PACE_PERIOD    = 2;
    localparam int PACE_STUTTER   = 3;
    localparam int PACE_LINES     = 4;

    localparam int FATE_DONE      = 0;
    localparam int FATE_DROPPED   = 1;
    localparam int FATE_ABORTED   = 2;
    localparam int FATE_IGNORED   = 3;
    localparam int FATE_DAMAGED   = 4;

    localparam int DEFECT_NONE       = 0;
    localparam int DEFECT_LOST_LINE  = 1;
    localparam int DEFECT_SHORT_LINE = 2;
    localparam int DEFECT_LONG_LINE  = 3;
    localparam int DEFECT_CUT        = 4;
    localparam int DEFECT_TRAILING   = 5;

    // 60 frames/s at 115 MHz, lines paced inside the frame period
    localparam int FRAME_PERIOD   = 1916666;
    localparam int LINE_PERIOD    = 1800;

    localparam int RECORD_WORDS   = 32;
    localparam int MAX_RECORDS    = 64;
    localparam int MAX_STEPS      = 320;
    localparam int WIRES          = 4;

    // ------------------------------------------------------------------------
    // Frame-store region layout
    // ------------------------------------------------------------------------

    localparam int BUF_RAW = 0;
    localparam int BUF_VES = 1;
    localparam int BUF_DEC = 2;
    localparam int BUF_VEC = 3;
    localparam int BUF_DEV = 4;
    localparam int BUF_OUT = 5;
    localparam int BUFFERS = 6;

    localparam int OFFSET_RAW = 32'h000000;
    localparam int OFFSET_VES = 32'h200000;
    localparam int OFFSET_DEC = 32'h300000;
    localparam int OFFSET_VEC = 32'h310000;
    localparam int OFFSET_DEV = 32'h310400;
    localparam int OFFSET_OUT = 32'h400000;

    // Words of a region up to the end of the output buffer
    localparam int REGION_WORDS = 32'h600000 / 8;

    // ------------------------------------------------------------------------
    // Frame records
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [31:0]        flags;
        logic [15:0]        width;
        logic [15:0]        height;
        logic [15:0]        defect_line;
        logic [15:0]        defect_arg;
        logic signed [31:0] scene_x;
        logic signed [31:0] scene_y;
        logic [31:0]        scene_seed;
        logic [31:0]        noise_seed;
        logic [7:0]         ves_shift;
        logic [7:0]         dev_thresh;
        logic [7:0]         ves_gain;
        logic [7:0]         kbank;
        logic [15:0]        tip_x;
        logic [15:0]        tip_y;
        logic [8:0]         base0;
        logic [8:0]         base1;
        logic [31:0]        ves_file;
        logic [31:0]        dec_file;
        logic [31:0]        vec_file;
        logic [31:0]        out_file;
        logic [31:0]        sig_file;
        logic [63:0]        device;
        logic [31:0]        wire_count;
        logic [WIRES-1:0][31:0] wire_tip;
        logic [WIRES-1:0][31:0] wire_shape;
    } frame_t;

    function automatic frame_t decode_record(input logic [31:0] words [RECORD_WORDS]);
        frame_t f;
        f.flags       = words[0];
        f.width       = words[1][15:0];
        f.height      = words[1][31:16];
        f.defect_line = words[2][15:0];
        f.defect_arg  = words[2][31:16];
        f.scene_x     = words[3];
        f.scene_y     = words[4];
        f.scene_seed  = words[5];
        f.noise_seed  = words[6];
        f.ves_shift   = words[7][7:0];
        f.dev_thresh  = words[7][15:8];
        f.ves_gain    = words[7][23:16];
        f.kbank       = words[7][31:24];
        f.tip_x       = words[8][15:0];
        f.tip_y       = words[8][31:16];
        f.base0       = words[9][8:0];
        f.base1       = words[9][24:16];
        f.ves_file    = words[10];
        f.dec_file    = words[11];
        f.vec_file    = words[12];
        f.out_file    = words[13];
        f.sig_file    = words[14];
        f.device      = {words[16], words[15]};
        f.wire_count  = words[17];
        for (int i = 0; i < WIRES; i++) begin
            f.wire_tip[i]   = words[18 + 2 * i];
            f.wire_shape[i] = words[19 + 2 * i];
        end
        return f;
    endfunction

    function automatic logic signatures(input frame_t f);
        return f.flags[0];
    endfunction

    function automatic logic history(input frame_t f);
        return f.flags[1];
    endfunction

    function automatic logic parity(input frame_t f);
        return f.flags[2];
    endfunction

    function automatic int fate(input frame_t f);
        return int'(f.flags[7:4]);
    endfunction

    function automatic int defect(input frame_t f);
        return int'(f.flags[11:8]);
    endfunction

    // A frame without history whose pass 2 must not read the previous output
    function automatic logic passes_through(input frame_t f);
        return fate(f) == FATE_DONE && !history(f);
    endfunction

    function automatic logic [8:0] region_base(input frame_t f);
        return parity(f) ? f.base1 : f.base0;
    endfunction

    // ------------------------------------------------------------------------
    // Input pixels (mirrored in tests/gen_vectors.py)
    // ------------------------------------------------------------------------

    function automatic logic [31:0] mix32(input logic [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7FEB_352D;
        x = x ^ (x >> 15);
        x = x * 32'h846C_A68B;
        x = x ^ (x >> 16);
        return x;
    endfunction

    function automatic logic on_wire(input frame_t f, input int x, input int y);
        int tip_x;
        int tip_y;
        int step_x;
        int step_y;
        int length;
        int k;
        int bar;
        int distance;
        for (int i = 0; i < WIRES; i++) begin
            if (i < int'(f.wire_count)) begin
                tip_x  = int'(signed'(f.wire_tip[i][15:0]));
                tip_y  = int'(signed'(f.wire_tip[i][31:16]));
                step_x = f.wire_shape[i][0] ? -1 : 1;
                step_y = f.wire_shape[i][1] ? -1 : 1;
                length = int'(f.wire_shape[i][31:16]);
                k = (y - tip_y) * step_y;
                distance = x - (tip_x + step_x * k);
                bar = (tip_x - x) * step_x;
                if (k >= 0 && k <= length && distance >= -1 && distance <= 1)
                    return 1'b1;
                if (k >= 0 && k <= 2 && bar >= 0 && bar <= 8)
                    return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic logic [15:0] pixel_word(input frame_t f, input int x, input int y);
        int u;
        int v;
        int value;
        logic [31:0] key;
        logic [31:0] block;
        logic [31:0] noise;

        // Scene: level from seed bits 11:8, gradient, 8 x 8 blocks
        u = x + int'(f.scene_x);
        v = y + int'(f.scene_y);
        key = ((u >>> 3) & 32'hFFFF) | (((v >>> 3) & 32'hFFFF) << 16);
        block = mix32(key ^ f.scene_seed);
        value = 2048 + int'(f.scene_seed[11:8]) * 512 + 5 * u + 5 * v + int'(block[9:0]);

        // Temporal noise in frame coordinates
        noise = mix32(((y << 12) | x) ^ f.noise_seed);
        value = value + int'(noise[8:0]);

        // Devices
        if (on_wire(f, x, y))
            value = value - 6000;

        if (value < 0)
            value = 0;
        if (value > 16383)
            value = 16383;
        return {noise[31:30], value[13:0]};
    endfunction

    function automatic logic [63:0] raw_beat(input frame_t f, input int beat, input int y);
        logic [63:0] word;
        for (int i = 0; i < 4; i++)
            word[16 * i +: 16] = {2'b00, pixel_word(f, 4 * beat + i, y)[13:0]};
        return word;
    endfunction

    // ------------------------------------------------------------------------
    // Line signatures (64-bit FNV-1a over words)
    // ------------------------------------------------------------------------

    localparam logic [63:0] SIGNATURE_START = 64'hCBF2_9CE4_8422_2325;

    function automatic logic [63:0] signature_step(input logic [63:0] signature,
                                                   input logic [63:0] word);
        return (signature ^ word) * 64'h0000_0100_0000_01B3;
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers (xorshift32), the same in every simulator
    // ------------------------------------------------------------------------

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] x;
        x = (state == 32'd0) ? 32'h2545_F491 : state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

endpackage
