// ============================================================================
// devtrk.sv
// Device tracker: window capture and template match
// ============================================================================

module devtrk #(
    parameter int DEVICE_LANES = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Frame events and snapshot
    input  logic        px_first,
    input  logic        p1_abort,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0] s1_width,
    input  logic [10:0] s1_height,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [8:0]  s1_base,
    input  logic        s1_parity,
    input  logic        s1_history,
    input  logic [9:0]  s1_tip_x,
    input  logic [9:0]  s1_tip_y,

    // Vesselness stream
    input  logic        vs_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  vs_data,
    input  logic [9:0]  vs_x,
    input  logic [9:0]  vs_y,
    input  logic        vs_first,
    input  logic        vs_last,
    /* verilator lint_on UNUSEDSIGNAL */

    // Device record stream
    output logic        dev_valid,
    output logic [31:3] dev_addr,
    output logic [63:0] dev_data,
    output logic        dev_last,
    output logic        dev_parity,

    // Match status and position
    output logic        match_busy,
    output logic        match_done,
    output logic [9:0]  pos_x,
    output logic [9:0]  pos_y
);

    localparam int LANES = DEVICE_LANES;

    // ------------------------------------------------------------------------
    // Frame sequencing and position
    // ------------------------------------------------------------------------

    logic        parity;
    logic        matching;
    logic        record_update;
    logic        capture_done;
    logic        match_end;
    logic [5:0]  best_kx;
    logic [5:0]  best_ky;
    logic [9:0]  origin_x;
    logic [9:0]  origin_y;
    logic [6:0]  cand_x;
    logic [6:0]  cand_y;
    logic [6:0]  tmpl_x;
    logic [6:0]  tmpl_y;
    logic [4:0]  kx_lo;
    logic [5:0]  kx_hi;
    logic [4:0]  ky_lo;
    logic [5:0]  ky_hi;

    devtrk_frame u_frame (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .px_first      (px_first),
        .p1_abort      (p1_abort),
        .s1_base       (s1_base),
        .s1_parity     (s1_parity),
        .s1_history    (s1_history),
        .capture_done  (capture_done),
        .match_end     (match_end),
        .best_kx       (best_kx),
        .best_ky       (best_ky),
        .pos_x         (pos_x),
        .pos_y         (pos_y),
        .origin_x      (origin_x),
        .origin_y      (origin_y),
        .parity        (parity),
        .matching      (matching),
        .record_update (record_update),
        .dev_valid     (dev_valid),
        .dev_addr      (dev_addr),
        .dev_data      (dev_data),
        .dev_last      (dev_last),
        .dev_parity    (dev_parity),
        .match_busy    (match_busy),
        .match_done    (match_done)
    );

    // No illegal geometry reaches an accepted frame, so the width is taken
    // in units of 256 pixels and the height in units of 64
    devtrk_position u_position (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .px_first  (px_first),
        .p1_abort  (p1_abort),
        .s1_history (s1_history),
        .width_in  (s1_width[10:8]),
        .height_in (s1_height[10:6]),
        .s1_tip_x  (s1_tip_x),
        .s1_tip_y  (s1_tip_y),
        .update    (record_update),
        .best_kx   (best_kx),
        .best_ky   (best_ky),
        .pos_x     (pos_x),
        .pos_y     (pos_y),
        .origin_x  (origin_x),
        .origin_y  (origin_y),
        .cand_x    (cand_x),
        .cand_y    (cand_y),
        .tmpl_x    (tmpl_x),
        .tmpl_y    (tmpl_y),
        .kx_lo     (kx_lo),
        .kx_hi     (kx_hi),
        .ky_lo     (ky_lo),
        .ky_hi     (ky_hi)
    );

    // ------------------------------------------------------------------------
    // Window capture
    // ------------------------------------------------------------------------

    logic        write_req;
    logic        write_odd;
    logic [8:0]  write_addr;
    logic [63:0] write_data;

    devtrk_capture u_capture (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .arm        (px_first),
        .cancel     (p1_abort),
        .origin_x   (origin_x),
        .origin_y   (origin_y),
        .vs_valid   (vs_valid),
        .vs_pixel   (vs_data[7:4]),
        .vs_x       (vs_x),
        .vs_y       (vs_y),
        .vs_first   (vs_first),
        .write_req  (write_req),
        .write_odd  (write_odd),
        .write_addr (write_addr),
        .write_data (write_data),
        .done       (capture_done)
    );

    // ------------------------------------------------------------------------
    // Match schedule
    // ------------------------------------------------------------------------

    logic [4:0]       cycle;
    logic             next_live;
    logic [5:0]       even_cur_line;
    logic [6:0]       even_cur_col;
    logic [5:0]       even_next_line;
    logic [6:0]       even_next_col;
    logic [5:0]       odd_cur_line;
    logic [6:0]       odd_cur_col;
    logic [5:0]       odd_next_line;
    logic [6:0]       odd_next_col;
    logic             tmpl_req;
    logic             tmpl_odd;
    logic [8:0]       tmpl_addr;
    logic             tmpl_load;
    logic             tmpl_load_odd;
    logic [3:0]       tmpl_index;
    logic [LANES-1:0] lane_first_row;
    logic             first_row_odd;
    logic             lane_first;
    logic             lane_last;
    logic             scan_go;
    logic             scan_final;

    devtrk_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .run            (matching),
        .cand_x         (cand_x),
        .cand_y         (cand_y),
        .tmpl_x         (tmpl_x),
        .tmpl_y         (tmpl_y),
        .cycle          (cycle),
        .next_live      (next_live),
        .even_cur_line  (even_cur_line),
        .even_cur_col   (even_cur_col),
        .even_next_line (even_next_line),
        .even_next_col  (even_next_col),
        .odd_cur_line   (odd_cur_line),
        .odd_cur_col    (odd_cur_col),
        .odd_next_line  (odd_next_line),
        .odd_next_col   (odd_next_col),
        .tmpl_req       (tmpl_req),
        .tmpl_odd       (tmpl_odd),
        .tmpl_addr      (tmpl_addr),
        .tmpl_load      (tmpl_load),
        .tmpl_load_odd  (tmpl_load_odd),
        .tmpl_index     (tmpl_index),
        .lane_first_row (lane_first_row),
        .first_row_odd  (first_row_odd),
        .lane_first     (lane_first),
        .lane_last      (lane_last),
        .scan_go        (scan_go),
        .scan_final     (scan_final)
    );

    // ------------------------------------------------------------------------
    // Row buffer reads
    // ------------------------------------------------------------------------

    logic       even_req;
    logic [8:0] even_addr;
    logic       even_feed_load;
    logic [3:0] even_feed_index;
    logic       even_head_load;
    logic       even_head_shift;
    logic       even_transfer;
    logic       odd_req;
    logic [8:0] odd_addr;
    logic       odd_feed_load;
    logic [3:0] odd_feed_index;
    logic       odd_head_load;
    logic       odd_head_shift;
    logic       odd_transfer;

    devtrk_reader #(
        .LANES (LANES)
    ) u_even_reader (
        .clk        (clk),
        .rst_n      (rst_n),
        .run        (matching),
        .cycle      (cycle),
        .next_live  (next_live),
        .cur_line   (even_cur_line),
        .cur_col    (even_cur_col),
        .next_line  (even_next_line),
        .next_col   (even_next_col),
        .req        (even_req),
        .addr       (even_addr),
        .feed_load  (even_feed_load),
        .feed_index (even_feed_index),
        .head_load  (even_head_load),
        .head_shift (even_head_shift),
        .transfer   (even_transfer)
    );

    devtrk_reader #(
        .LANES (LANES)
    ) u_odd_reader (
        .clk        (clk),
        .rst_n      (rst_n),
        .run        (matching),
        .cycle      (cycle),
        .next_live  (next_live),
        .cur_line   (odd_cur_line),
        .cur_col    (odd_cur_col),
        .next_line  (odd_next_line),
        .next_col   (odd_next_col),
        .req        (odd_req),
        .addr       (odd_addr),
        .feed_load  (odd_feed_load),
        .feed_index (odd_feed_index),
        .head_load  (odd_head_load),
        .head_shift (odd_head_shift),
        .transfer   (odd_transfer)
    );

    // ------------------------------------------------------------------------
    // Window memories
    // ------------------------------------------------------------------------

    // Slot s is the frame parity. u_win{2s} holds the even window rows and
    // u_win{2s+1} the odd rows. Capture writes the current slot, and a match
    // reads both halves of the current slot and one half of the other.
    logic [3:0]  mem_ce;
    logic [3:0]  mem_we;
    logic [3:0][8:0] mem_addr;
    logic [63:0] mem_rdata [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_ce <= 4'd0;
            mem_we <= 4'd0;
        end else begin
            for (int m = 0; m < 4; m++) begin
                if ((m / 2) == int'(parity)) begin
                    if ((m % 2) == 1) begin
                        mem_ce[m] <= (write_req && write_odd) || odd_req;
                        mem_we[m] <= write_req && write_odd;
                    end else begin
                        mem_ce[m] <= (write_req && !write_odd) || even_req;
                        mem_we[m] <= write_req && !write_odd;
                    end
                end else begin
                    mem_ce[m] <= tmpl_req && (int'(tmpl_odd) == (m % 2));
                    mem_we[m] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < 4; m++) begin
            if ((m / 2) != int'(parity)) begin
                mem_addr[m] <= tmpl_addr;
            end else if (write_req) begin
                mem_addr[m] <= write_addr;
            end else if ((m % 2) == 1) begin
                mem_addr[m] <= odd_addr;
            end else begin
                mem_addr[m] <= even_addr;
            end
        end
    end

    sram_512x64 u_win0 (
        .clk   (clk),
        .ce    (mem_ce[0]),
        .we    (mem_we[0]),
        .addr  (mem_addr[0]),
        .wdata (write_data),
        .rdata (mem_rdata[0])
    );

    sram_512x64 u_win1 (
        .clk   (clk),
        .ce    (mem_ce[1]),
        .we    (mem_we[1]),
        .addr  (mem_addr[1]),
        .wdata (write_data),
        .rdata (mem_rdata[1])
    );

    sram_512x64 u_win2 (
        .clk   (clk),
        .ce    (mem_ce[2]),
        .we    (mem_we[2]),
        .addr  (mem_addr[2]),
        .wdata (write_data),
        .rdata (mem_rdata[2])
    );

    sram_512x64 u_win3 (
        .clk   (clk),
        .ce    (mem_ce[3]),
        .we    (mem_we[3]),
        .addr  (mem_addr[3]),
        .wdata (write_data),
        .rdata (mem_rdata[3])
    );

    // ------------------------------------------------------------------------
    // Read data routing
    // ------------------------------------------------------------------------

    logic [63:0] even_word;
    logic [63:0] odd_word;
    logic [63:0] tmpl_word;

    assign even_word = parity ? mem_rdata[2] : mem_rdata[0];
    assign odd_word  = parity ? mem_rdata[3] : mem_rdata[1];

    always_comb begin
        case ({parity, tmpl_load_odd})
            2'b00:   tmpl_word = mem_rdata[2];
            2'b01:   tmpl_word = mem_rdata[3];
            2'b10:   tmpl_word = mem_rdata[0];
            default: tmpl_word = mem_rdata[1];
        endcase
    end

    // ------------------------------------------------------------------------
    // Gated match datapath
    // ------------------------------------------------------------------------

    logic lane_clk;

    clock_gate u_lane_gate (
        .clk     (clk),
        .en      (matching),
        .test_en (scan_mode),
        .gclk    (lane_clk)
    );

    logic [4*LANES-1:0] even_pixels;
    logic [4*LANES-1:0] odd_pixels;
    logic [3:0]         tmpl_pixel;

    devtrk_segment #(
        .LANES (LANES)
    ) u_even_segment (
        .clk        (lane_clk),
        .word       (even_word),
        .feed_load  (even_feed_load),
        .feed_index (even_feed_index),
        .head_load  (even_head_load),
        .head_shift (even_head_shift),
        .transfer   (even_transfer),
        .pixels     (even_pixels)
    );

    devtrk_segment #(
        .LANES (LANES)
    ) u_odd_segment (
        .clk        (lane_clk),
        .word       (odd_word),
        .feed_load  (odd_feed_load),
        .feed_index (odd_feed_index),
        .head_load  (odd_head_load),
        .head_shift (odd_head_shift),
        .transfer   (odd_transfer),
        .pixels     (odd_pixels)
    );

    devtrk_template u_template (
        .clk   (lane_clk),
        .load  (tmpl_load),
        .word  (tmpl_word),
        .index (tmpl_index),
        .pixel (tmpl_pixel)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [13:0] shadow [LANES+1];

    assign shadow[LANES] = 14'd0;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        devtrk_lane u_lane (
            .clk           (lane_clk),
            .even_pixel    (even_pixels[4*l +: 4]),
            .odd_pixel     (odd_pixels[4*l +: 4]),
            .tmpl_pixel    (tmpl_pixel),
            .first_row     (lane_first_row[l]),
            .first_row_odd (first_row_odd),
            .first         (lane_first),
            .last          (lane_last),
            .shadow_in     (shadow[l+1]),
            .shadow_out    (shadow[l])
        );
    end

    // ------------------------------------------------------------------------
    // Minimum
    // ------------------------------------------------------------------------

    devtrk_minimum #(
        .LANES (LANES)
    ) u_minimum (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .run        (matching),
        .scan_go    (scan_go),
        .scan_final (scan_final),
        .head_sad   (shadow[0]),
        .kx_lo      (kx_lo),
        .kx_hi      (kx_hi),
        .ky_lo      (ky_lo),
        .ky_hi      (ky_hi),
        .best_kx    (best_kx),
        .best_ky    (best_ky),
        .done       (match_end)
    );

endmodule
