// ============================================================================
// ridge_pack.sv
// Vesselness byte, pixel stream and write beats
// ============================================================================

module ridge_pack (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_mode,
    input  logic            kill,
    input  logic            kill_tag,

    input  logic [1:0][9:0] frame_last_x,
    input  logic [1:0][9:0] frame_last_y,
    input  logic [1:0][8:0] frame_base,
    input  logic [1:0]      frame_parity,
    input  logic [1:0][3:0] frame_shift,
    input  logic [9:0]      resume_x,
    input  logic [9:0]      resume_y,

    input  logic            r_valid,
    input  logic            r_tag,
    input  logic            r_first,
    input  logic [15:0]     r_root,
    input  logic [15:0]     r_sum,

    output logic            vs_valid,
    output logic [7:0]      vs_data,
    output logic [9:0]      vs_x,
    output logic [9:0]      vs_y,
    output logic            vs_first,
    output logic            vs_last,

    output logic            ves_valid,
    output logic [31:3]     ves_addr,
    output logic [63:0]     ves_data,
    output logic            ves_last,
    output logic            ves_parity,
    output logic            ves_done
);

    // ------------------------------------------------------------------------
    // Ridge measure and scaling
    // ------------------------------------------------------------------------

    logic        measure_valid;
    logic        measure_tag;
    logic        measure_first;
    logic [15:0] measure;
    logic        byte_valid;
    logic        byte_tag;
    logic        byte_first;
    logic [7:0]  byte_value;
    logic [15:0] shifted;

    assign shifted = measure >> frame_shift[measure_tag];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measure_valid <= 1'b0;
            byte_valid    <= 1'b0;
        end else begin
            measure_valid <= r_valid && !(kill && r_tag == kill_tag);
            byte_valid    <= measure_valid && !(kill && measure_tag == kill_tag);
        end
    end

    // The sum is already clamped at zero, so min(sum, root) is the measure
    always_ff @(posedge clk) begin
        measure_tag   <= r_tag;
        measure_first <= r_first;
        measure       <= (r_sum < r_root) ? r_sum : r_root;

        byte_tag   <= measure_tag;
        byte_first <= measure_first;
        byte_value <= (shifted[15:8] != 8'd0) ? 8'd255 : shifted[7:0];
    end

    // ------------------------------------------------------------------------
    // Raster position
    // ------------------------------------------------------------------------

    logic       take;
    logic [9:0] last_x;
    logic [9:0] last_y;
    logic       line_end;
    logic [9:0] next_x;
    logic [9:0] next_y;
    logic       frame_end;
    logic       beat_done;
    logic [8:0] beat_base;

    assign take     = byte_valid && !(kill && byte_tag == kill_tag);
    assign last_x   = frame_last_x[byte_tag];
    assign last_y   = frame_last_y[byte_tag];
    assign line_end = (vs_x == last_x);

    // A frame's first pixel is (0, 0) unless the frame started sooner than
    // the minimum gap and lost its first columns to the flush before it
    always_comb begin
        if (byte_first) begin
            next_x = resume_x;
            next_y = resume_y;
        end else if (line_end) begin
            next_x = 10'd0;
            next_y = vs_y + 10'd1;
        end else begin
            next_x = vs_x + 10'd1;
            next_y = vs_y;
        end
    end

    assign frame_end = (next_x == last_x) && (next_y == last_y);
    assign beat_done = take && (next_x[2:0] == 3'd7);

    // ------------------------------------------------------------------------
    // Output streams
    // ------------------------------------------------------------------------

    logic pixel_clk;
    logic beat_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vs_valid  <= 1'b0;
            vs_first  <= 1'b0;
            vs_last   <= 1'b0;
            ves_valid <= 1'b0;
        end else begin
            vs_valid  <= take;
            vs_first  <= take && byte_first;
            vs_last   <= take && frame_end;
            ves_valid <= beat_done;
        end
    end

    clock_gate u_pixel_gate (
        .clk     (clk),
        .en      (take),
        .test_en (scan_mode),
        .gclk    (pixel_clk)
    );

    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            vs_data <= 8'd0;
            vs_x    <= 10'd0;
            vs_y    <= 10'd0;
        end else begin
            vs_data <= byte_value;
            vs_x    <= next_x;
            vs_y    <= next_y;
        end
    end

    clock_gate u_beat_gate (
        .clk     (clk),
        .en      (beat_done),
        .test_en (scan_mode),
        .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            ves_last   <= 1'b0;
            ves_parity <= 1'b0;
        end else begin
            ves_last   <= (next_x[5:3] == 3'd7);
            ves_parity <= frame_parity[byte_tag];
        end
    end

    // Vesselness map at offset 0x200000 of the region, 1 KB a line; the
    // position registers hold the beat's last pixel while ves_valid is high
    assign ves_addr = {beat_base, 3'b010, vs_y, vs_x[9:3]};

    // The frame's last pixel completes its last beat in the same cycle
    assign ves_done = vs_last;

    // Byte 8k of a beat sits in bits 7:0; each byte lane has its own load
    // enable, since a part-select at a variable offset is read differently by
    // some tools
    always_ff @(posedge pixel_clk) begin
        for (int lane = 0; lane < 8; lane++) begin
            if (next_x[2:0] == 3'(lane)) begin
                ves_data[8 * lane +: 8] <= byte_value;
            end
        end
    end

    always_ff @(posedge beat_clk) begin
        beat_base <= frame_base[byte_tag];
    end

endmodule
