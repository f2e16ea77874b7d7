// ============================================================================
// ridge_linebuf.sv
// Line buffer control, edge flush and column stream
// ============================================================================

module ridge_linebuf (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_mode,

    input  logic            px_valid,
    input  logic [13:0]     px_data,
    input  logic [9:0]      px_x,
    input  logic [9:0]      px_y,
    input  logic            px_first,
    input  logic            px_last,
    input  logic            p1_abort,

    input  logic [10:0]     s1_width,
    input  logic [10:0]     s1_height,
    input  logic [8:0]      s1_base,
    input  logic            s1_parity,
    input  logic [3:0]      s1_ves_shift,

    // Frame kill and per-tag snapshots
    output logic            kill,
    output logic            kill_tag,
    output logic [1:0][9:0] frame_last_x,
    output logic [1:0][9:0] frame_last_y,
    output logic [1:0][8:0] frame_base,
    output logic [1:0]      frame_parity,
    output logic [1:0][3:0] frame_shift,
    output logic [9:0]      resume_x,
    output logic [9:0]      resume_y,

    // Line buffer ports, shared by the six macros
    output logic [5:0]      lb_ce,
    output logic            lb_we,
    output logic [8:0]      lb_addr,
    output logic [31:0]     lb_wdata,

    // Column stream, aligned with the line buffer read data
    output logic            col_present,
    output logic            col_valid,
    output logic            col_tag,
    output logic            col_first,
    output logic            col_odd,
    output logic [6:0][2:0] col_source,
    output logic [5:0]      col_edge,
    output logic [13:0]     col_pixel
);

    // ------------------------------------------------------------------------
    // Input frame tracking
    // ------------------------------------------------------------------------

    logic       in_active;
    logic       in_tag;
    logic [2:0] write_row;
    logic       first_seen;
    logic       col_started;

    logic       abort_now;
    logic       take;
    logic       take_first;
    logic       take_last;
    logic [9:0] in_last_x;
    logic       row_end;
    logic [2:0] write_row_next;

    // A frame start while a frame is open also ends that frame. An abort in
    // the cycle of px_first ends the frame that starts there, which is then
    // never opened.
    assign abort_now  = in_active && (p1_abort || (px_valid && px_first));
    assign take       = px_valid && (px_first || in_active) && !p1_abort;
    assign take_first = take && px_first;
    assign take_last  = take && px_last && !px_first;

    assign in_last_x      = frame_last_x[in_tag];
    assign row_end        = take && px_x[0] && (px_x == in_last_x);
    assign write_row_next = (write_row == 3'd5) ? 3'd0 : write_row + 3'd1;

    assign kill     = abort_now;
    assign kill_tag = in_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_active  <= 1'b0;
            in_tag     <= 1'b0;
            write_row  <= 3'd0;
            first_seen <= 1'b0;
        end else begin
            first_seen <= take_first;

            if (take_first) begin
                in_active <= 1'b1;
            end else if (take_last || abort_now) begin
                in_active <= 1'b0;
            end

            if (take_last) begin
                in_tag <= ~in_tag;
            end

            // The ring runs on across frames and aborts; a frame started
            // during a flush always writes behind the flush reads
            if (row_end) begin
                write_row <= write_row_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Snapshots by frame tag
    // ------------------------------------------------------------------------

    logic snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk     (clk),
        .en      (first_seen),
        .test_en (scan_mode),
        .gclk    (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_last_x <= '0;
            frame_last_y <= '0;
            frame_base   <= '0;
            frame_parity <= '0;
            frame_shift  <= '0;
        end else begin
            frame_last_x[in_tag] <= 10'(s1_width - 11'd1);
            frame_last_y[in_tag] <= 10'(s1_height - 11'd1);
            frame_base[in_tag]   <= s1_base;
            frame_parity[in_tag] <= s1_parity;
            frame_shift[in_tag]  <= s1_ves_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Flush of the last three rows
    // ------------------------------------------------------------------------

    logic       flush_active;
    logic [1:0] flush_row;
    logic [9:0] flush_x;
    logic [2:0] flush_ring;
    logic       flush_tag;
    logic [1:0] flush_tail;
    logic [9:0] flush_last_x;
    logic [2:0] flush_ring_next;
    logic       flush_clk;

    assign flush_last_x    = frame_last_x[flush_tag];
    assign flush_ring_next = (flush_ring == 3'd5) ? 3'd0 : flush_ring + 3'd1;

    clock_gate u_flush_gate (
        .clk     (clk),
        .en      (take_last || flush_active),
        .test_en (scan_mode),
        .gclk    (flush_clk)
    );

    always_ff @(posedge flush_clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_active <= 1'b0;
            flush_row    <= 2'd0;
            flush_x      <= 10'd0;
            flush_ring   <= 3'd0;
            flush_tag    <= 1'b0;
        end else if (take_last) begin
            flush_active <= 1'b1;
            flush_row    <= 2'd0;
            flush_x      <= 10'd0;
            flush_ring   <= write_row_next;
            flush_tag    <= in_tag;
        end else if (flush_x == flush_last_x) begin
            flush_x    <= 10'd0;
            flush_ring <= flush_ring_next;
            if (flush_row == 2'd2) begin
                flush_active <= 1'b0;
            end else begin
                flush_row <= flush_row + 2'd1;
            end
        end else begin
            flush_x <= flush_x + 10'd1;
        end
    end

    // Three empty columns push the last centre out of the window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_tail <= 2'd0;
        end else if (flush_active && flush_row == 2'd2 && flush_x == flush_last_x) begin
            flush_tail <= 2'd3;
        end else if (flush_tail != 2'd0) begin
            flush_tail <= flush_tail - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Column request
    // ------------------------------------------------------------------------

    logic       normal_col;
    logic       normal_pass;
    logic       req_present;
    logic       req_valid;
    logic       req_tag;
    logic       req_first;
    logic [9:0] req_x;
    logic [9:0] req_last_x;
    logic [2:0] req_ring;
    logic [2:0] req_top;
    logic [2:0] req_bottom;
    logic [5:0] req_edge;
    logic       req_read;
    logic       resume_clk;

    // Rows 3 and up give a column; a narrower frame that catches up with the
    // flush loses those columns, because the flush cannot wait
    assign normal_col  = take && (px_y >= 10'd3);
    assign normal_pass = normal_col && !flush_active;

    assign req_present = normal_pass || flush_active || (flush_tail != 2'd0);
    assign req_valid   = normal_pass || flush_active;
    assign req_tag     = flush_active ? flush_tag : in_tag;
    assign req_first   = normal_pass && !col_started;
    assign req_x       = flush_active ? flush_x : px_x;
    assign req_last_x  = flush_active ? flush_last_x : in_last_x;
    assign req_ring    = flush_active ? flush_ring : write_row;
    assign req_read    = (normal_pass || flush_active) && !req_x[0];

    assign req_top[0] = normal_pass && (px_y == 10'd3);
    assign req_top[1] = normal_pass && (px_y == 10'd4);
    assign req_top[2] = normal_pass && (px_y == 10'd5);

    assign req_bottom[0] = flush_active && (flush_row == 2'd0);
    assign req_bottom[1] = flush_active && (flush_row == 2'd1);
    assign req_bottom[2] = flush_active && (flush_row == 2'd2);

    assign req_edge[0] = (req_x == 10'd0);
    assign req_edge[1] = (req_x == 10'd1);
    assign req_edge[2] = (req_x == 10'd2);
    assign req_edge[3] = (req_x == req_last_x);
    assign req_edge[4] = ((req_x + 10'd1) == req_last_x);
    assign req_edge[5] = ((req_x + 10'd2) == req_last_x);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col_started <= 1'b0;
        end else if (take_first) begin
            col_started <= 1'b0;
        end else if (normal_pass) begin
            col_started <= 1'b1;
        end
    end

    clock_gate u_resume_gate (
        .clk     (clk),
        .en      (req_first),
        .test_en (scan_mode),
        .gclk    (resume_clk)
    );

    always_ff @(posedge resume_clk or negedge rst_n) begin
        if (!rst_n) begin
            resume_x <= 10'd0;
            resume_y <= 10'd0;
        end else begin
            resume_x <= px_x;
            resume_y <= px_y - 10'd3;
        end
    end

    // ------------------------------------------------------------------------
    // Line buffer access
    // ------------------------------------------------------------------------

    logic [13:0] pair_low;
    logic        write_req;
    logic [27:0] write_word;
    logic        pending_valid;
    logic [2:0]  pending_row;
    logic [8:0]  pending_addr;
    logic [27:0] pending_word;
    logic [27:0] next_word;
    logic [27:0] lb_word;
    logic        pair_clk;
    logic        pending_clk;

    assign write_req  = take && px_x[0];
    assign write_word = {px_data, pair_low};
    assign next_word  = pending_valid ? pending_word : write_word;

    clock_gate u_pair_gate (
        .clk     (clk),
        .en      (take && !px_x[0]),
        .test_en (scan_mode),
        .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_low <= px_data;
    end

    // A flush read wins the cycle; the write it meets goes out one cycle
    // later, when the flush is on an odd column and reads nothing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            lb_ce         <= 6'd0;
            lb_we         <= 1'b0;
        end else begin
            pending_valid <= write_req && req_read;

            if (req_read) begin
                lb_ce <= 6'b111111;
                lb_we <= 1'b0;
            end else if (pending_valid) begin
                lb_ce <= 6'(1) << pending_row;
                lb_we <= 1'b1;
            end else if (write_req) begin
                lb_ce <= 6'(1) << write_row;
                lb_we <= 1'b1;
            end else begin
                lb_ce <= 6'd0;
                lb_we <= 1'b0;
            end
        end
    end

    clock_gate u_pending_gate (
        .clk     (clk),
        .en      (write_req && req_read),
        .test_en (scan_mode),
        .gclk    (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        pending_row  <= write_row;
        pending_addr <= px_x[9:1];
        pending_word <= write_word;
    end

    always_ff @(posedge clk) begin
        if (req_read) begin
            lb_addr <= req_x[9:1];
        end else if (pending_valid) begin
            lb_addr <= pending_addr;
        end else begin
            lb_addr <= px_x[9:1];
        end

        lb_word <= next_word;
    end

    // Pixels are 14 bits in 16-bit halves
    assign lb_wdata = {2'b00, lb_word[27:14], 2'b00, lb_word[13:0]};

    // ------------------------------------------------------------------------
    // Column pipeline to the read data
    // ------------------------------------------------------------------------

    logic        c1_present;
    logic        c1_valid;
    logic        c1_tag;
    logic        c1_first;
    logic        c1_odd;
    logic [2:0]  c1_ring;
    logic [2:0]  c1_top;
    logic [2:0]  c1_bottom;
    logic [5:0]  c1_edge;
    logic [13:0] c1_pixel;

    logic        c2_present;
    logic        c2_valid;
    logic        c2_tag;
    logic        c2_first;
    logic        c2_odd;
    logic [6:0][2:0] c2_source;
    logic [5:0]  c2_edge;
    logic [13:0] c2_pixel;

    logic [6:0][2:0] c1_source;

    // Tap k reads row r-6+k; edge rows stand in for rows outside the frame
    always_comb begin
        for (int k = 0; k < 7; k++) begin
            logic [2:0] offset;
            logic [3:0] sum;
            offset = 3'(k);
            if (c1_top[0] && offset < 3'd3) offset = 3'd3;
            if (c1_top[1] && offset < 3'd2) offset = 3'd2;
            if (c1_top[2] && offset < 3'd1) offset = 3'd1;
            if (c1_bottom[0] && offset > 3'd5) offset = 3'd5;
            if (c1_bottom[1] && offset > 3'd4) offset = 3'd4;
            if (c1_bottom[2] && offset > 3'd3) offset = 3'd3;
            sum = {1'b0, c1_ring} + {1'b0, offset};
            if (offset == 3'd6) begin
                c1_source[k] = 3'd6;
            end else if (sum >= 4'd6) begin
                c1_source[k] = 3'(sum - 4'd6);
            end else begin
                c1_source[k] = sum[2:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_present  <= 1'b0;
            c1_valid    <= 1'b0;
            c2_present  <= 1'b0;
            c2_valid    <= 1'b0;
            col_present <= 1'b0;
            col_valid   <= 1'b0;
        end else begin
            c1_present  <= req_present;
            c1_valid    <= req_valid;
            c2_present  <= c1_present;
            c2_valid    <= c1_valid && !(kill && c1_tag == kill_tag);
            col_present <= c2_present;
            col_valid   <= c2_valid && !(kill && c2_tag == kill_tag);
        end
    end

    always_ff @(posedge clk) begin
        c1_tag    <= req_tag;
        c1_first  <= req_first;
        c1_odd    <= req_x[0];
        c1_ring   <= req_ring;
        c1_top    <= req_top;
        c1_bottom <= req_bottom;
        c1_edge   <= req_edge;
        c1_pixel  <= px_data;

        c2_tag    <= c1_tag;
        c2_first  <= c1_first;
        c2_odd    <= c1_odd;
        c2_source <= c1_source;
        c2_edge   <= c1_edge;
        c2_pixel  <= c1_pixel;

        col_tag    <= c2_tag;
        col_first  <= c2_first;
        col_odd    <= c2_odd;
        col_source <= c2_source;
        col_edge   <= c2_edge;
        col_pixel  <= c2_pixel;
    end

endmodule
