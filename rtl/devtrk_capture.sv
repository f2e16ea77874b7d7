// ============================================================================
// devtrk_capture.sv
// Window capture from the vesselness stream
// ============================================================================

module devtrk_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        arm,
    input  logic        cancel,
    input  logic [9:0]  origin_x,
    input  logic [9:0]  origin_y,

    input  logic        vs_valid,
    input  logic [3:0]  vs_pixel,
    input  logic [9:0]  vs_x,
    input  logic [9:0]  vs_y,
    input  logic        vs_first,

    output logic        write_req,
    output logic        write_odd,
    output logic [8:0]  write_addr,
    output logic [63:0] write_data,
    output logic        done
);

    logic waiting;
    logic active;
    logic take;

    // ------------------------------------------------------------------------
    // Window test
    // ------------------------------------------------------------------------

    logic [10:0] rel_x;
    logic [10:0] rel_y;
    logic        in_window;

    assign rel_x     = {1'b0, vs_x} - {1'b0, origin_x};
    assign rel_y     = {1'b0, vs_y} - {1'b0, origin_y};
    assign in_window = (rel_x[10:7] == 4'd0) && (rel_y[10:7] == 4'd0);

    // A frame's stream is taken from its own vs_first, so the tail of the
    // previous frame's stream, which can run past px_first, is ignored.
    assign take = vs_valid && (active || (waiting && vs_first));

    // ------------------------------------------------------------------------
    // Pixel stage
    // ------------------------------------------------------------------------

    logic       hit;
    logic [6:0] column;
    logic [6:0] row;
    logic [3:0] pixel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit <= 1'b0;
        end else begin
            hit <= take && in_window && !arm && !cancel;
        end
    end

    always_ff @(posedge clk) begin
        column <= rel_x[6:0];
        row    <= rel_y[6:0];
        pixel  <= vs_pixel;
    end

    // ------------------------------------------------------------------------
    // Word assembly and write request
    // ------------------------------------------------------------------------

    assign write_req  = hit && (column[3:0] == 4'hF);
    assign write_odd  = row[0];
    assign write_addr = {row[6:1], column[6:4]};
    assign done       = write_req && (row == 7'd127) && (column == 7'd127);

    // The word is complete after the sixteenth shift, in the cycle in which
    // the registered request reaches the memory.
    logic write_data_clk;

    clock_gate u_write_data_gate (
        .clk     (clk),
        .en      (hit),
        .test_en (scan_mode),
        .gclk    (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        write_data <= {pixel, write_data[63:4]};
    end

    // ------------------------------------------------------------------------
    // Capture state
    // ------------------------------------------------------------------------

    // A cancel with arm is the abort of the frame being armed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            active  <= 1'b0;
        end else if (cancel) begin
            waiting <= 1'b0;
            active  <= 1'b0;
        end else if (arm) begin
            waiting <= 1'b1;
            active  <= 1'b0;
        end else if (done) begin
            waiting <= 1'b0;
            active  <= 1'b0;
        end else if (waiting && vs_valid && vs_first) begin
            waiting <= 1'b0;
            active  <= 1'b1;
        end
    end

endmodule
