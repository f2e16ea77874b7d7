// ============================================================================
// blend.sv
// Pass 2 blend of the frame with the previous output
// ============================================================================

module blend (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Pass 2 snapshot
    input  logic        p2_start,
    input  logic [10:0] s2_width,
    input  logic [10:0] s2_height,
    input  logic [8:0]  s2_base,
    input  logic [8:0]  s2_prev_base,
    input  logic        s2_history,
    input  logic [7:0]  s2_dev_thresh,
    input  logic [7:0]  s2_ves_gain,
    input  logic        s2_kbank,

    // K-table writes
    input  logic        kt_we,
    input  logic        kt_bank,
    input  logic [5:0]  kt_index,
    input  logic [7:0]  kt_data,

    // Raw frame read stream
    output logic        p2raw_req_valid,
    output logic [31:3] p2raw_req_addr,
    output logic [2:0]  p2raw_req_len,
    input  logic        p2raw_req_ready,
    input  logic        p2raw_rd_valid,
    input  logic [63:0] p2raw_rd_data,
    output logic        p2raw_rd_ready,

    // Vesselness read stream
    output logic        p2ves_req_valid,
    output logic [31:3] p2ves_req_addr,
    output logic [2:0]  p2ves_req_len,
    input  logic        p2ves_req_ready,
    input  logic        p2ves_rd_valid,
    input  logic [63:0] p2ves_rd_data,
    output logic        p2ves_rd_ready,

    // Previous output at tile vectors
    output logic        p2ref_req_valid,
    output logic [31:3] p2ref_req_addr,
    output logic [2:0]  p2ref_req_len,
    input  logic        p2ref_req_ready,
    input  logic        p2ref_rd_valid,
    input  logic [63:0] p2ref_rd_data,
    output logic        p2ref_rd_ready,

    // Previous output at the device vector
    output logic        p2dref_req_valid,
    output logic [31:3] p2dref_req_addr,
    output logic [2:0]  p2dref_req_len,
    input  logic        p2dref_req_ready,
    input  logic        p2dref_rd_valid,
    input  logic [63:0] p2dref_rd_data,
    output logic        p2dref_rd_ready,

    // Tile vectors and device record
    output logic        p2vec_req_valid,
    output logic [31:3] p2vec_req_addr,
    output logic [2:0]  p2vec_req_len,
    input  logic        p2vec_req_ready,
    input  logic        p2vec_rd_valid,
    input  logic [63:0] p2vec_rd_data,
    output logic        p2vec_rd_ready,

    // Output write stream
    output logic        out_valid,
    output logic [31:3] out_addr,
    output logic [63:0] out_data,
    output logic        out_last,
    input  logic        out_ready,
    output logic        p2_done
);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic       busy;
    logic       start;
    logic       start_request;
    logic       start_waiting;
    logic       streams_clear;
    logic       frame_end;
    logic [9:0] x_last;
    logic [9:0] y_last;

    assign x_last = 10'(s2_width - 11'd1);
    assign y_last = 10'(s2_height - 11'd1);

    // A start while a frame runs would put the read streams out of step, so it
    // is ignored. A start that finds beats of the last frame still owed waits
    // until they have come back and been dropped.
    assign start_request = p2_start && !busy;
    assign start         = (start_request || start_waiting) && streams_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            start_waiting <= 1'b0;
        end else if (start) begin
            busy          <= 1'b1;
            start_waiting <= 1'b0;
        end else begin
            if (frame_end) begin
                busy <= 1'b0;
            end
            if (start_request) begin
                start_waiting <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Device record and tile vectors
    // ------------------------------------------------------------------------

    logic [3:0]            cursor_row;
    logic [3:0]            request_row;
    logic [15:0][3:0]      vec_mx;
    logic [15:0][3:0]      vec_my;
    logic [1:0][3:0]       edge_first_mx;
    logic [1:0][3:0]       edge_final_mx;
    logic [4:0]            rows_loaded;
    logic                  record_ok;
    logic [7:0]            ddx;
    logic [7:0]            ddy;
    logic [9:0]            win_x;
    logic [9:0]            win_y;
    logic [9:0]            win_x_last;
    logic [9:0]            win_y_last;
    logic [7:0]            device_first_beat;
    logic [7:0]            device_final_beat;

    blend_vectors u_vectors (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_mode         (scan_mode),
        .start             (start),
        .history           (s2_history),
        .base              (s2_base),
        .x_last            (x_last),
        .y_last            (y_last),
        .cursor_row        (cursor_row),
        .request_row       (request_row),
        .req_valid         (p2vec_req_valid),
        .req_addr          (p2vec_req_addr),
        .req_len           (p2vec_req_len),
        .req_ready         (p2vec_req_ready),
        .rd_valid          (p2vec_rd_valid),
        .rd_data           (p2vec_rd_data),
        .rd_ready          (p2vec_rd_ready),
        .vec_mx            (vec_mx),
        .vec_my            (vec_my),
        .edge_first_mx     (edge_first_mx),
        .edge_final_mx     (edge_final_mx),
        .rows_loaded       (rows_loaded),
        .record_ok         (record_ok),
        .ddx               (ddx),
        .ddy               (ddy),
        .win_x             (win_x),
        .win_y             (win_y),
        .win_x_last        (win_x_last),
        .win_y_last        (win_y_last),
        .device_first_beat (device_first_beat),
        .device_final_beat (device_final_beat)
    );

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------

    blend_line_req #(
        .STRIDE_BITS (8),
        .OFFSET      (20'h00000)
    ) u_raw_req (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .start     (start),
        .base      (s2_base),
        .x_last    (x_last),
        .y_last    (y_last),
        .req_valid (p2raw_req_valid),
        .req_addr  (p2raw_req_addr),
        .req_len   (p2raw_req_len),
        .req_ready (p2raw_req_ready)
    );

    blend_line_req #(
        .STRIDE_BITS (7),
        .OFFSET      (20'h40000)
    ) u_ves_req (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .start     (start),
        .base      (s2_base),
        .x_last    (x_last),
        .y_last    (y_last),
        .req_valid (p2ves_req_valid),
        .req_addr  (p2ves_req_addr),
        .req_len   (p2ves_req_len),
        .req_ready (p2ves_req_ready)
    );

    // Once the frame's last output beat is taken, the displaced streams hand
    // over no more requests
    logic ref_req_valid;
    logic dref_req_valid;

    assign p2ref_req_valid  = ref_req_valid && busy;
    assign p2dref_req_valid = dref_req_valid && busy;

    blend_ref_req u_ref_req (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .start       (start),
        .history     (s2_history),
        .prev_base   (s2_prev_base),
        .x_last      (x_last),
        .y_last      (y_last),
        .vec_mx      (vec_mx),
        .vec_my      (vec_my),
        .rows_loaded (rows_loaded),
        .request_row (request_row),
        .req_valid   (ref_req_valid),
        .req_addr    (p2ref_req_addr),
        .req_len     (p2ref_req_len),
        .req_ready   (p2ref_req_ready && busy)
    );

    blend_dref_req u_dref_req (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .start      (start),
        .history    (s2_history),
        .prev_base  (s2_prev_base),
        .y_last     (y_last),
        .record_ok  (record_ok),
        .ddy        (ddy),
        .win_y      (win_y),
        .win_y_last (win_y_last),
        .first_beat (device_first_beat),
        .final_beat (device_final_beat),
        .req_valid  (dref_req_valid),
        .req_addr   (p2dref_req_addr),
        .req_len    (p2dref_req_len),
        .req_ready  (p2dref_req_ready && busy)
    );

    // ------------------------------------------------------------------------
    // Beats owed to the displaced streams
    // ------------------------------------------------------------------------

    // A stream owes at most its request slot and its read buffer in the
    // master, 32 beats. These two streams are the only ones whose requests
    // follow read-back words, so they alone are counted and emptied between
    // frames. Requests and taken beats reach the count a cycle late, which
    // keeps the request and ready paths short. The count is never clear
    // early, because a late request is seen in its own register and a late
    // beat in the holding register.
    logic       ref_requested;
    logic       dref_requested;
    logic [2:0] ref_requested_len;
    logic [2:0] dref_requested_len;
    logic       ref_taken;
    logic       dref_taken;
    logic [5:0] ref_owed;
    logic [5:0] dref_owed;
    logic       ref_held;
    logic       dref_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_requested  <= 1'b0;
            dref_requested <= 1'b0;
            ref_taken      <= 1'b0;
            dref_taken     <= 1'b0;
        end else begin
            ref_requested  <= p2ref_req_valid && p2ref_req_ready;
            dref_requested <= p2dref_req_valid && p2dref_req_ready;
            ref_taken      <= p2ref_rd_valid && p2ref_rd_ready;
            dref_taken     <= p2dref_rd_valid && p2dref_rd_ready;
        end
    end

    logic ref_length_clk;
    logic dref_length_clk;

    clock_gate u_ref_length_gate (
        .clk     (clk),
        .en      (p2ref_req_valid && p2ref_req_ready),
        .test_en (scan_mode),
        .gclk    (ref_length_clk)
    );

    clock_gate u_dref_length_gate (
        .clk     (clk),
        .en      (p2dref_req_valid && p2dref_req_ready),
        .test_en (scan_mode),
        .gclk    (dref_length_clk)
    );

    always_ff @(posedge ref_length_clk) begin
        ref_requested_len <= p2ref_req_len;
    end

    always_ff @(posedge dref_length_clk) begin
        dref_requested_len <= p2dref_req_len;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_owed  <= '0;
            dref_owed <= '0;
        end else begin
            ref_owed  <= ref_owed + (ref_requested ? {3'd0, ref_requested_len} + 6'd1 : 6'd0)
                       - {5'd0, ref_taken};
            dref_owed <= dref_owed + (dref_requested ? {3'd0, dref_requested_len} + 6'd1 : 6'd0)
                       - {5'd0, dref_taken};
        end
    end

    assign streams_clear = (ref_owed == '0) && (dref_owed == '0)
                        && !ref_requested && !dref_requested
                        && !ref_held && !dref_held;

    // ------------------------------------------------------------------------
    // Pixel alignment
    // ------------------------------------------------------------------------

    logic        advance;
    logic        issue;
    logic [13:0] in_pixel;
    logic [7:0]  ves_value;
    logic [13:0] tile_ref;
    logic [13:0] device_ref;
    logic        in_window;

    blend_align u_align (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .start         (start),
        .history       (s2_history),
        .x_last        (x_last),
        .y_last        (y_last),
        .advance       (advance),
        .discard       (!busy),
        .record_ok     (record_ok),
        .ddx           (ddx),
        .win_x         (win_x),
        .win_y         (win_y),
        .win_x_last    (win_x_last),
        .win_y_last    (win_y_last),
        .edge_first_mx (edge_first_mx),
        .edge_final_mx (edge_final_mx),
        .cursor_row    (cursor_row),
        .raw_rd_valid  (p2raw_rd_valid),
        .raw_rd_data   (p2raw_rd_data),
        .raw_rd_ready  (p2raw_rd_ready),
        .ves_rd_valid  (p2ves_rd_valid),
        .ves_rd_data   (p2ves_rd_data),
        .ves_rd_ready  (p2ves_rd_ready),
        .ref_rd_valid  (p2ref_rd_valid),
        .ref_rd_data   (p2ref_rd_data),
        .ref_rd_ready  (p2ref_rd_ready),
        .dref_rd_valid (p2dref_rd_valid),
        .dref_rd_data  (p2dref_rd_data),
        .dref_rd_ready (p2dref_rd_ready),
        .ref_held      (ref_held),
        .dref_held     (dref_held),
        .issue         (issue),
        .in_pixel      (in_pixel),
        .ves_value     (ves_value),
        .tile_ref      (tile_ref),
        .device_ref    (device_ref),
        .in_window     (in_window)
    );

    // ------------------------------------------------------------------------
    // Datapath clock
    // ------------------------------------------------------------------------

    // The datapath holds as a whole while the output beat waits
    logic datapath_enable;
    logic datapath_clk;

    assign datapath_enable = busy && advance;

    clock_gate u_datapath_gate (
        .clk     (clk),
        .en      (datapath_enable),
        .test_en (scan_mode),
        .gclk    (datapath_clk)
    );

    // ------------------------------------------------------------------------
    // K table
    // ------------------------------------------------------------------------

    logic [5:0] k_index;
    logic [7:0] k_weight;

    blend_ktable u_ktable (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .kt_we       (kt_we),
        .kt_bank     (kt_bank),
        .kt_index    (kt_index),
        .kt_data     (kt_data),
        .read_bank   (s2_kbank),
        .read_index  (k_index),
        .read_weight (k_weight)
    );

    // ------------------------------------------------------------------------
    // Blend datapath
    // ------------------------------------------------------------------------

    logic        result_valid;
    logic [13:0] result_pixel;

    blend_datapath u_datapath (
        .clk          (datapath_clk),
        .rst_n        (rst_n),
        .history      (s2_history),
        .dev_thresh   (s2_dev_thresh),
        .ves_gain     (s2_ves_gain),
        .issue        (issue),
        .in_pixel     (in_pixel),
        .ves_value    (ves_value),
        .tile_ref     (tile_ref),
        .device_ref   (device_ref),
        .in_window    (in_window),
        .k_index      (k_index),
        .k_weight     (k_weight),
        .result_valid (result_valid),
        .result_pixel (result_pixel)
    );

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    blend_pack u_pack (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .start        (start),
        .enable       (datapath_enable),
        .base         (s2_base),
        .x_last       (x_last),
        .y_last       (y_last),
        .result_valid (result_valid),
        .result_pixel (result_pixel),
        .advance      (advance),
        .out_valid    (out_valid),
        .out_addr     (out_addr),
        .out_data     (out_data),
        .out_last     (out_last),
        .out_ready    (out_ready),
        .frame_end    (frame_end),
        .p2_done      (p2_done)
    );

endmodule
