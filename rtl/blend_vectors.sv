// ============================================================================
// blend_vectors.sv
// Device record and tile vectors of pass 2
// ============================================================================

module blend_vectors (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_mode,
    input  logic                  start,
    input  logic                  history,
    input  logic [8:0]            base,
    input  logic [9:0]            x_last,
    input  logic [9:0]            y_last,
    input  logic [3:0]            cursor_row,
    input  logic [3:0]            request_row,

    // Read stream
    output logic                  req_valid,
    output logic [31:3]           req_addr,
    output logic [2:0]            req_len,
    input  logic                  req_ready,
    input  logic                  rd_valid,
    input  logic [63:0]           rd_data,
    output logic                  rd_ready,

    // Tile vectors over four of the newest row, and the edge tiles by row parity
    output logic [15:0][3:0]      vec_mx,
    output logic [15:0][3:0]      vec_my,
    output logic [1:0][3:0]       edge_first_mx,
    output logic [1:0][3:0]       edge_final_mx,
    output logic [4:0]            rows_loaded,

    // Device record and the spans derived from it
    output logic                  record_ok,
    output logic [7:0]            ddx,
    output logic [7:0]            ddy,
    output logic [9:0]            win_x,
    output logic [9:0]            win_y,
    output logic [9:0]            win_x_last,
    output logic [9:0]            win_y_last,
    output logic [7:0]            device_first_beat,
    output logic [7:0]            device_final_beat
);

    // ------------------------------------------------------------------------
    // Frame-store offsets in beats
    // ------------------------------------------------------------------------

    localparam logic [19:0] VECTOR_OFFSET = 20'h62000;
    localparam logic [19:0] RECORD_OFFSET = 20'h62080;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    logic       req_active;
    logic       record_sent;
    logic [4:0] req_row;
    logic [3:0] row_last;
    logic       row_free;

    assign row_last = y_last[9:6];

    // The bank is reloaded once the request walk has left the row it holds,
    // and an edge pair once the pixel cursor has left the row two back
    assign row_free = (req_row <= {1'b0, request_row})
                   && (req_row < ({1'b0, cursor_row} + 5'd2));

    assign req_valid = req_active && (!record_sent || row_free);
    assign req_len   = record_sent ? 3'd7 : 3'd0;
    assign req_addr  = record_sent ? ({base, VECTOR_OFFSET} | (29'(req_row[3:0]) << 3))
                                   : {base, RECORD_OFFSET};

    logic request_clk;

    clock_gate u_request_gate (
        .clk     (clk),
        .en      (start || (req_valid && req_ready)),
        .test_en (scan_mode),
        .gclk    (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_active  <= 1'b0;
            record_sent <= 1'b0;
            req_row     <= '0;
        end else if (start) begin
            req_active  <= history;
            record_sent <= 1'b0;
            req_row     <= '0;
        end else if (!record_sent) begin
            record_sent <= 1'b1;
        end else begin
            req_row <= req_row + 5'd1;
            if (req_row[3:0] == row_last) begin
                req_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic       record_taken;
    logic [4:0] rx_row;
    logic [2:0] rx_beat;
    logic       record_load;
    logic       vector_load;

    // A row is only requested into free storage, so data is never held back
    assign rd_ready    = 1'b1;
    assign record_load = rd_valid && !record_taken;
    assign vector_load = rd_valid && record_taken;
    assign rows_loaded = rx_row;

    logic receive_clk;

    clock_gate u_receive_gate (
        .clk     (clk),
        .en      (start || record_load || vector_load),
        .test_en (scan_mode),
        .gclk    (receive_clk)
    );

    always_ff @(posedge receive_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_taken <= 1'b0;
            rx_row       <= '0;
            rx_beat      <= '0;
        end else if (start) begin
            record_taken <= 1'b0;
            rx_row       <= '0;
            rx_beat      <= '0;
        end else if (record_load) begin
            record_taken <= 1'b1;
        end else begin
            rx_beat <= rx_beat + 3'd1;
            if (rx_beat == 3'd7) begin
                rx_row <= rx_row + 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Vector decode
    // ------------------------------------------------------------------------

    // A word that no frame wrote can hold any byte. Each component is held to
    // -16 to +16 and then taken over four, so the bank, the edge pairs and
    // every unit that reads them see only steps of -4 to +4.
    function automatic logic [3:0] vector_step(input logic [7:0] component);
        if (!component[7] && (component > 8'd16)) begin
            return 4'b0100;
        end else if (component[7] && (component < 8'hF0)) begin
            return 4'b1100;
        end else begin
            return component[5:2];
        end
    endfunction

    logic [3:0] low_mx;
    logic [3:0] low_my;
    logic [3:0] high_mx;
    logic [3:0] high_my;

    assign low_mx  = vector_step(rd_data[7:0]);
    assign low_my  = vector_step(rd_data[15:8]);
    assign high_mx = vector_step(rd_data[39:32]);
    assign high_my = vector_step(rd_data[47:40]);

    // ------------------------------------------------------------------------
    // Vector bank
    // ------------------------------------------------------------------------

    // A beat holds two tile words
    for (genvar k = 0; k < 8; k++) begin : g_slot
        logic        slot_clk;
        logic [15:0] slot;

        clock_gate u_gate (
            .clk     (clk),
            .en      (vector_load && (rx_beat == 3'(k))),
            .test_en (scan_mode),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot <= {high_my, high_mx, low_my, low_mx};
        end

        assign vec_mx[2*k]   = slot[3:0];
        assign vec_my[2*k]   = slot[7:4];
        assign vec_mx[2*k+1] = slot[11:8];
        assign vec_my[2*k+1] = slot[15:12];
    end

    // ------------------------------------------------------------------------
    // Edge tiles
    // ------------------------------------------------------------------------

    // The last tile of a line is odd, so it is the upper word of its beat
    logic [2:0] final_beat;

    assign final_beat = x_last[9:7];

    logic edge_first_clk;
    logic edge_final_clk;

    clock_gate u_edge_first_gate (
        .clk     (clk),
        .en      (vector_load && (rx_beat == 3'd0)),
        .test_en (scan_mode),
        .gclk    (edge_first_clk)
    );

    clock_gate u_edge_final_gate (
        .clk     (clk),
        .en      (vector_load && (rx_beat == final_beat)),
        .test_en (scan_mode),
        .gclk    (edge_final_clk)
    );

    always_ff @(posedge edge_first_clk) begin
        edge_first_mx[rx_row[0]] <= low_mx;
    end

    always_ff @(posedge edge_final_clk) begin
        edge_final_mx[rx_row[0]] <= high_mx;
    end

    // ------------------------------------------------------------------------
    // Device record
    // ------------------------------------------------------------------------

    // The device vector is held to -24 to +24 and the window to the frame, so
    // the device requests and the pixel cursor walk the same lines and beats
    // whatever record is read back
    function automatic logic [7:0] device_step(input logic [7:0] component);
        if (!component[7] && (component > 8'd24)) begin
            return 8'd24;
        end else if (component[7] && (component < 8'hE8)) begin
            return 8'hE8;
        end else begin
            return component;
        end
    endfunction

    logic [9:0] origin_x_max;
    logic [9:0] origin_y_max;
    logic [9:0] record_x;
    logic [9:0] record_y;

    assign origin_x_max = x_last - 10'd127;
    assign origin_y_max = y_last - 10'd127;
    assign record_x     = rd_data[25:16];
    assign record_y     = rd_data[35:26];

    logic record_clk;

    clock_gate u_record_gate (
        .clk     (clk),
        .en      (record_load),
        .test_en (scan_mode),
        .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
        ddx   <= device_step(rd_data[7:0]);
        ddy   <= device_step(rd_data[15:8]);
        win_x <= (record_x > origin_x_max) ? origin_x_max : record_x;
        win_y <= (record_y > origin_y_max) ? origin_y_max : record_y;
    end

    // ------------------------------------------------------------------------
    // Derived spans, one cycle after the record
    // ------------------------------------------------------------------------

    logic               derive;
    logic               derive_clk;
    logic signed [11:0] span_start;
    logic signed [11:0] span_end;
    logic [9:0]         clamped_start;
    logic [9:0]         clamped_end;

    assign derive     = record_taken && !record_ok;
    assign span_start = signed'({2'b00, win_x}) + 12'(signed'(ddx));
    assign span_end   = span_start + 12'sd127;

    always_comb begin
        if (span_start < 0) begin
            clamped_start = '0;
        end else if (span_start > signed'({2'b00, x_last})) begin
            clamped_start = x_last;
        end else begin
            clamped_start = span_start[9:0];
        end

        if (span_end < 0) begin
            clamped_end = '0;
        end else if (span_end > signed'({2'b00, x_last})) begin
            clamped_end = x_last;
        end else begin
            clamped_end = span_end[9:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_ok <= 1'b0;
        end else if (start) begin
            record_ok <= 1'b0;
        end else if (derive) begin
            record_ok <= 1'b1;
        end
    end

    clock_gate u_derive_gate (
        .clk     (clk),
        .en      (derive),
        .test_en (scan_mode),
        .gclk    (derive_clk)
    );

    always_ff @(posedge derive_clk) begin
        win_x_last        <= win_x + 10'd127;
        win_y_last        <= win_y + 10'd127;
        device_first_beat <= clamped_start[9:2];
        device_final_beat <= clamped_end[9:2];
    end

endmodule
