// ============================================================================
// blend_pack.sv
// Output beat packing and the out write stream
// ============================================================================

module blend_pack (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        start,
    input  logic        enable,
    input  logic [8:0]  base,
    input  logic [9:0]  x_last,
    input  logic [9:0]  y_last,
    input  logic        result_valid,
    input  logic [13:0] result_pixel,
    output logic        advance,
    output logic        out_valid,
    output logic [31:3] out_addr,
    output logic [63:0] out_data,
    output logic        out_last,
    input  logic        out_ready,
    output logic        frame_end,
    output logic        p2_done
);

    localparam logic [19:0] OUTPUT_OFFSET = 20'h80000;

    // ------------------------------------------------------------------------
    // Packing
    // ------------------------------------------------------------------------

    logic [1:0]       count;
    logic [2:0][13:0] held;
    logic [3:0][13:0] beat_pixels;
    logic             shift_in;
    logic             beat_done;
    logic             held_clk;
    logic             beat_clk;

    // Stall only while a full beat waits and the next one would complete, so
    // the stall never depends on out_ready in the same cycle
    assign advance   = !(out_valid && (count == 2'd3) && result_valid);
    assign shift_in  = enable && result_valid && (count != 2'd3);
    assign beat_done = enable && result_valid && (count == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (enable && result_valid) begin
            count <= count + 2'd1;
        end
    end

    clock_gate u_held_gate (
        .clk     (clk),
        .en      (shift_in),
        .test_en (scan_mode),
        .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held <= {result_pixel, held[2:1]};
    end

    clock_gate u_beat_gate (
        .clk     (clk),
        .en      (beat_done),
        .test_en (scan_mode),
        .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_pixels <= {result_pixel, held[2], held[1], held[0]};
    end

    // ------------------------------------------------------------------------
    // Out stream
    // ------------------------------------------------------------------------

    logic       take;
    logic [7:0] beat;
    logic [9:0] line;

    assign take      = out_valid && out_ready;
    assign frame_end = take && (beat == x_last[9:2]) && (line == y_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            p2_done   <= 1'b0;
        end else begin
            p2_done <= frame_end;
            if (beat_done) begin
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    logic position_clk;

    clock_gate u_position_gate (
        .clk     (clk),
        .en      (start || take),
        .test_en (scan_mode),
        .gclk    (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat <= '0;
            line <= '0;
        end else if (start) begin
            beat <= '0;
            line <= '0;
        end else if (beat == x_last[9:2]) begin
            beat <= '0;
            line <= line + 10'd1;
        end else begin
            beat <= beat + 8'd1;
        end
    end

    assign out_addr = {base, OUTPUT_OFFSET} | (29'(line) << 8) | 29'(beat);
    assign out_last = beat[2:0] == 3'd7;
    assign out_data = {2'b00, beat_pixels[3], 2'b00, beat_pixels[2],
                       2'b00, beat_pixels[1], 2'b00, beat_pixels[0]};

endmodule
