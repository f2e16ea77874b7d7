// ============================================================================
// blend_align.sv
// Pixel cursor aligning the four read streams
// ============================================================================

module blend_align (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_mode,
    input  logic                  start,
    input  logic                  history,
    input  logic [9:0]            x_last,
    input  logic [9:0]            y_last,
    input  logic                  advance,

    // Between frames the displaced streams drop what the last frame
    // requested and did not use
    input  logic                  discard,

    // Device record and tile vectors
    input  logic                  record_ok,
    input  logic [7:0]            ddx,
    input  logic [9:0]            win_x,
    input  logic [9:0]            win_y,
    input  logic [9:0]            win_x_last,
    input  logic [9:0]            win_y_last,
    input  logic [1:0][3:0]       edge_first_mx,
    input  logic [1:0][3:0]       edge_final_mx,
    output logic [3:0]            cursor_row,

    // Read data
    input  logic                  raw_rd_valid,
    input  logic [63:0]           raw_rd_data,
    output logic                  raw_rd_ready,
    input  logic                  ves_rd_valid,
    input  logic [63:0]           ves_rd_data,
    output logic                  ves_rd_ready,
    input  logic                  ref_rd_valid,
    input  logic [63:0]           ref_rd_data,
    output logic                  ref_rd_ready,
    input  logic                  dref_rd_valid,
    input  logic [63:0]           dref_rd_data,
    output logic                  dref_rd_ready,
    output logic                  ref_held,
    output logic                  dref_held,

    // Pixel to the datapath
    output logic                  issue,
    output logic [13:0]           in_pixel,
    output logic [7:0]            ves_value,
    output logic [13:0]           tile_ref,
    output logic [13:0]           device_ref,
    output logic                  in_window
);

    // ------------------------------------------------------------------------
    // Holding registers
    // ------------------------------------------------------------------------

    logic        raw_valid;
    logic        ves_valid;
    logic        ref_valid;
    logic        dref_valid;
    logic [55:0] raw_beat;
    logic [63:0] ves_beat;
    logic [55:0] ref_beat;
    logic [55:0] dref_beat;
    logic        raw_pop;
    logic        ves_pop;
    logic        ref_pop;
    logic        dref_pop;

    blend_hold #(.WIDTH(56)) u_raw_hold (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rd_valid  (raw_rd_valid),
        .rd_data   ({raw_rd_data[61:48], raw_rd_data[45:32], raw_rd_data[29:16], raw_rd_data[13:0]}),
        .rd_ready  (raw_rd_ready),
        .pop       (raw_pop),
        .discard   (1'b0),
        .valid     (raw_valid),
        .data      (raw_beat)
    );

    blend_hold #(.WIDTH(64)) u_ves_hold (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rd_valid  (ves_rd_valid),
        .rd_data   (ves_rd_data),
        .rd_ready  (ves_rd_ready),
        .pop       (ves_pop),
        .discard   (1'b0),
        .valid     (ves_valid),
        .data      (ves_beat)
    );

    blend_hold #(.WIDTH(56)) u_ref_hold (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rd_valid  (ref_rd_valid),
        .rd_data   ({ref_rd_data[61:48], ref_rd_data[45:32], ref_rd_data[29:16], ref_rd_data[13:0]}),
        .rd_ready  (ref_rd_ready),
        .pop       (ref_pop),
        .discard   (discard),
        .valid     (ref_valid),
        .data      (ref_beat)
    );

    blend_hold #(.WIDTH(56)) u_dref_hold (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rd_valid  (dref_rd_valid),
        .rd_data   ({dref_rd_data[61:48], dref_rd_data[45:32], dref_rd_data[29:16], dref_rd_data[13:0]}),
        .rd_ready  (dref_rd_ready),
        .pop       (dref_pop),
        .discard   (discard),
        .valid     (dref_valid),
        .data      (dref_beat)
    );

    // ------------------------------------------------------------------------
    // Cursor state
    // ------------------------------------------------------------------------

    logic               pending;
    logic               active;
    logic               init;
    logic [9:0]         x;
    logic [9:0]         y;
    logic signed [11:0] device_x;
    logic [1:0]         ref_offset;
    logic               ref_last_use;
    logic               need_device;
    logic [1:0]         device_offset;
    logic               device_last_use;

    assign init       = pending && (!history || record_ok);
    assign cursor_row = y[9:6];

    assign issue = active
                && advance
                && raw_valid
                && ves_valid
                && (!history || ref_valid)
                && (!need_device || dref_valid);

    assign raw_pop  = issue && (x[1:0] == 2'd3);
    assign ves_pop  = issue && (x[2:0] == 3'd7);
    assign ref_pop  = issue && history && ref_last_use;
    assign dref_pop = issue && need_device && device_last_use;

    assign ref_held  = ref_valid;
    assign dref_held = dref_valid;

    // ------------------------------------------------------------------------
    // Next pixel
    // ------------------------------------------------------------------------

    logic               line_end;
    logic               line_start;
    logic [9:0]         next_x;
    logic [9:0]         next_y;
    logic signed [11:0] next_device_x;

    assign line_end      = x == x_last;
    assign line_start    = init || line_end;
    assign next_x        = line_start ? 10'd0 : x + 10'd1;
    assign next_y        = init ? 10'd0 : (line_end ? y + 10'd1 : y);
    assign next_device_x = line_start ? 12'(signed'(ddx)) : device_x + 12'sd1;

    // ------------------------------------------------------------------------
    // Tile reference of the next pixel
    // ------------------------------------------------------------------------

    // A tile vector is a multiple of four, so the beat offset is the pixel's
    // own except where the first or last tile of a line repeats the edge pixel.
    logic               tile_end;
    logic [6:0]         next_in_tile;
    logic signed [3:0]  first_mx;
    logic signed [3:0]  final_mx;
    logic signed [8:0]  first_pos;
    logic signed [8:0]  final_pos;
    logic               clamp_low;
    logic               clamp_high;
    logic [1:0]         next_ref_offset;
    logic               next_ref_last_use;

    assign tile_end     = x[5:0] == 6'd63;
    assign next_in_tile = {1'b0, x[5:0]} + 7'd1;
    assign first_mx     = signed'(edge_first_mx[y[6]]);
    assign final_mx     = signed'(edge_final_mx[y[6]]);
    assign first_pos    = signed'({2'b00, next_in_tile}) + 9'(signed'({first_mx, 2'b00}));
    assign final_pos    = signed'({2'b00, next_in_tile}) + 9'(signed'({final_mx, 2'b00}));
    assign clamp_low    = (x[9:6] == 4'd0) && (first_pos < 0);
    assign clamp_high   = (x[9:6] == x_last[9:6]) && (final_pos >= 9'sd63);

    always_comb begin
        if (line_start || tile_end || clamp_low) begin
            next_ref_offset = 2'd0;
        end else if (clamp_high) begin
            next_ref_offset = 2'd3;
        end else begin
            next_ref_offset = next_in_tile[1:0];
        end
    end

    assign next_ref_last_use = !line_start
                            && !tile_end
                            && ((next_in_tile == 7'd63)
                             || ((next_in_tile[1:0] == 2'd3) && !clamp_low && !clamp_high));

    // ------------------------------------------------------------------------
    // Device reference of the next pixel
    // ------------------------------------------------------------------------

    logic       next_need_device;
    logic       device_low;
    logic       device_high;
    logic [1:0] next_device_offset;
    logic       next_device_last_use;

    assign next_need_device = history
                           && (next_x >= win_x) && (next_x <= win_x_last)
                           && (next_y >= win_y) && (next_y <= win_y_last);

    assign device_low  = next_device_x < 0;
    assign device_high = !device_low && (next_device_x >= signed'({2'b00, x_last}));

    always_comb begin
        if (device_low) begin
            next_device_offset = 2'd0;
        end else if (device_high) begin
            next_device_offset = 2'd3;
        end else begin
            next_device_offset = next_device_x[1:0];
        end
    end

    assign next_device_last_use = (next_x == win_x_last)
                               || ((next_device_x[1:0] == 2'd3) && !device_low && !device_high);

    // ------------------------------------------------------------------------
    // Cursor update
    // ------------------------------------------------------------------------

    logic cursor_clk;

    clock_gate u_cursor_gate (
        .clk     (clk),
        .en      (start || init || issue),
        .test_en (scan_mode),
        .gclk    (cursor_clk)
    );

    always_ff @(posedge cursor_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending         <= 1'b0;
            active          <= 1'b0;
            x               <= '0;
            y               <= '0;
            device_x        <= '0;
            ref_offset      <= '0;
            ref_last_use    <= 1'b0;
            need_device     <= 1'b0;
            device_offset   <= '0;
            device_last_use <= 1'b0;
        end else if (start) begin
            pending <= 1'b1;
            active  <= 1'b0;
            x       <= '0;
            y       <= '0;
        end else begin
            pending         <= 1'b0;
            x               <= next_x;
            y               <= next_y;
            device_x        <= next_device_x;
            ref_offset      <= next_ref_offset;
            ref_last_use    <= next_ref_last_use;
            need_device     <= next_need_device;
            device_offset   <= next_device_offset;
            device_last_use <= next_device_last_use;
            if (init) begin
                active <= 1'b1;
            end else if (line_end && (y == y_last)) begin
                active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pixel selection
    // ------------------------------------------------------------------------

    assign in_pixel   = raw_beat[14*x[1:0] +: 14];
    assign ves_value  = ves_beat[8*x[2:0] +: 8];
    assign tile_ref   = ref_beat[14*ref_offset +: 14];
    assign device_ref = dref_beat[14*device_offset +: 14];
    assign in_window  = need_device;

endmodule
