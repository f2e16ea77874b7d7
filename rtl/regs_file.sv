// ============================================================================
// regs_file.sv
// Register file, commit and status
// ============================================================================

module regs_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Access from the register port
    input  logic        access,
    input  logic        held_write,
    input  logic [11:2] held_addr,
    input  logic [31:0] held_wdata,
    output logic [31:0] read_data,

    // Control and committed configuration
    output logic        enable,
    output logic        hist_clear,
    output logic [10:0] cm_width,
    output logic [10:0] cm_height,
    output logic [8:0]  cm_base0,
    output logic [8:0]  cm_base1,
    output logic [9:0]  cm_tip_x,
    output logic [9:0]  cm_tip_y,
    output logic [3:0]  cm_ves_shift,
    output logic [7:0]  cm_dev_thresh,
    output logic [7:0]  cm_ves_gain,
    output logic        cm_kbank,

    // K table writes
    output logic        kt_we,
    output logic        kt_bank,
    output logic [5:0]  kt_index,
    output logic [7:0]  kt_data,

    // Status events
    input  logic        ev_frame_done,
    input  logic        ev_overrun,
    input  logic        ev_frame_error,
    input  logic        ev_wr_overflow,
    input  logic        ev_bus_error,
    input  logic        ev_config_error,
    input  logic        ev_band_late,
    input  logic        pass1_busy,
    input  logic        match_busy,
    input  logic        pass2_busy,
    input  logic        history,
    input  logic [9:0]  pos_x,
    input  logic [9:0]  pos_y,

    // Interrupt
    output logic        irq_frame_done
);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------

    localparam logic [11:2] A_ID          = 10'h000;
    localparam logic [11:2] A_CTRL        = 10'h001;
    localparam logic [11:2] A_COMMIT      = 10'h002;
    localparam logic [11:2] A_STATUS      = 10'h003;
    localparam logic [11:2] A_GEOM        = 10'h004;
    localparam logic [11:2] A_FS_BASE0    = 10'h005;
    localparam logic [11:2] A_FS_BASE1    = 10'h006;
    localparam logic [11:2] A_TIP         = 10'h007;
    localparam logic [11:2] A_RIDGE       = 10'h008;
    localparam logic [11:2] A_DEVICE      = 10'h009;
    localparam logic [11:2] A_KBANK       = 10'h00A;
    localparam logic [11:2] A_POS         = 10'h00B;
    localparam logic [11:2] A_FRAME_COUNT = 10'h00C;
    localparam logic [11:2] A_IRQ_ENABLE  = 10'h00D;

    localparam logic [31:0] ID_VALUE      = 32'h4D43_5446;

    logic write;
    logic ktable_hit;

    assign write      = access && held_write;
    assign ktable_hit = (held_addr[11:8] == 4'h1);

    // ------------------------------------------------------------------------
    // Pending registers
    // ------------------------------------------------------------------------

    logic [10:0] pd_width;
    logic [10:0] pd_height;
    logic [8:0]  pd_base0;
    logic [8:0]  pd_base1;
    logic [9:0]  pd_tip_x;
    logic [9:0]  pd_tip_y;
    logic [3:0]  pd_ves_shift;
    logic [7:0]  pd_dev_thresh;
    logic [7:0]  pd_ves_gain;
    logic        pd_kbank;
    logic        access_clk;

    clock_gate u_access_gate (
        .clk     (clk),
        .en      (access),
        .test_en (scan_mode),
        .gclk    (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable        <= 1'b0;
            pd_width      <= 11'd0;
            pd_height     <= 11'd0;
            pd_base0      <= 9'd0;
            pd_base1      <= 9'd0;
            pd_tip_x      <= 10'd0;
            pd_tip_y      <= 10'd0;
            pd_ves_shift  <= 4'd0;
            pd_dev_thresh <= 8'd0;
            pd_ves_gain   <= 8'd0;
            pd_kbank      <= 1'b0;
        end else if (write) begin
            case (held_addr)
                A_CTRL: begin
                    enable <= held_wdata[0];
                end
                A_GEOM: begin
                    pd_width  <= held_wdata[10:0];
                    pd_height <= held_wdata[26:16];
                end
                A_FS_BASE0: begin
                    pd_base0 <= held_wdata[31:23];
                end
                A_FS_BASE1: begin
                    pd_base1 <= held_wdata[31:23];
                end
                A_TIP: begin
                    pd_tip_x <= held_wdata[9:0];
                    pd_tip_y <= held_wdata[25:16];
                end
                A_RIDGE: begin
                    pd_ves_shift <= held_wdata[3:0];
                end
                A_DEVICE: begin
                    pd_dev_thresh <= held_wdata[7:0];
                    pd_ves_gain   <= held_wdata[15:8];
                end
                A_KBANK: begin
                    pd_kbank <= held_wdata[0];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Committed set
    // ------------------------------------------------------------------------

    logic commit;
    logic layout_change;
    logic disable_write;

    assign commit        = write && (held_addr == A_COMMIT);
    assign layout_change = (pd_width != cm_width) || (pd_height != cm_height)
                        || (pd_base0 != cm_base0) || (pd_base1 != cm_base1);
    assign disable_write = write && (held_addr == A_CTRL) && !held_wdata[0] && enable;
    assign hist_clear    = (commit && layout_change) || disable_write;

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            cm_width      <= 11'd0;
            cm_height     <= 11'd0;
            cm_base0      <= 9'd0;
            cm_base1      <= 9'd0;
            cm_tip_x      <= 10'd0;
            cm_tip_y      <= 10'd0;
            cm_ves_shift  <= 4'd0;
            cm_dev_thresh <= 8'd0;
            cm_ves_gain   <= 8'd0;
            cm_kbank      <= 1'b0;
        end else if (commit) begin
            cm_width      <= pd_width;
            cm_height     <= pd_height;
            cm_base0      <= pd_base0;
            cm_base1      <= pd_base1;
            cm_tip_x      <= pd_tip_x;
            cm_tip_y      <= pd_tip_y;
            cm_ves_shift  <= pd_ves_shift;
            cm_dev_thresh <= pd_dev_thresh;
            cm_ves_gain   <= pd_ves_gain;
            cm_kbank      <= pd_kbank;
        end
    end

    // ------------------------------------------------------------------------
    // K table writes into the bank not selected
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kt_we <= 1'b0;
        end else begin
            kt_we <= write && ktable_hit;
        end
    end

    always_ff @(posedge access_clk) begin
        if (write && ktable_hit) begin
            kt_bank  <= !cm_kbank;
            kt_index <= held_addr[7:2];
            kt_data  <= held_wdata[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Status and counters
    // ------------------------------------------------------------------------

    logic [6:0]  sticky;
    logic [6:0]  sticky_set;
    logic [6:0]  sticky_clear;
    logic [6:0]  sticky_next;
    logic [15:0] frames_done;
    logic [15:0] frames_dropped;

    assign sticky_set   = {ev_band_late, ev_config_error, ev_bus_error, ev_wr_overflow,
                           ev_frame_error, ev_overrun, ev_frame_done};
    assign sticky_clear = (write && (held_addr == A_STATUS)) ? held_wdata[6:0] : 7'd0;

    // A new event wins over a clear in the same cycle
    assign sticky_next  = (sticky & ~sticky_clear) | sticky_set;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= 7'd0;
        end else begin
            sticky <= sticky_next;
        end
    end

    logic frames_done_clk;
    logic frames_dropped_clk;

    clock_gate u_frames_done_gate (
        .clk     (clk),
        .en      (ev_frame_done),
        .test_en (scan_mode),
        .gclk    (frames_done_clk)
    );

    always_ff @(posedge frames_done_clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_done <= 16'd0;
        end else begin
            frames_done <= frames_done + 16'd1;
        end
    end

    clock_gate u_frames_dropped_gate (
        .clk     (clk),
        .en      (ev_overrun),
        .test_en (scan_mode),
        .gclk    (frames_dropped_clk)
    );

    always_ff @(posedge frames_dropped_clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_dropped <= 16'd0;
        end else begin
            frames_dropped <= frames_dropped + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    logic [6:0] irq_enable;
    logic [6:0] irq_enable_next;

    assign irq_enable_next = (write && (held_addr == A_IRQ_ENABLE)) ? held_wdata[6:0]
                                                                    : irq_enable;

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 7'h01;
        end else begin
            irq_enable <= irq_enable_next;
        end
    end

    // Pin register on next state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_frame_done <= 1'b0;
        end else begin
            irq_frame_done <= |(sticky_next & irq_enable_next);
        end
    end

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    always_comb begin
        case (held_addr)
            A_ID:          read_data = ID_VALUE;
            A_CTRL:        read_data = {31'd0, enable};
            A_STATUS:      read_data = {20'd0, history, pass2_busy, match_busy, pass1_busy,
                                        1'd0, sticky};
            A_GEOM:        read_data = {5'd0, pd_height, 5'd0, pd_width};
            A_FS_BASE0:    read_data = {pd_base0, 23'd0};
            A_FS_BASE1:    read_data = {pd_base1, 23'd0};
            A_TIP:         read_data = {6'd0, pd_tip_y, 6'd0, pd_tip_x};
            A_RIDGE:       read_data = {28'd0, pd_ves_shift};
            A_DEVICE:      read_data = {16'd0, pd_ves_gain, pd_dev_thresh};
            A_KBANK:       read_data = {31'd0, pd_kbank};
            A_POS:         read_data = {6'd0, pos_y, 6'd0, pos_x};
            A_FRAME_COUNT: read_data = {frames_dropped, frames_done};
            A_IRQ_ENABLE:  read_data = {25'd0, irq_enable};
            default:       read_data = 32'd0;
        endcase
    end

endmodule
