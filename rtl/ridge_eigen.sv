// ============================================================================
// ridge_eigen.sv
// Eigenvalue terms of the Hessian, squared distance
// ============================================================================

module ridge_eigen (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               kill,
    input  logic               kill_tag,

    input  logic               h_valid,
    input  logic               h_tag,
    input  logic               h_first,
    input  logic signed [15:0] h_a,
    input  logic signed [15:0] h_b,
    input  logic signed [15:0] h_c,

    output logic               e_valid,
    output logic               e_tag,
    output logic               e_first,
    output logic [31:0]        e_q,
    output logic [15:0]        e_sum
);

    // ------------------------------------------------------------------------
    // Stage metadata
    // ------------------------------------------------------------------------

    logic [2:1] stage_valid;
    logic [2:1] stage_tag;
    logic [2:1] stage_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            e_valid     <= 1'b0;
        end else begin
            stage_valid[1] <= h_valid && !(kill && h_tag == kill_tag);
            stage_valid[2] <= stage_valid[1] && !(kill && stage_tag[1] == kill_tag);
            e_valid        <= stage_valid[2] && !(kill && stage_tag[2] == kill_tag);
        end
    end

    always_ff @(posedge clk) begin
        stage_tag[1]   <= h_tag;
        stage_first[1] <= h_first;
        stage_tag[2]   <= stage_tag[1];
        stage_first[2] <= stage_first[1];
        e_tag          <= stage_tag[2];
        e_first        <= stage_first[2];
    end

    // ------------------------------------------------------------------------
    // Difference, sum and magnitudes
    // ------------------------------------------------------------------------

    logic signed [16:0] diff_ab;
    logic [15:0]        diff_ba;
    logic signed [16:0] sum_ab;
    logic [15:0]        t_abs;
    logic [14:0]        c_abs;
    logic [2:1][15:0]   sum_pos;

    assign diff_ab = 17'(h_a) - 17'(h_b);
    assign diff_ba = 16'(h_b - h_a);
    assign sum_ab  = 17'(h_a) + 17'(h_b);

    // Both differences are formed so that the magnitude costs only a select
    always_ff @(posedge clk) begin
        t_abs      <= diff_ab[16] ? diff_ba : diff_ab[15:0];
        c_abs      <= h_c[15] ? 15'(-h_c) : h_c[14:0];
        sum_pos[1] <= sum_ab[16] ? 16'd0 : sum_ab[15:0];
    end

    // ------------------------------------------------------------------------
    // Squares from byte products
    // ------------------------------------------------------------------------

    logic [15:0] t_hh;
    logic [15:0] t_hl;
    logic [15:0] t_ll;
    logic [13:0] c_hh;
    logic [14:0] c_hl;
    logic [15:0] c_ll;
    logic [14:0] t_hh_kept;
    logic [14:0] t_ll_kept;
    logic [12:0] c_hh_kept;
    logic [14:0] c_ll_kept;
    logic [31:0] q_next;
    logic [30:0] q_kept;

    assign t_hh = t_abs[15:8] * t_abs[15:8];
    assign t_ll = t_abs[7:0] * t_abs[7:0];
    assign c_hh = c_abs[14:8] * c_abs[14:8];
    assign c_ll = c_abs[7:0] * c_abs[7:0];

    // A square is 0 or 1 modulo 4, so bit 1 of a square, and of q, is not stored
    always_ff @(posedge clk) begin
        t_hh_kept  <= {t_hh[15:2], t_hh[0]};
        t_hl       <= t_abs[15:8] * t_abs[7:0];
        t_ll_kept  <= {t_ll[15:2], t_ll[0]};
        c_hh_kept  <= {c_hh[13:2], c_hh[0]};
        c_hl       <= c_abs[14:8] * c_abs[7:0];
        c_ll_kept  <= {c_ll[15:2], c_ll[0]};
        sum_pos[2] <= sum_pos[1];

        q_kept <= {q_next[31:2], q_next[0]};
        e_sum  <= sum_pos[2];
    end

    // q = t*t + (2c)*(2c)
    assign q_next = {t_hh_kept[14:1], 1'b0, t_hh_kept[0], t_ll_kept[14:1], 1'b0, t_ll_kept[0]}
                  + (32'(t_hl) << 9)
                  + {c_hh_kept[12:1], 1'b0, c_hh_kept[0], c_ll_kept[14:1], 1'b0, c_ll_kept[0], 2'b00}
                  + (32'(c_hl) << 11);

    assign e_q = {q_kept[30:1], 1'b0, q_kept[0]};

endmodule
