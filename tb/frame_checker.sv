// ============================================================================
// frame_checker.sv
// Frame-store region of a finished frame against the model
// ============================================================================

`timescale 1ns / 1ps

module frame_checker
    import mctf_tb_pkg::*;
();

    localparam int EXPECTED_WORDS = 65536;
    localparam int SHOW_MISMATCHES = 8;
    localparam logic [63:0] SENTINEL = 64'h5A5A_A5A5_C3C3_3C3C;

    logic [63:0] expected [EXPECTED_WORDS];

    int errors;
    int mismatches;
    int record;
    string buffer_name;

    initial begin
        errors = 0;
        mismatches = 0;
        record = 0;
        buffer_name = "";
    end

    // ------------------------------------------------------------------------
    // Expected data
    // ------------------------------------------------------------------------

    // Loads exactly `count` words; a missing or short file is an error
    function automatic logic load(input logic [31:0] file, input int count, input string what);
        string path;
        if (file == 32'd0 || count > EXPECTED_WORDS - 1) begin
            $display("BENCH ERROR record %0d: no expected %s data in its record", record, what);
            errors++;
            return 1'b0;
        end
        for (int i = 0; i <= count; i++)
            expected[i] = SENTINEL;
        path = $sformatf("tests/cases/data/%07h.hex", file);
        $readmemh(path, expected);
        if (expected[count - 1] == SENTINEL || expected[count] != SENTINEL) begin
            $display("BENCH ERROR record %0d: %s does not hold the %0d %s words", record, path, count,
                     what);
            errors++;
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Comparisons
    // ------------------------------------------------------------------------

    function automatic void start_buffer(input string name);
        buffer_name = name;
        mismatches = 0;
    endfunction

    function automatic void end_buffer();
        if (mismatches > SHOW_MISMATCHES)
            $display("BENCH ERROR record %0d %s: %0d mismatches in all", record, buffer_name,
                     mismatches);
    endfunction

    function automatic void mismatch(input string place, input logic [63:0] want,
                                     input logic [63:0] got, input logic written);
        string note;
        note = written ? "" : " (not written in this frame)";
        errors++;
        mismatches++;
        if (mismatches <= SHOW_MISMATCHES)
            $display("BENCH ERROR record %0d %s %s: expected %016h, read %016h%s", record,
                     buffer_name, place, want, got, note);
    endfunction

    // Word k of line y holds pixels step * k to step * k + step - 1
    function automatic void compare(input int slot, input int buffer, input int offset,
                                    input logic [63:0] want, input int step, input int k,
                                    input int y);
        logic [63:0] got;
        logic written;
        got = mctf_tb.u_store.peek(slot, offset);
        written = mctf_tb.u_store.current(slot, buffer, offset);
        if (!written || got !== want)
            mismatch($sformatf("x %0d..%0d, y %0d", step * k, step * k + step - 1, y), want, got,
                     written);
    endfunction

    function automatic void compare_word(input int slot, input int buffer, input int offset,
                                         input logic [63:0] want, input string place);
        logic [63:0] got;
        logic written;
        got = mctf_tb.u_store.peek(slot, offset);
        written = mctf_tb.u_store.current(slot, buffer, offset);
        if (!written || got !== want)
            mismatch(place, want, got, written);
    endfunction

    // Signature of one line, or all ones when a word of it was not written
    function automatic logic [63:0] line_signature(input int slot, input int buffer,
                                                   input int offset, input int words);
        logic [63:0] signature;
        signature = SIGNATURE_START;
        for (int k = 0; k < words; k++) begin
            if (!mctf_tb.u_store.current(slot, buffer, offset + 8 * k))
                return '1;
            signature = signature_step(signature, mctf_tb.u_store.peek(slot, offset + 8 * k));
        end
        return signature;
    endfunction

    function automatic void compare_lines(input int slot, input int buffer, input int offset,
                                          input int stride, input int lines, input int words,
                                          input int first, input string unit);
        logic [63:0] got;
        for (int y = 0; y < lines; y++) begin
            got = line_signature(slot, buffer, offset + y * stride, words);
            if (got !== expected[first + y])
                mismatch($sformatf("%s %0d signature", unit, y), expected[first + y], got,
                         got !== '1);
        end
    endfunction

    // ------------------------------------------------------------------------
    // A frame's region
    // ------------------------------------------------------------------------

    function automatic void check_frame(input frame_t f, input int index, input int slot);
        int width;
        int height;
        int ves_words;
        int dec_words;
        int out_words;
        logic [63:0] want;
        logic [63:0] got;

        record = index;
        width = int'(f.width);
        height = int'(f.height);
        ves_words = width / 8;
        dec_words = width / 32;
        out_words = width / 4;

        // Raw frame, from the input formula
        start_buffer("raw");
        for (int y = 0; y < height; y++)
            for (int k = 0; k < out_words; k++)
                compare(slot, BUF_RAW, OFFSET_RAW + 2048 * y + 8 * k, raw_beat(f, k, y), 4, k, y);
        end_buffer();

        // Vesselness, decimated frame and output
        if (signatures(f)) begin
            if (load(f.sig_file, height + height / 4 + (history(f) ? height : 0), "signature")) begin
                start_buffer("vesselness");
                compare_lines(slot, BUF_VES, OFFSET_VES, 1024, height, ves_words, 0, "line");
                end_buffer();
                start_buffer("decimated");
                compare_lines(slot, BUF_DEC, OFFSET_DEC, 256, height / 4, dec_words, height, "row");
                end_buffer();
                if (history(f)) begin
                    start_buffer("output");
                    compare_lines(slot, BUF_OUT, OFFSET_OUT, 2048, height, out_words,
                                  height + height / 4, "line");
                    end_buffer();
                end
            end
        end else begin
            if (load(f.ves_file, height * ves_words, "vesselness")) begin
                start_buffer("vesselness");
                for (int y = 0; y < height; y++)
                    for (int k = 0; k < ves_words; k++)
                        compare(slot, BUF_VES, OFFSET_VES + 1024 * y + 8 * k,
                                expected[y * ves_words + k], 8, k, y);
                end_buffer();
            end
            if (load(f.dec_file, height / 4 * dec_words, "decimated")) begin
                start_buffer("decimated");
                for (int y = 0; y < height / 4; y++)
                    for (int k = 0; k < dec_words; k++)
                        compare(slot, BUF_DEC, OFFSET_DEC + 256 * y + 8 * k,
                                expected[y * dec_words + k], 8, k, y);
                end_buffer();
            end
            if (history(f) && load(f.out_file, height * out_words, "output")) begin
                start_buffer("output");
                for (int y = 0; y < height; y++)
                    for (int k = 0; k < out_words; k++)
                        compare(slot, BUF_OUT, OFFSET_OUT + 2048 * y + 8 * k,
                                expected[y * out_words + k], 4, k, y);
                end_buffer();
            end
        end

        // A frame without history passes its input through
        if (!history(f)) begin
            start_buffer("output (passed through)");
            for (int y = 0; y < height; y++)
                for (int k = 0; k < out_words; k++)
                    compare(slot, BUF_OUT, OFFSET_OUT + 2048 * y + 8 * k, raw_beat(f, k, y), 4, k, y);
            end_buffer();
        end

        // Tile vectors: eight beats a row, zero past the last tile
        if (load(f.vec_file, height / 64 * 8, "tile vector")) begin
            start_buffer("tile vectors");
            for (int y = 0; y < height / 64; y++)
                for (int k = 0; k < 8; k++) begin
                    want = expected[y * 8 + k];
                    compare_word(slot, BUF_VEC, OFFSET_VEC + 64 * y + 8 * k, want,
                                $sformatf("ty %0d, tx %0d and %0d (vx %0d vy %0d, vx %0d vy %0d)",
                                          y, 2 * k, 2 * k + 1,
                                          signed'(want[7:0]), signed'(want[15:8]),
                                          signed'(want[39:32]), signed'(want[47:40])));
                end
            end_buffer();
        end

        // Device record
        start_buffer("device record");
        want = f.device;
        got = mctf_tb.u_store.peek(slot, OFFSET_DEV);
        compare_word(slot, BUF_DEV, OFFSET_DEV, want,
                $sformatf("(ddx %0d ddy %0d, window %0d %0d, position %0d %0d expected)",
                          signed'(want[7:0]), signed'(want[15:8]), want[25:16], want[35:26],
                          want[45:36], want[55:46]));
        if (got !== want)
            $display("BENCH ERROR record %0d device record read: ddx %0d ddy %0d, window %0d %0d, position %0d %0d",
                     record, signed'(got[7:0]), signed'(got[15:8]), got[25:16], got[35:26],
                     got[45:36], got[55:46]);
        end_buffer();
    endfunction

    // ------------------------------------------------------------------------
    // A frame that lost pass 1 write beats
    // ------------------------------------------------------------------------

    // Every word that the frame wrote must be right; only lost words may be
    // missing. The passed-through output follows the raw words read back.
    function automatic int written_match(input int slot, input int buffer, input int offset,
                                         input logic [63:0] want, input int step, input int k,
                                         input int y);
        logic [63:0] got;
        if (!mctf_tb.u_store.current(slot, buffer, offset))
            return 1;
        got = mctf_tb.u_store.peek(slot, offset);
        if (got !== want)
            mismatch($sformatf("x %0d..%0d, y %0d", step * k, step * k + step - 1, y), want, got,
                     1'b1);
        return 0;
    endfunction

    // A lost beat takes the rest of its burst with it, and the pass 1 streams
    // write each line in aligned bursts of eight beats, so within such a
    // group no word may be written after a lost one
    function automatic void check_lost_bursts(input int slot, input int buffer, input int offset,
                                              input int stride, input int lines, input int words);
        logic lost;
        int   word;
        for (int y = 0; y < lines; y++)
            for (int group = 0; group < words / 8; group++) begin
                lost = 1'b0;
                for (int k = 0; k < 8; k++) begin
                    word = offset + y * stride + 64 * group + 8 * k;
                    if (!mctf_tb.u_store.current(slot, buffer, word)) begin
                        lost = 1'b1;
                    end else if (lost) begin
                        mismatches++;
                        errors++;
                        if (mismatches <= SHOW_MISMATCHES)
                            $display("BENCH ERROR record %0d %s: word %0d of line %0d %s", record,
                                     buffer_name, 8 * group + k, y,
                                     "written after a lost word of its burst");
                    end
                end
            end
    endfunction

    function automatic void check_damaged_frame(input frame_t f, input int index, input int slot);
        int width;
        int height;
        int ves_words;
        int dec_words;
        int out_words;
        int lost;
        logic [63:0] want;

        record = index;
        width = int'(f.width);
        height = int'(f.height);
        ves_words = width / 8;
        dec_words = width / 32;
        out_words = width / 4;
        lost = 0;

        start_buffer("raw");
        for (int y = 0; y < height; y++)
            for (int k = 0; k < out_words; k++)
                lost += written_match(slot, BUF_RAW, OFFSET_RAW + 2048 * y + 8 * k,
                                      raw_beat(f, k, y), 4, k, y);
        check_lost_bursts(slot, BUF_RAW, OFFSET_RAW, 2048, height, out_words);
        end_buffer();

        if (load(f.ves_file, height * ves_words, "vesselness")) begin
            start_buffer("vesselness");
            for (int y = 0; y < height; y++)
                for (int k = 0; k < ves_words; k++)
                    lost += written_match(slot, BUF_VES, OFFSET_VES + 1024 * y + 8 * k,
                                          expected[y * ves_words + k], 8, k, y);
            check_lost_bursts(slot, BUF_VES, OFFSET_VES, 1024, height, ves_words);
            end_buffer();
        end
        if (load(f.dec_file, height / 4 * dec_words, "decimated")) begin
            start_buffer("decimated");
            for (int y = 0; y < height / 4; y++)
                for (int k = 0; k < dec_words; k++)
                    lost += written_match(slot, BUF_DEC, OFFSET_DEC + 256 * y + 8 * k,
                                          expected[y * dec_words + k], 8, k, y);
            check_lost_bursts(slot, BUF_DEC, OFFSET_DEC, 256, height / 4, dec_words);
            end_buffer();
        end

        if (history(f)) begin
            $display("BENCH ERROR record %0d: a frame that loses beats is checked only without history",
                     record);
            errors++;
        end else begin
            start_buffer("output (passed through)");
            for (int y = 0; y < height; y++)
                for (int k = 0; k < out_words; k++)
                    if (mctf_tb.u_store.current(slot, BUF_RAW, OFFSET_RAW + 2048 * y + 8 * k))
                        compare(slot, BUF_OUT, OFFSET_OUT + 2048 * y + 8 * k, raw_beat(f, k, y), 4,
                                k, y);
            end_buffer();
        end

        start_buffer("device record");
        want = f.device;
        void'(written_match(slot, BUF_DEV, OFFSET_DEV, want, 1, 0, 0));
        end_buffer();
        $display("record %0d lost %0d write words", record, lost);
    endfunction

endmodule
