// ============================================================================
// devtrk_sequencer.sv
// Match schedule, window reads and lane controls
// ============================================================================

module devtrk_sequencer #(
    parameter int LANES = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,
    input  logic             run,

    input  logic [6:0]       cand_x,
    input  logic [6:0]       cand_y,
    input  logic [6:0]       tmpl_x,
    input  logic [6:0]       tmpl_y,

    output logic [4:0]       cycle,
    output logic             next_live,
    output logic [5:0]       even_cur_line,
    output logic [6:0]       even_cur_col,
    output logic [5:0]       even_next_line,
    output logic [6:0]       even_next_col,
    output logic [5:0]       odd_cur_line,
    output logic [6:0]       odd_cur_col,
    output logic [5:0]       odd_next_line,
    output logic [6:0]       odd_next_col,

    output logic             tmpl_req,
    output logic             tmpl_odd,
    output logic [8:0]       tmpl_addr,

    output logic             tmpl_load,
    output logic             tmpl_load_odd,
    output logic [3:0]       tmpl_index,

    output logic [LANES-1:0] lane_first_row,
    output logic             first_row_odd,
    output logic             lane_first,
    output logic             lane_last,

    output logic             scan_go,
    output logic             scan_final
);

    // ------------------------------------------------------------------------
    // Schedule constants
    // ------------------------------------------------------------------------

    localparam int GROUPS = (2401 + LANES - 1) / LANES;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // The loader runs one block ahead of the lanes, so the row buffers fill
    // for the next block while the lanes take the current one.
    logic [4:0] load_row;
    logic [5:0] load_kx;
    logic [5:0] load_ky;
    logic [8:0] load_group;
    logic [4:0] comp_row;
    logic       comp_valid;
    logic       comp_final;

    logic       block_end;
    logic       load_live;
    logic [6:0] next_kx_sum;
    logic       count_clk;

    assign block_end   = (cycle == 5'd31);
    assign load_live   = (load_group < 9'(GROUPS));
    assign next_live   = load_live;
    assign next_kx_sum = {1'b0, load_kx} + 7'(LANES);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= 5'd0;
        end else if (!run) begin
            cycle <= 5'd0;
        end else begin
            cycle <= cycle + 5'd1;
        end
    end

    clock_gate u_count_gate (
        .clk     (clk),
        .en      (!run || block_end),
        .test_en (scan_mode),
        .gclk    (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_row   <= 5'd0;
            load_kx    <= 6'd0;
            load_ky    <= 6'd0;
            load_group <= 9'd0;
            comp_row   <= 5'd0;
            comp_valid <= 1'b0;
            comp_final <= 1'b0;
        end else if (!run) begin
            load_row   <= 5'd0;
            load_kx    <= 6'd0;
            load_ky    <= 6'd0;
            load_group <= 9'd0;
            comp_valid <= 1'b0;
            comp_final <= 1'b0;
        end else begin
            comp_row   <= load_row;
            comp_valid <= load_live;
            comp_final <= (load_group == 9'(GROUPS - 1));
            load_row   <= load_row + 5'd1;
            if (load_row == 5'd31) begin
                load_group <= load_group + 9'd1;
                if (next_kx_sum >= 7'd49) begin
                    load_kx <= 6'(next_kx_sum - 7'd49);
                    load_ky <= load_ky + 6'd1;
                end else begin
                    load_kx <= next_kx_sum[5:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rows and columns of the next block
    // ------------------------------------------------------------------------

    // The group's lanes in candidate row dy read window row ra, and the lanes
    // that wrap into row dy+1 read row ra+1, 49 columns to the left. One of
    // the two rows is even and the other odd, so each half of the slot feeds
    // one row buffer. Rows and columns are taken modulo the window, and
    // only candidates outside the frame, which the minimum skips, wrap.
    logic [6:0] first_row;
    logic [6:0] first_col;
    logic [6:0] wrap_col;
    logic [6:0] tmpl_row_full;

    assign first_row      = cand_y + {1'b0, load_ky} + {2'b00, load_row} - 7'd24;
    assign first_col      = cand_x + {1'b0, load_kx} - 7'd24;
    assign wrap_col       = first_col - 7'd49;
    assign tmpl_row_full  = tmpl_y + {2'b00, load_row};

    logic       load_first_odd;
    logic [5:0] tmpl_line;
    logic       tmpl_line_odd;
    logic [5:0] tmpl_comp_line;
    logic       tmpl_comp_odd;
    logic       next_clk;
    logic       current_clk;

    clock_gate u_next_gate (
        .clk     (clk),
        .en      (cycle == 5'd0),
        .test_en (scan_mode),
        .gclk    (next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_next_line <= 6'd0;
            odd_next_line  <= 6'd0;
            even_next_col  <= 7'd0;
            odd_next_col   <= 7'd0;
            load_first_odd <= 1'b0;
            tmpl_line      <= 6'd0;
            tmpl_line_odd  <= 1'b0;
        end else begin
            even_next_line <= first_row[6:1] + {5'd0, first_row[0]};
            odd_next_line  <= first_row[6:1];
            even_next_col  <= first_row[0] ? wrap_col : first_col;
            odd_next_col   <= first_row[0] ? first_col : wrap_col;
            load_first_odd <= first_row[0];
            tmpl_line      <= tmpl_row_full[6:1];
            tmpl_line_odd  <= tmpl_row_full[0];
        end
    end

    clock_gate u_current_gate (
        .clk     (clk),
        .en      (block_end),
        .test_en (scan_mode),
        .gclk    (current_clk)
    );

    always_ff @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_cur_line  <= 6'd0;
            even_cur_col   <= 7'd0;
            odd_cur_line   <= 6'd0;
            odd_cur_col    <= 7'd0;
            tmpl_comp_line <= 6'd0;
            tmpl_comp_odd  <= 1'b0;
        end else begin
            even_cur_line  <= even_next_line;
            even_cur_col   <= even_next_col;
            odd_cur_line   <= odd_next_line;
            odd_cur_col    <= odd_next_col;
            tmpl_comp_line <= tmpl_line;
            tmpl_comp_odd  <= tmpl_line_odd;
        end
    end

    // ------------------------------------------------------------------------
    // Template reads
    // ------------------------------------------------------------------------

    // The lanes take template pixel i in cycle i, so the word holding it must
    // be in the word register in cycle i-1, and a read reaches it three
    // cycles after the request. Word 0 of the next row is read in cycle 27.
    // Word 1 follows 16 pixels later, which for a fine offset of 12 or more
    // still falls in the previous block. Word 2 exists only for a nonzero
    // offset.
    logic [3:0] tmpl_fine;
    logic [2:0] tmpl_word;
    logic       word0_req;
    logic       word1_req;
    logic       word1_next;
    logic       word2_req;
    logic [1:0] tmpl_step;
    logic [5:0] tmpl_req_line;

    assign tmpl_fine  = tmpl_x[3:0];
    assign tmpl_word  = tmpl_x[6:4];
    assign word1_next = (tmpl_fine >= 4'd12);
    assign word0_req  = (cycle == 5'd27);
    assign word1_req  = (cycle == 5'd11 - {1'b0, tmpl_fine});
    assign word2_req  = (tmpl_fine != 4'd0) && (cycle == 5'd27 - {1'b0, tmpl_fine});

    always_comb begin
        if (word0_req) begin
            tmpl_step     = 2'd0;
            tmpl_req_line = tmpl_line;
            tmpl_odd      = tmpl_line_odd;
        end else if (word1_req) begin
            tmpl_step     = 2'd1;
            tmpl_req_line = word1_next ? tmpl_line : tmpl_comp_line;
            tmpl_odd      = word1_next ? tmpl_line_odd : tmpl_comp_odd;
        end else begin
            tmpl_step     = 2'd2;
            tmpl_req_line = tmpl_comp_line;
            tmpl_odd      = tmpl_comp_odd;
        end
    end

    assign tmpl_req  = run && (word0_req || word1_req || word2_req);
    assign tmpl_addr = {tmpl_req_line, tmpl_word + {1'b0, tmpl_step}};

    logic [2:0] tmpl_pending;
    logic [2:0] tmpl_pending_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_pending     <= 3'd0;
            tmpl_pending_odd <= 3'd0;
        end else begin
            tmpl_pending     <= {tmpl_pending[1:0], tmpl_req};
            tmpl_pending_odd <= {tmpl_pending_odd[1:0], tmpl_odd};
        end
    end

    assign tmpl_load     = tmpl_pending[2];
    assign tmpl_load_odd = tmpl_pending_odd[2];
    assign tmpl_index    = tmpl_fine + 4'(cycle + 5'd1);

    // ------------------------------------------------------------------------
    // Lane controls
    // ------------------------------------------------------------------------

    logic [LANES-1:0] next_first_row;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            next_first_row[l] = ({1'b0, load_kx} + 7'(l)) < 7'd49;
        end
    end

    always_ff @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_first_row <= '0;
            first_row_odd  <= 1'b0;
        end else if (run) begin
            lane_first_row <= next_first_row;
            first_row_odd  <= load_first_odd;
        end
    end

    // Flags follow the absolute difference stage, one cycle behind the block
    logic group_first;
    logic group_last;

    assign group_first = comp_valid && (comp_row == 5'd0) && (cycle == 5'd0);
    assign group_last  = comp_valid && (comp_row == 5'd31) && block_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_first <= 1'b0;
            lane_last  <= 1'b0;
            scan_go    <= 1'b0;
            scan_final <= 1'b0;
        end else begin
            lane_first <= run && group_first;
            lane_last  <= run && group_last;
            scan_go    <= run && lane_last;
            if (group_last) begin
                scan_final <= comp_final;
            end
        end
    end

endmodule
