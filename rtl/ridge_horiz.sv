// ============================================================================
// ridge_horiz.sv
// Horizontal 7-tap window and kernels of the ridge filter
// ============================================================================

module ridge_horiz (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_mode,
    input  logic                kill,
    input  logic                kill_tag,

    input  logic                v_present,
    input  logic                v_valid,
    input  logic                v_tag,
    input  logic                v_first,
    input  logic [5:0]          v_edge,
    input  logic [19:0]         v_g,
    input  logic signed [17:2]  v_d2_high,
    input  logic signed [18:0]  v_d1,

    output logic                h_valid,
    output logic                h_tag,
    output logic                h_first,
    output logic signed [15:0]  h_a,
    output logic signed [15:0]  h_b,
    output logic signed [15:0]  h_c
);

    // ------------------------------------------------------------------------
    // Window, newest column in entry 6
    // ------------------------------------------------------------------------

    logic [6:0][19:0]        window_g;
    logic [6:0][17:2]        window_d2;
    logic [6:0][18:0]        window_d1;
    logic [6:3]              window_valid;
    logic [6:3]              window_tag;
    logic [6:3]              window_first;
    logic [6:3][5:0]         window_edge;
    logic                    window_new;
    logic                    window_clk;

    clock_gate u_window_gate (
        .clk     (clk),
        .en      (v_present),
        .test_en (scan_mode),
        .gclk    (window_clk)
    );

    always_ff @(posedge window_clk) begin
        for (int i = 0; i < 6; i++) begin
            window_g[i]  <= window_g[i + 1];
            window_d2[i] <= window_d2[i + 1];
            window_d1[i] <= window_d1[i + 1];
        end
        window_g[6]  <= v_g;
        window_d2[6] <= v_d2_high;
        window_d1[6] <= v_d1;

        for (int i = 3; i < 6; i++) begin
            window_tag[i]   <= window_tag[i + 1];
            window_first[i] <= window_first[i + 1];
            window_edge[i]  <= window_edge[i + 1];
        end
        window_tag[6]   <= v_tag;
        window_first[6] <= v_first;
        window_edge[6]  <= v_edge;
    end

    logic [6:3] window_valid_next;

    always_comb begin
        for (int i = 3; i < 7; i++) begin
            if (!v_present) begin
                window_valid_next[i] = window_valid[i] && !(kill && window_tag[i] == kill_tag);
            end else if (i == 6) begin
                window_valid_next[i] = v_valid && !(kill && v_tag == kill_tag);
            end else begin
                window_valid_next[i] = window_valid[i + 1] && !(kill && window_tag[i + 1] == kill_tag);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= '0;
            window_new   <= 1'b0;
        end else begin
            window_valid <= window_valid_next;
            window_new   <= v_present;
        end
    end

    // ------------------------------------------------------------------------
    // Edge replication about the centre column
    // ------------------------------------------------------------------------

    logic [5:0]         centre_edge;
    logic [6:0][19:0]   g;
    logic signed [17:0] e [7];
    logic signed [18:0] f [7];
    logic [6:0][2:0]    pick;

    assign centre_edge = window_edge[3];

    always_comb begin
        pick[0] = centre_edge[0] ? 3'd3 : centre_edge[1] ? 3'd2 : centre_edge[2] ? 3'd1 : 3'd0;
        pick[1] = centre_edge[0] ? 3'd3 : centre_edge[1] ? 3'd2 : 3'd1;
        pick[2] = centre_edge[0] ? 3'd3 : 3'd2;
        pick[3] = 3'd3;
        pick[4] = centre_edge[3] ? 3'd3 : 3'd4;
        pick[5] = centre_edge[3] ? 3'd3 : centre_edge[4] ? 3'd4 : 3'd5;
        pick[6] = centre_edge[3] ? 3'd3 : centre_edge[4] ? 3'd4 : centre_edge[5] ? 3'd5 : 3'd6;

        // D2 column sums share their two low bits with the G column sums
        for (int i = 0; i < 7; i++) begin
            g[i] = window_g[pick[i]];
            e[i] = {window_d2[pick[i]], window_g[pick[i]][1:0]};
            f[i] = window_d1[pick[i]];
        end
    end

    // ------------------------------------------------------------------------
    // Stage metadata
    // ------------------------------------------------------------------------

    logic pair_valid;
    logic pair_tag;
    logic pair_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            h_valid    <= 1'b0;
        end else begin
            pair_valid <= window_new && window_valid[3] && !(kill && window_tag[3] == kill_tag);
            h_valid    <= pair_valid && !(kill && pair_tag == kill_tag);
        end
    end

    always_ff @(posedge clk) begin
        pair_tag   <= window_tag[3];
        pair_first <= window_first[3];
        h_tag      <= pair_tag;
        h_first    <= pair_first;
    end

    // ------------------------------------------------------------------------
    // Kernel arithmetic
    // ------------------------------------------------------------------------

    logic [20:0]        g_sum0;
    logic [20:0]        g_sum1;
    logic [20:0]        g_sum2;
    logic [19:0]        g_centre;
    logic signed [18:2] e_sum0_high;
    logic signed [18:2] e_sum1_high;
    logic signed [18:2] e_sum2_high;
    logic signed [18:0] e_sum0;
    logic signed [18:0] e_sum1;
    logic signed [18:0] e_sum2;
    logic signed [17:2] e_centre_high;
    logic signed [17:0] e_centre;
    logic signed [19:0] f_diff0;
    logic signed [19:0] f_diff1;
    logic signed [19:0] f_diff2;
    logic signed [23:0] ixx;
    logic signed [23:0] iyy;
    logic signed [23:0] ixy;

    always_ff @(posedge clk) begin
        // Pairs about the centre column
        g_sum0        <= {1'b0, g[0]} + {1'b0, g[6]};
        g_sum1        <= {1'b0, g[1]} + {1'b0, g[5]};
        g_sum2        <= {1'b0, g[2]} + {1'b0, g[4]};
        g_centre      <= g[3];
        e_sum0_high   <= 17'((19'(e[0]) + 19'(e[6])) >>> 2);
        e_sum1_high   <= 17'((19'(e[1]) + 19'(e[5])) >>> 2);
        e_sum2_high   <= 17'((19'(e[2]) + 19'(e[4])) >>> 2);
        e_centre_high <= e[3][17:2];
        f_diff0       <= 20'(f[0]) - 20'(f[6]);
        f_diff1       <= 20'(f[1]) - 20'(f[5]);
        f_diff2       <= 20'(f[2]) - 20'(f[4]);
    end

    assign e_sum0   = {e_sum0_high, g_sum0[1:0]};
    assign e_sum1   = {e_sum1_high, g_sum1[1:0]};
    assign e_sum2   = {e_sum2_high, g_sum2[1:0]};
    assign e_centre = {e_centre_high, g_centre[1:0]};

    // Hessian terms; the low eight bits only carry into the scaled result
    assign ixx = signed'({3'b000, g_sum0}) + signed'({2'b00, g_sum1, 1'b0}) - signed'({3'b000, g_sum2})
               - signed'({2'b00, g_centre, 2'b00});
    assign iyy = 24'(e_sum0) + (24'(e_sum1) <<< 2) + (24'(e_sum1) <<< 1) + (24'(e_sum2) <<< 4) - 24'(e_sum2)
               + (24'(e_centre) <<< 4) + (24'(e_centre) <<< 2);
    assign ixy = 24'(f_diff0) + (24'(f_diff1) <<< 2) + 24'(f_diff1) + (24'(f_diff2) <<< 3) + 24'(f_diff2);

    always_ff @(posedge clk) begin
        h_a <= ixx[23:8];
        h_b <= iyy[23:8];
        h_c <= ixy[23:8];
    end

endmodule
