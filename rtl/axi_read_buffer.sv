// ============================================================================
// axi_read_buffer.sv
// Read data buffer of one read stream
// ============================================================================

module axi_read_buffer #(
    parameter int DEPTH = 16,
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,

    // Room reserved by issued requests
    input  logic             reserve,
    input  logic [2:0]       reserve_len,
    output logic [4:0]       free,

    // Returned beats
    input  logic             write,
    input  logic [WIDTH-1:0] write_data,

    // Stream data
    output logic             rd_valid,
    output logic [WIDTH-1:0] rd_data,
    input  logic             rd_ready
);

    localparam int INDEX = $clog2(DEPTH);

    logic [INDEX-1:0]            write_ptr;
    logic [INDEX-1:0]            read_ptr;
    logic [INDEX:0]              count;
    logic                        take;
    logic [DEPTH-1:0][WIDTH-1:0] storage;

    assign rd_valid = (count != '0);
    assign take     = rd_valid & rd_ready;

    // ------------------------------------------------------------------------
    // Reservation
    // ------------------------------------------------------------------------

    // Room is taken for the whole burst when its request is issued, so a
    // returned beat always finds a free word and the read data channel never
    // waits for a slow stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free <= 5'(DEPTH);
        end else begin
            free <= free + {4'd0, take} - (reserve ? {2'd0, reserve_len} + 5'd1 : 5'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    logic [INDEX-1:0] write_next;
    logic [INDEX-1:0] read_next;

    assign write_next = (write_ptr == INDEX'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
    assign read_next  = (read_ptr == INDEX'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count + {{INDEX{1'b0}}, write} - {{INDEX{1'b0}}, take};
        end
    end

    // Pointers under four bits keep their load test on clk
    if (INDEX >= 4) begin : g_pointer_gates
        logic write_clk;
        logic read_clk;

        clock_gate u_write_gate (
            .clk     (clk),
            .en      (write),
            .test_en (scan_mode),
            .gclk    (write_clk)
        );

        clock_gate u_read_gate (
            .clk     (clk),
            .en      (take),
            .test_en (scan_mode),
            .gclk    (read_clk)
        );

        always_ff @(posedge write_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_ptr <= '0;
            end else begin
                write_ptr <= write_next;
            end
        end

        always_ff @(posedge read_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_ptr <= '0;
            end else begin
                read_ptr <= read_next;
            end
        end
    end else begin : g_pointer_holds
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_ptr <= '0;
                read_ptr  <= '0;
            end else begin
                if (write) begin
                    write_ptr <= write_next;
                end
                if (take) begin
                    read_ptr <= read_next;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        logic             word_clk;
        logic [WIDTH-1:0] word;

        clock_gate u_gate (
            .clk     (clk),
            .en      (write & (write_ptr == INDEX'(i))),
            .test_en (scan_mode),
            .gclk    (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= write_data;
        end

        assign storage[i] = word;
    end

    assign rd_data = storage[read_ptr];

endmodule
