// ============================================================================
// pixel_source.sv
// Detector stream of the bench's frame records
// ============================================================================

`timescale 1ns / 1ps

module pixel_source
    import mctf_tb_pkg::*;
(
    input  logic        clk,

    output logic        pix_tvalid,
    output logic [15:0] pix_tdata,
    output logic        pix_tuser,
    output logic        pix_tlast,

    // One-cycle mark with the last pixel of each frame sent
    output logic        sent_last,
    output int          sent_record
);

    frame_t      frames  [$];
    int          records [$];
    int          paces   [$];
    int          periods [$];

    logic        busy;
    longint      cycle;
    longint      frame_start;
    logic        periodic;
    logic [31:0] random_state;

    // Time of the first frame start of the 60 frames/s period
    realtime     period_start_ns;

    // Records whose first pixel has been sent, and the line each has reached
    logic        begun   [MAX_RECORDS];
    int          reached [MAX_RECORDS];

    initial begin
        busy = 1'b0;
        cycle = 0;
        frame_start = 0;
        periodic = 1'b0;
        period_start_ns = -1.0;
        random_state = 32'h0BAD_5EED;
        pix_tvalid = 1'b0;
        pix_tdata = '0;
        pix_tuser = 1'b0;
        pix_tlast = 1'b0;
        sent_last = 1'b0;
        sent_record = -1;
        for (int r = 0; r < MAX_RECORDS; r++) begin
            begun[r] = 1'b0;
            reached[r] = -1;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic void set_seed(input logic [31:0] seed);
        random_state = next_random(seed ^ 32'h85EB_CA6B);
    endfunction

    function automatic int random_below(input int limit);
        random_state = next_random(random_state);
        return int'(random_state % 32'(limit));
    endfunction

    // A line period applies to PACE_LINES alone
    function automatic void queue_frame(input frame_t f, input int record, input int pace,
                                        input int line_period);
        frames.push_back(f);
        records.push_back(record);
        paces.push_back(pace);
        periods.push_back(line_period);
        begun[record] = 1'b0;
        reached[record] = -1;
    endfunction

    function automatic logic idle();
        return !busy && frames.size() == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Cycles on the stream
    // ------------------------------------------------------------------------

    // The stream changes on falling edges, half a cycle from the design's
    // capture. An idle cycle carries noise on every qualified signal.
    task automatic idle_cycle();
        @(negedge clk);
        random_state = next_random(random_state);
        pix_tvalid = 1'b0;
        pix_tdata = random_state[15:0];
        pix_tuser = random_state[16];
        pix_tlast = random_state[17];
        sent_last = 1'b0;
    endtask

    task automatic pixel_cycle(input logic [15:0] data, input logic user, input logic last,
                               input logic last_mark, input int record);
        @(negedge clk);
        pix_tvalid = 1'b1;
        pix_tdata = data;
        pix_tuser = user;
        pix_tlast = last;
        sent_last = last_mark;
        sent_record = record;
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    task automatic send_frame(input frame_t f, input int record, input int pace,
                              input int line_period);
        int width;
        int height;
        int length;
        int kind;
        int cut_line;
        int cut_pixel;
        logic first;
        logic final_pixel;

        width = int'(f.width);
        height = int'(f.height);
        kind = defect(f);
        cut_line = (kind == DEFECT_CUT) ? int'(f.defect_line) : height;
        cut_pixel = int'(f.defect_arg);
        first = 1'b1;

        // Frame start: periodic frames keep their period from the previous start
        if (pace == PACE_PERIOD && periodic)
            while (cycle + 1 < frame_start + longint'(FRAME_PERIOD))
                idle_cycle();
        else if (pace == PACE_GAPS)
            repeat (8 + random_below(32))
                idle_cycle();
        frame_start = cycle + 1;
        periodic = pace == PACE_PERIOD;
        if (periodic && period_start_ns < 0.0)
            period_start_ns = $realtime;

        for (int y = 0; y < height && y <= cut_line; y++) begin
            reached[record] = y;
            if (kind == DEFECT_LOST_LINE && y == int'(f.defect_line))
                continue;
            length = width;
            if (kind == DEFECT_SHORT_LINE && y == int'(f.defect_line))
                length = width - int'(f.defect_arg);
            if (kind == DEFECT_LONG_LINE && y == int'(f.defect_line))
                length = width + int'(f.defect_arg);
            if (y == cut_line)
                length = cut_pixel;
            if (pace == PACE_PERIOD)
                while (cycle + 1 < frame_start + longint'(y) * LINE_PERIOD)
                    idle_cycle();
            if (pace == PACE_LINES)
                while (cycle + 1 < frame_start + longint'(y) * line_period)
                    idle_cycle();
            for (int x = 0; x < length; x++) begin
                if (pace == PACE_GAPS && random_below(16) == 0)
                    idle_cycle();
                if (pace == PACE_STUTTER && x % 3 == 0 && x > 0)
                    idle_cycle();
                final_pixel = y == height - 1 && x == length - 1;
                pixel_cycle(pixel_word(f, x, y), first, x == length - 1 && y != cut_line,
                            final_pixel, record);
                begun[record] = 1'b1;
                first = 1'b0;
            end
            if (pace == PACE_GAPS)
                repeat (random_below(8))
                    idle_cycle();
        end

        // Pixels after the last line, with no frame start
        reached[record] = height;
        if (kind == DEFECT_TRAILING)
            for (int x = 0; x < int'(f.defect_arg); x++)
                pixel_cycle(pixel_word(f, x, height), 1'b0, 1'b0, 1'b0, record);
    endtask

    initial begin
        frame_t f;
        int record;
        int pace;
        int line_period;
        forever begin
            if (frames.size() == 0) begin
                if (busy)
                    idle_cycle();
                busy = 1'b0;
                wait (frames.size() > 0);
            end
            busy = 1'b1;
            f = frames.pop_front();
            record = records.pop_front();
            pace = paces.pop_front();
            line_period = periods.pop_front();
            send_frame(f, record, pace, line_period);
        end
    end

endmodule
