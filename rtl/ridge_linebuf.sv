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

    localparam int DEPTH = 3;

    function automatic logic [1:0] next_slot(input logic [1:0] slot);
        return (slot == 2'(DEPTH - 1)) ? 2'd0 : slot + 2'd1;
    endfunction

    // ------------------------------------------------------------------------
    // Frame tracking at the port
    // ------------------------------------------------------------------------

    logic arrival_active;
    logic arrival_tag;
    logic arrival_seen;
    logic arrival_take;
    logic arrival_first;
    logic arrival_last;
    logic arrival_abort;
    logic abort_now;

    assign arrival_take  = px_valid && (px_first || arrival_active) && !p1_abort;
    assign arrival_first = arrival_take && px_first;
    assign arrival_last  = arrival_take && px_last && !px_first;
    assign arrival_abort = arrival_active && (p1_abort || (px_valid && px_first));

    // The queue below can hold a frame's pixels back, so an abort kills the
    // frame's columns in the cycle it arrives, as the write streams drop its
    // bursts then. Columns that leave the queue after it are killed again when
    // the abort itself leaves; no frame ends in between, so the tags agree.
    assign kill     = arrival_abort || abort_now;
    assign kill_tag = arrival_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_active <= 1'b0;
            arrival_tag    <= 1'b0;
            arrival_seen   <= 1'b0;
        end else begin
            arrival_seen <= arrival_first;

            if (arrival_first) begin
                arrival_active <= 1'b1;
            end else if (arrival_last || arrival_abort) begin
                arrival_active <= 1'b0;
            end

            if (arrival_last) begin
                arrival_tag <= ~arrival_tag;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Start snapshots
    // ------------------------------------------------------------------------

    // s1_* changes at the next start, which can come before a frame's first
    // pixel leaves the queue. Opened starts are at least two entries apart,
    // so two of them cover a queue of three.
    logic [1:0][9:0] start_last_x;
    logic [1:0][9:0] start_last_y;
    logic [1:0][8:0] start_base;
    logic [1:0]      start_parity;
    logic [1:0][3:0] start_shift;
    logic            start_write;
    logic            start_read;
    logic            first_seen;

    for (genvar slot = 0; slot < 2; slot++) begin : g_start
        logic start_clk;

        clock_gate u_start_gate (
            .clk     (clk),
            .en      (arrival_seen && (start_write == 1'(slot))),
            .test_en (scan_mode),
            .gclk    (start_clk)
        );

        always_ff @(posedge start_clk or negedge rst_n) begin
            if (!rst_n) begin
                start_last_x[slot] <= 10'd0;
                start_last_y[slot] <= 10'd0;
                start_base[slot]   <= 9'd0;
                start_parity[slot] <= 1'b0;
                start_shift[slot]  <= 4'd0;
            end else begin
                start_last_x[slot] <= 10'(s1_width - 11'd1);
                start_last_y[slot] <= 10'(s1_height - 11'd1);
                start_base[slot]   <= s1_base;
                start_parity[slot] <= s1_parity;
                start_shift[slot]  <= s1_ves_shift;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_write <= 1'b0;
            start_read  <= 1'b0;
        end else begin
            if (arrival_seen) begin
                start_write <= ~start_write;
            end
            if (first_seen) begin
                start_read <= ~start_read;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pixel queue
    // ------------------------------------------------------------------------

    // A narrower frame at the minimum gap meets the flush with its first
    // column. Its pixels then wait here, writes and columns together, and the
    // queue empties in idle input cycles and when rows 0 to 2 are written a
    // pair at a time. Widths 1024, 768, 512 and 256 in turn, each at the
    // minimum gap, fill all three entries.
    typedef struct packed {
        logic        pixel;
        logic        abort;
        logic        first;
        logic        last;
        logic [13:0] data;
        logic [9:0]  x;
        logic [9:0]  y;
    } entry_t;

    entry_t [DEPTH-1:0] queue;
    entry_t             port_entry;
    entry_t             read_entry;
    entry_t             slot_entry;
    logic [1:0]         queue_read;
    logic [1:0]         queue_write;
    logic [1:0]         queue_count;

    logic        head_pixel;
    logic        head_abort;
    logic        head_first;
    logic        head_last;
    logic        head_column;
    logic [13:0] head_data;
    logic [9:0]  head_x;
    logic [9:0]  head_y;

    logic       in_active;
    logic       flush_active;
    logic       pending_valid;
    logic       queue_full;
    logic       stall;
    logic       pair_write;
    logic [1:0] head_slot;
    logic       head_from_queue;
    logic       head_from_port;
    logic       push;
    logic [1:0] pops;
    logic       head_clk;

    assign port_entry = {px_valid, p1_abort, px_first, px_last, px_data, px_x, px_y};
    assign queue_full = (queue_count == 2'(DEPTH));

    always_comb begin
        case (queue_read)
            2'd1:    read_entry = queue[1];
            2'd2:    read_entry = queue[2];
            default: read_entry = queue[0];
        endcase

        case (head_slot)
            2'd1:    slot_entry = queue[1];
            2'd2:    slot_entry = queue[2];
            default: slot_entry = queue[0];
        endcase
    end

    // A full queue lets the pixel go on without its column, which only a
    // frame that starts sooner than the minimum gap can cause
    assign stall = head_pixel && head_column && !head_abort && in_active && flush_active && !queue_full;

    // Rows 0 to 2 give no column, so an even pixel and the odd one behind it
    // are written in one cycle when the line buffers are free
    assign pair_write = head_pixel && !head_abort && !head_first && !head_column && !head_x[0]
                      && in_active && !flush_active && !pending_valid && (queue_count != 2'd0)
                      && read_entry.pixel && !read_entry.abort && !read_entry.first;

    assign head_slot       = pair_write ? next_slot(queue_read) : queue_read;
    assign head_from_queue = !stall && (queue_count > 2'(pair_write));
    assign head_from_port  = !stall && (queue_count <= 2'(pair_write));
    assign push            = (px_valid || p1_abort) && !head_from_port;
    assign pops            = 2'(pair_write) + 2'(head_from_queue);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read  <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count - pops + 2'(push);

            if (pops == 2'd2) begin
                queue_read <= next_slot(next_slot(queue_read));
            end else if (pops == 2'd1) begin
                queue_read <= next_slot(queue_read);
            end

            if (push) begin
                queue_write <= next_slot(queue_write);
            end
        end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_queue
        logic queue_clk;

        clock_gate u_queue_gate (
            .clk     (clk),
            .en      (push && (queue_write == 2'(slot))),
            .test_en (scan_mode),
            .gclk    (queue_clk)
        );

        always_ff @(posedge queue_clk) begin
            queue[slot] <= port_entry;
        end
    end

    // Head of the queue, registered
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_pixel <= 1'b0;
            head_abort <= 1'b0;
        end else if (head_from_queue) begin
            head_pixel <= slot_entry.pixel;
            head_abort <= slot_entry.abort;
        end else if (head_from_port) begin
            head_pixel <= px_valid;
            head_abort <= p1_abort;
        end
    end

    clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_from_queue || (head_from_port && px_valid)),
        .test_en (scan_mode),
        .gclk    (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_first  <= 1'b0;
            head_last   <= 1'b0;
            head_column <= 1'b0;
            head_data   <= 14'd0;
            head_x      <= 10'd0;
            head_y      <= 10'd0;
        end else if (head_from_queue) begin
            head_first  <= slot_entry.first;
            head_last   <= slot_entry.last;
            head_column <= (slot_entry.y >= 10'd3);
            head_data   <= slot_entry.data;
            head_x      <= slot_entry.x;
            head_y      <= slot_entry.y;
        end else begin
            head_first  <= px_first;
            head_last   <= px_last;
            head_column <= (px_y >= 10'd3);
            head_data   <= px_data;
            head_x      <= px_x;
            head_y      <= px_y;
        end
    end

    // ------------------------------------------------------------------------
    // Frame tracking at the line buffers
    // ------------------------------------------------------------------------

    logic       in_tag;
    logic [2:0] write_row;
    logic       col_started;

    logic       take;
    logic       take_first;
    logic       take_last;
    logic [9:0] in_last_x;
    logic       write_req;
    logic       row_end;
    logic [2:0] write_row_next;

    // A frame start while a frame is open also ends that frame. An abort with
    // the first pixel ends the frame that starts there, which is then never
    // opened.
    assign abort_now  = in_active && (head_abort || (head_pixel && head_first));
    assign take       = head_pixel && (head_first || in_active) && !head_abort && !stall;
    assign take_first = take && head_first;
    assign take_last  = take && head_last && !head_first;

    assign in_last_x      = frame_last_x[in_tag];
    assign write_req      = (take && head_x[0]) || pair_write;
    assign row_end        = write_req && ({head_x[9:1], 1'b1} == in_last_x);
    assign write_row_next = (write_row == 3'd5) ? 3'd0 : write_row + 3'd1;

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
            frame_last_x[in_tag] <= start_last_x[start_read];
            frame_last_y[in_tag] <= start_last_y[start_read];
            frame_base[in_tag]   <= start_base[start_read];
            frame_parity[in_tag] <= start_parity[start_read];
            frame_shift[in_tag]  <= start_shift[start_read];
        end
    end

    // ------------------------------------------------------------------------
    // Flush of the last three rows
    // ------------------------------------------------------------------------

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

    // Rows 3 and up give a column
    assign normal_col  = take && head_column;
    assign normal_pass = normal_col && !flush_active;

    assign req_present = normal_pass || flush_active || (flush_tail != 2'd0);
    assign req_valid   = normal_pass || flush_active;
    assign req_tag     = flush_active ? flush_tag : in_tag;
    assign req_first   = normal_pass && !col_started;
    assign req_x       = flush_active ? flush_x : head_x;
    assign req_last_x  = flush_active ? flush_last_x : in_last_x;
    assign req_ring    = flush_active ? flush_ring : write_row;
    assign req_read    = (normal_pass || flush_active) && !req_x[0];

    assign req_top[0] = normal_pass && (head_y == 10'd3);
    assign req_top[1] = normal_pass && (head_y == 10'd4);
    assign req_top[2] = normal_pass && (head_y == 10'd5);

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
            resume_x <= head_x;
            resume_y <= head_y - 10'd3;
        end
    end

    // ------------------------------------------------------------------------
    // Line buffer access
    // ------------------------------------------------------------------------

    logic [13:0] pair_low;
    logic [27:0] write_word;
    logic [2:0]  pending_row;
    logic [8:0]  pending_addr;
    logic [27:0] pending_word;
    logic [27:0] next_word;
    logic [27:0] lb_word;
    logic        pair_clk;
    logic        pending_clk;

    assign write_word = pair_write ? {read_entry.data, head_data} : {head_data, pair_low};
    assign next_word  = pending_valid ? pending_word : write_word;

    clock_gate u_pair_gate (
        .clk     (clk),
        .en      (take && !head_x[0]),
        .test_en (scan_mode),
        .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_low <= head_data;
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
        pending_addr <= head_x[9:1];
        pending_word <= write_word;
    end

    always_ff @(posedge clk) begin
        if (req_read) begin
            lb_addr <= req_x[9:1];
        end else if (pending_valid) begin
            lb_addr <= pending_addr;
        end else begin
            lb_addr <= head_x[9:1];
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
        c1_pixel  <= head_data;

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
