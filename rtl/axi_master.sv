// ============================================================================
// axi_master.sv
// Frame-store AXI4 master with stream buffers
// ============================================================================

module axi_master (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // AXI4 write address
    output logic [31:0] m_axi_awaddr,
    output logic [7:0]  m_axi_awlen,
    output logic        m_axi_awvalid,
    input  logic        m_axi_awready,

    // AXI4 write data
    output logic [63:0] m_axi_wdata,
    output logic        m_axi_wlast,
    output logic        m_axi_wvalid,
    input  logic        m_axi_wready,

    // AXI4 write response
    input  logic [1:0]  m_axi_bresp,
    input  logic        m_axi_bvalid,
    output logic        m_axi_bready,

    // AXI4 read address
    output logic [31:0] m_axi_araddr,
    output logic [7:0]  m_axi_arlen,
    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,

    // AXI4 read data
    input  logic [63:0] m_axi_rdata,
    input  logic [1:0]  m_axi_rresp,
    input  logic        m_axi_rlast,
    input  logic        m_axi_rvalid,
    output logic        m_axi_rready,

    // Pass 1 abort
    input  logic        p1_abort,
    input  logic        abort_parity,

    // Pass 1 write streams
    input  logic        raw_valid,
    input  logic [31:3] raw_addr,
    input  logic [63:0] raw_data,
    input  logic        raw_last,
    input  logic        raw_parity,

    input  logic        ves_valid,
    input  logic [31:3] ves_addr,
    input  logic [63:0] ves_data,
    input  logic        ves_last,
    input  logic        ves_parity,

    input  logic        dec_valid,
    input  logic [31:3] dec_addr,
    input  logic [63:0] dec_data,
    input  logic        dec_last,
    input  logic        dec_parity,

    input  logic        vec_valid,
    input  logic [31:3] vec_addr,
    input  logic [63:0] vec_data,
    input  logic        vec_last,
    input  logic        vec_parity,

    input  logic        dev_valid,
    input  logic [31:3] dev_addr,
    input  logic [63:0] dev_data,
    input  logic        dev_last,
    input  logic        dev_parity,

    // Pass 2 write stream
    input  logic        out_valid,
    input  logic [31:3] out_addr,
    input  logic [63:0] out_data,
    input  logic        out_last,
    output logic        out_ready,

    // Read streams
    input  logic        sb_req_valid,
    input  logic [31:3] sb_req_addr,
    input  logic [2:0]  sb_req_len,
    output logic        sb_req_ready,
    output logic        sb_rd_valid,
    output logic [63:0] sb_rd_data,
    input  logic        sb_rd_ready,

    input  logic        p2raw_req_valid,
    input  logic [31:3] p2raw_req_addr,
    input  logic [2:0]  p2raw_req_len,
    output logic        p2raw_req_ready,
    output logic        p2raw_rd_valid,
    output logic [63:0] p2raw_rd_data,
    input  logic        p2raw_rd_ready,

    input  logic        p2ves_req_valid,
    input  logic [31:3] p2ves_req_addr,
    input  logic [2:0]  p2ves_req_len,
    output logic        p2ves_req_ready,
    output logic        p2ves_rd_valid,
    output logic [63:0] p2ves_rd_data,
    input  logic        p2ves_rd_ready,

    input  logic        p2ref_req_valid,
    input  logic [31:3] p2ref_req_addr,
    input  logic [2:0]  p2ref_req_len,
    output logic        p2ref_req_ready,
    output logic        p2ref_rd_valid,
    output logic [63:0] p2ref_rd_data,
    input  logic        p2ref_rd_ready,

    input  logic        p2dref_req_valid,
    input  logic [31:3] p2dref_req_addr,
    input  logic [2:0]  p2dref_req_len,
    output logic        p2dref_req_ready,
    output logic        p2dref_rd_valid,
    output logic [63:0] p2dref_rd_data,
    input  logic        p2dref_rd_ready,

    input  logic        p2vec_req_valid,
    input  logic [31:3] p2vec_req_addr,
    input  logic [2:0]  p2vec_req_len,
    output logic        p2vec_req_ready,
    output logic        p2vec_rd_valid,
    output logic [63:0] p2vec_rd_data,
    input  logic        p2vec_rd_ready,

    // Status
    output logic [1:0]  p1_wr_busy,
    output logic        p2_wr_busy,
    output logic        wr_overflow,
    output logic        bus_error
);

    // ========================================================================
    // Word formats
    // ========================================================================

    // Bits that the frame-store layout holds at zero are not stored: bits
    // 15:14 of each pixel word, bits 31:16 of each tile vector word and bits
    // 63:56 of the device record. The zeros are put back on the way out.
    function automatic logic [55:0] pack_pixels(input logic [63:0] word);
        return {word[61:48], word[45:32], word[29:16], word[13:0]};
    endfunction

    function automatic logic [63:0] unpack_pixels(input logic [55:0] packed_word);
        return {2'b00, packed_word[55:42], 2'b00, packed_word[41:28],
                2'b00, packed_word[27:14], 2'b00, packed_word[13:0]};
    endfunction

    function automatic logic [31:0] pack_vectors(input logic [63:0] word);
        return {word[47:32], word[15:0]};
    endfunction

    function automatic logic [63:0] unpack_vectors(input logic [31:0] packed_word);
        return {16'd0, packed_word[31:16], 16'd0, packed_word[15:0]};
    endfunction

    // ========================================================================
    // Write streams
    // ========================================================================

    // Stream index  0 raw, 1 ves, 2 dec, 3 vec, 4 dev, 5 out
    logic [5:0]       burst_valid;
    logic [5:0][31:3] burst_addr;
    logic [5:0][2:0]  burst_len;
    logic [5:0]       burst_parity;
    logic [5:0]       burst_pop;
    logic [5:0][63:0] beat_data;
    logic [5:0]       beat_pop;
    logic [5:0][1:0]  stream_busy;
    logic [5:0][5:0]  stream_free;
    logic [4:0][8:0]  burst_slack;
    logic [4:0]       ready;
    logic             out_space;
    logic             running;
    logic             running_d;

    logic [55:0]      raw_beat;
    logic [63:0]      ves_beat;
    logic [63:0]      dec_beat;
    logic [31:0]      vec_beat;
    logic [55:0]      dev_beat;
    logic [55:0]      out_beat;

    // The ports accept nothing in reset and in the first cycle after it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running   <= 1'b0;
            running_d <= 1'b0;
        end else begin
            running   <= 1'b1;
            running_d <= running;
        end
    end

    // ------------------------------------------------------------------------
    // Pass 1 buffers
    // ------------------------------------------------------------------------

    axi_write_buffer #(
        .DEPTH  (24),
        .BURSTS (3),
        .WIDTH  (56)
    ) u_raw (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .in_valid     (raw_valid),
        .in_addr      (raw_addr),
        .in_data      (pack_pixels(raw_data)),
        .in_last      (raw_last),
        .in_parity    (raw_parity),
        .in_ready     (ready[0]),
        .frame_abort  (p1_abort),
        .abort_parity (abort_parity),
        .burst_valid  (burst_valid[0]),
        .burst_addr   (burst_addr[0]),
        .burst_len    (burst_len[0]),
        .burst_parity (burst_parity[0]),
        .burst_pop    (burst_pop[0]),
        .beat_data    (raw_beat),
        .beat_pop     (beat_pop[0]),
        .free         (stream_free[0]),
        .busy         (stream_busy[0])
    );

    axi_write_buffer #(
        .DEPTH  (16),
        .BURSTS (2),
        .WIDTH  (64)
    ) u_ves (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .in_valid     (ves_valid),
        .in_addr      (ves_addr),
        .in_data      (ves_data),
        .in_last      (ves_last),
        .in_parity    (ves_parity),
        .in_ready     (ready[1]),
        .frame_abort  (p1_abort),
        .abort_parity (abort_parity),
        .burst_valid  (burst_valid[1]),
        .burst_addr   (burst_addr[1]),
        .burst_len    (burst_len[1]),
        .burst_parity (burst_parity[1]),
        .burst_pop    (burst_pop[1]),
        .beat_data    (ves_beat),
        .beat_pop     (beat_pop[1]),
        .free         (stream_free[1]),
        .busy         (stream_busy[1])
    );

    axi_write_buffer #(
        .DEPTH  (12),
        .BURSTS (2),
        .WIDTH  (64)
    ) u_dec (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .in_valid     (dec_valid),
        .in_addr      (dec_addr),
        .in_data      (dec_data),
        .in_last      (dec_last),
        .in_parity    (dec_parity),
        .in_ready     (ready[2]),
        .frame_abort  (p1_abort),
        .abort_parity (abort_parity),
        .burst_valid  (burst_valid[2]),
        .burst_addr   (burst_addr[2]),
        .burst_len    (burst_len[2]),
        .burst_parity (burst_parity[2]),
        .burst_pop    (burst_pop[2]),
        .beat_data    (dec_beat),
        .beat_pop     (beat_pop[2]),
        .free         (stream_free[2]),
        .busy         (stream_busy[2])
    );

    axi_write_buffer #(
        .DEPTH  (8),
        .BURSTS (1),
        .WIDTH  (32)
    ) u_vec (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .in_valid     (vec_valid),
        .in_addr      (vec_addr),
        .in_data      (pack_vectors(vec_data)),
        .in_last      (vec_last),
        .in_parity    (vec_parity),
        .in_ready     (ready[3]),
        .frame_abort  (p1_abort),
        .abort_parity (abort_parity),
        .burst_valid  (burst_valid[3]),
        .burst_addr   (burst_addr[3]),
        .burst_len    (burst_len[3]),
        .burst_parity (burst_parity[3]),
        .burst_pop    (burst_pop[3]),
        .beat_data    (vec_beat),
        .beat_pop     (beat_pop[3]),
        .free         (stream_free[3]),
        .busy         (stream_busy[3])
    );

    axi_write_buffer #(
        .DEPTH  (2),
        .BURSTS (2),
        .WIDTH  (56)
    ) u_dev (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .in_valid     (dev_valid),
        .in_addr      (dev_addr),
        .in_data      (dev_data[55:0]),
        .in_last      (dev_last),
        .in_parity    (dev_parity),
        .in_ready     (ready[4]),
        .frame_abort  (p1_abort),
        .abort_parity (abort_parity),
        .burst_valid  (burst_valid[4]),
        .burst_addr   (burst_addr[4]),
        .burst_len    (burst_len[4]),
        .burst_parity (burst_parity[4]),
        .burst_pop    (burst_pop[4]),
        .beat_data    (dev_beat),
        .beat_pop     (beat_pop[4]),
        .free         (stream_free[4]),
        .busy         (stream_busy[4])
    );

    // ------------------------------------------------------------------------
    // Pass 2 output buffer
    // ------------------------------------------------------------------------

    assign out_ready = running & out_space;

    axi_write_buffer #(
        .DEPTH  (16),
        .BURSTS (2),
        .WIDTH  (56)
    ) u_out (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .in_valid     (out_valid & out_ready),
        .in_addr      (out_addr),
        .in_data      (pack_pixels(out_data)),
        .in_last      (out_last),
        .in_parity    (1'b0),
        .in_ready     (out_space),
        .frame_abort  (1'b0),
        .abort_parity (1'b0),
        .burst_valid  (burst_valid[5]),
        .burst_addr   (burst_addr[5]),
        .burst_len    (burst_len[5]),
        .burst_parity (burst_parity[5]),
        .burst_pop    (burst_pop[5]),
        .beat_data    (out_beat),
        .beat_pop     (beat_pop[5]),
        .free         (stream_free[5]),
        .busy         (stream_busy[5])
    );

    // Slack in cycles: free words times the beat period of the stream at one
    // pixel a cycle (raw 4, ves 8, dec 32). The tile vectors and the device
    // record come in short bursts and count one cycle a word.
    assign burst_slack[0] = {1'b0, stream_free[0], 2'b00};
    assign burst_slack[1] = {stream_free[1], 3'b000};
    assign burst_slack[2] = (stream_free[2] > 6'd15) ? 9'h1FF : {stream_free[2][3:0], 5'b00000};
    assign burst_slack[3] = {3'b000, stream_free[3]};
    assign burst_slack[4] = {3'b000, stream_free[4]};

    assign beat_data[0] = unpack_pixels(raw_beat);
    assign beat_data[1] = ves_beat;
    assign beat_data[2] = dec_beat;
    assign beat_data[3] = unpack_vectors(vec_beat);
    assign beat_data[4] = {8'd0, dev_beat};
    assign beat_data[5] = unpack_pixels(out_beat);

    // ------------------------------------------------------------------------
    // Write channels
    // ------------------------------------------------------------------------

    logic [1:0] p1_outstanding;
    logic       p2_outstanding;
    logic       write_error;

    axi_write_channel u_write (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .running        (running),
        .running_d      (running_d),
        .burst_valid    (burst_valid),
        .burst_addr     (burst_addr),
        .burst_len      (burst_len),
        .burst_parity   (burst_parity),
        .burst_slack    (burst_slack),
        .burst_pop      (burst_pop),
        .beat_data      (beat_data),
        .beat_pop       (beat_pop),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (m_axi_awready),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (m_axi_wready),
        .m_axi_bresp    (m_axi_bresp),
        .m_axi_bvalid   (m_axi_bvalid),
        .m_axi_bready   (m_axi_bready),
        .p1_outstanding (p1_outstanding),
        .p2_outstanding (p2_outstanding),
        .resp_error     (write_error)
    );

    // ========================================================================
    // Read streams
    // ========================================================================

    // Stream index  0 sb, 1 p2raw, 2 p2ves, 3 p2ref, 4 p2dref, 5 p2vec
    logic [5:0]       req_valid;
    logic [5:0][31:3] req_addr;
    logic [5:0][2:0]  req_len;
    logic [5:0]       req_ready;
    logic [5:0][4:0]  buffer_free;
    logic [5:0]       reserve;
    logic [5:0][2:0]  reserve_len;
    logic [5:0]       beat_write;
    logic [63:0]      read_beat;

    logic [55:0]      p2raw_word;
    logic [55:0]      p2ref_word;
    logic [55:0]      p2dref_word;
    logic [55:0]      p2vec_word;

    assign req_valid = {p2vec_req_valid, p2dref_req_valid, p2ref_req_valid,
                        p2ves_req_valid, p2raw_req_valid,  sb_req_valid};
    assign req_addr  = {p2vec_req_addr,  p2dref_req_addr,  p2ref_req_addr,
                        p2ves_req_addr,  p2raw_req_addr,   sb_req_addr};
    assign req_len   = {p2vec_req_len,   p2dref_req_len,   p2ref_req_len,
                        p2ves_req_len,   p2raw_req_len,    sb_req_len};

    assign {p2vec_req_ready, p2dref_req_ready, p2ref_req_ready,
            p2ves_req_ready, p2raw_req_ready,  sb_req_ready} = req_ready;

    // ------------------------------------------------------------------------
    // Read channels
    // ------------------------------------------------------------------------

    logic read_error;

    axi_read_channel u_read (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .running       (running),
        .running_d     (running_d),
        .req_valid     (req_valid),
        .req_addr      (req_addr),
        .req_len       (req_len),
        .req_ready     (req_ready),
        .buffer_free   (buffer_free),
        .reserve       (reserve),
        .reserve_len   (reserve_len),
        .beat_write    (beat_write),
        .beat_data     (read_beat),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .resp_error    (read_error)
    );

    // ------------------------------------------------------------------------
    // Read buffers
    // ------------------------------------------------------------------------

    axi_read_buffer #(
        .DEPTH (8),
        .WIDTH (64)
    ) u_sb (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .reserve     (reserve[0]),
        .reserve_len (reserve_len[0]),
        .free        (buffer_free[0]),
        .write       (beat_write[0]),
        .write_data  (read_beat),
        .rd_valid    (sb_rd_valid),
        .rd_data     (sb_rd_data),
        .rd_ready    (sb_rd_ready)
    );

    axi_read_buffer #(
        .DEPTH (24),
        .WIDTH (56)
    ) u_p2raw (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .reserve     (reserve[1]),
        .reserve_len (reserve_len[1]),
        .free        (buffer_free[1]),
        .write       (beat_write[1]),
        .write_data  (pack_pixels(read_beat)),
        .rd_valid    (p2raw_rd_valid),
        .rd_data     (p2raw_word),
        .rd_ready    (p2raw_rd_ready)
    );

    axi_read_buffer #(
        .DEPTH (16),
        .WIDTH (64)
    ) u_p2ves (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .reserve     (reserve[2]),
        .reserve_len (reserve_len[2]),
        .free        (buffer_free[2]),
        .write       (beat_write[2]),
        .write_data  (read_beat),
        .rd_valid    (p2ves_rd_valid),
        .rd_data     (p2ves_rd_data),
        .rd_ready    (p2ves_rd_ready)
    );

    axi_read_buffer #(
        .DEPTH (24),
        .WIDTH (56)
    ) u_p2ref (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .reserve     (reserve[3]),
        .reserve_len (reserve_len[3]),
        .free        (buffer_free[3]),
        .write       (beat_write[3]),
        .write_data  (pack_pixels(read_beat)),
        .rd_valid    (p2ref_rd_valid),
        .rd_data     (p2ref_word),
        .rd_ready    (p2ref_rd_ready)
    );

    axi_read_buffer #(
        .DEPTH (24),
        .WIDTH (56)
    ) u_p2dref (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .reserve     (reserve[4]),
        .reserve_len (reserve_len[4]),
        .free        (buffer_free[4]),
        .write       (beat_write[4]),
        .write_data  (pack_pixels(read_beat)),
        .rd_valid    (p2dref_rd_valid),
        .rd_data     (p2dref_word),
        .rd_ready    (p2dref_rd_ready)
    );

    // Tile vectors and the device record share this stream, so it keeps
    // bits 55:0 of both
    axi_read_buffer #(
        .DEPTH (8),
        .WIDTH (56)
    ) u_p2vec (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .reserve     (reserve[5]),
        .reserve_len (reserve_len[5]),
        .free        (buffer_free[5]),
        .write       (beat_write[5]),
        .write_data  (read_beat[55:0]),
        .rd_valid    (p2vec_rd_valid),
        .rd_data     (p2vec_word),
        .rd_ready    (p2vec_rd_ready)
    );

    assign p2raw_rd_data  = unpack_pixels(p2raw_word);
    assign p2ref_rd_data  = unpack_pixels(p2ref_word);
    assign p2dref_rd_data = unpack_pixels(p2dref_word);
    assign p2vec_rd_data  = {8'd0, p2vec_word};

    // ========================================================================
    // Status
    // ========================================================================

    always_comb begin
        p1_wr_busy = p1_outstanding;
        for (int s = 0; s < 5; s++) begin
            p1_wr_busy = p1_wr_busy | stream_busy[s];
        end
    end

    assign p2_wr_busy = stream_busy[5][0] | p2_outstanding;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_overflow <= 1'b0;
            bus_error   <= 1'b0;
        end else begin
            wr_overflow <= |({dev_valid, vec_valid, dec_valid, ves_valid, raw_valid} & ~ready);
            bus_error   <= write_error | read_error;
        end
    end

endmodule
