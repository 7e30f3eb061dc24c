// Configuration registers
module frc_registers (
    input  logic        clock,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,

    // AXI4-Lite slave
    input  logic        axil_awvalid,
    output logic        axil_awready,
    input  logic [7:0]  axil_awaddr,
    input  logic        axil_wvalid,
    output logic        axil_wready,
    input  logic [31:0] axil_wdata,
    input  logic [3:0]  axil_wstrb,
    output logic        axil_bvalid,
    input  logic        axil_bready,
    output logic [1:0]  axil_bresp,
    input  logic        axil_arvalid,
    output logic        axil_arready,
    input  logic [7:0]  axil_araddr,
    output logic        axil_rvalid,
    input  logic        axil_rready,
    output logic [31:0] axil_rdata,
    output logic [1:0]  axil_rresp,

    // Pending configuration
    output logic [6:0]  pending_width,
    output logic [8:0]  pending_height,
    output logic [3:0]  pending_seq,
    output logic        dirty,

    // Core state and events
    input  logic [6:0]  active_width,
    input  logic [8:0]  active_height,
    input  logic [3:0]  commit_seq,
    input  logic        event_commit,
    input  logic        event_frame_start,
    input  logic        event_frame_end,
    input  logic [5:0]  event_error
);

    localparam logic [5:0]  ADDR_ID          = 6'h00;
    localparam logic [5:0]  ADDR_FRAME_SIZE  = 6'h01;
    localparam logic [5:0]  ADDR_ACTIVE_SIZE = 6'h02;
    localparam logic [5:0]  ADDR_STATUS      = 6'h03;
    localparam logic [5:0]  ADDR_FRAME_COUNT = 6'h04;
    localparam logic [31:0] ID_VALUE         = 32'h4652_4302;

    // Address bits 1:0 and the empty fields are never read
    logic unused_bits;

    assign unused_bits = ^{axil_awaddr[1:0], axil_araddr[1:0], axil_wdata[31:28], axil_wdata[18:12]};

    logic        awready_q;
    logic        wready_q;
    logic        bvalid_q;
    logic        arready_q;
    logic        rvalid_q;
    logic [31:0] rdata_q;

    // Gate the handshake outputs with the port reset copy
    assign axil_awready = awready_q && port_rst_n;
    assign axil_wready  = wready_q && port_rst_n;
    assign axil_bvalid  = bvalid_q && port_rst_n;
    assign axil_arready = arready_q && port_rst_n;
    assign axil_rvalid  = rvalid_q && port_rst_n;
    assign axil_rdata   = rdata_q & {32{port_rst_n}};
    assign axil_bresp   = 2'b00;
    assign axil_rresp   = 2'b00;

    logic aw_handshake;
    logic w_handshake;
    logic b_handshake;
    logic ar_handshake;
    logic r_handshake;

    assign aw_handshake = axil_awvalid && axil_awready;
    assign w_handshake  = axil_wvalid && axil_wready;
    assign b_handshake  = axil_bvalid && axil_bready;
    assign ar_handshake = axil_arvalid && axil_arready;
    assign r_handshake  = axil_rvalid && axil_rready;

    // Write channel handshakes
    logic write_cycle;

    assign write_cycle = !awready_q && !wready_q && !bvalid_q;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            awready_q <= 1'b1;
            wready_q  <= 1'b1;
            bvalid_q  <= 1'b0;
        end
        else begin
            if (aw_handshake) begin
                awready_q <= 1'b0;
            end
            if (w_handshake) begin
                wready_q <= 1'b0;
            end
            if (write_cycle) begin
                bvalid_q <= 1'b1;
            end
            if (b_handshake) begin
                bvalid_q  <= 1'b0;
                awready_q <= 1'b1;
                wready_q  <= 1'b1;
            end
        end
    end

    // Follow the write address while waiting for it
    logic write_size;
    logic write_status;
    logic write_count;
    logic aw_size;
    logic aw_status;
    logic aw_count;

    always_ff @(posedge clock) begin
        if (awready_q) begin
            aw_size   <= (axil_awaddr[7:2] == ADDR_FRAME_SIZE);
            aw_status <= (axil_awaddr[7:2] == ADDR_STATUS);
            aw_count  <= (axil_awaddr[7:2] == ADDR_FRAME_COUNT);
        end
    end

    assign write_size   = write_cycle && aw_size;
    assign write_status = write_cycle && aw_status;
    assign write_count  = write_cycle && aw_count;

    // Follow the write data while waiting for it
    logic        wdata_clock;
    logic [11:0] wdata_low;
    logic [8:0]  wdata_height;
    logic [3:0]  wstrb_q;

    frc_clock_gate u_wdata_gate (
        .clock       (clock),
        .enable      (wready_q),
        .test_enable (scan_en),
        .gated_clock (wdata_clock)
    );

    always_ff @(posedge wdata_clock) begin
        wdata_low    <= axil_wdata[11:0];
        wdata_height <= axil_wdata[27:19];
        wstrb_q      <= axil_wstrb;
    end

    // Pending frame size
    logic size_clock;

    frc_clock_gate u_size_gate (
        .clock       (clock),
        .enable      (write_size || !rst_n),
        .test_enable (scan_en),
        .gated_clock (size_clock)
    );

    always_ff @(posedge size_clock) begin
        if (!rst_n) begin
            pending_width  <= 7'd120;
            pending_height <= 9'd270;
        end
        else begin
            if (wstrb_q[0]) begin
                pending_width[2:0] <= wdata_low[7:5];
            end
            if (wstrb_q[1]) begin
                pending_width[6:3] <= wdata_low[11:8];
            end
            if (wstrb_q[2]) begin
                pending_height[4:0] <= wdata_height[4:0];
            end
            if (wstrb_q[3]) begin
                pending_height[8:5] <= wdata_height[8:5];
            end
        end
    end

    // Sequence number and dirty flag
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            pending_seq <= 4'd0;
            dirty       <= 1'b0;
        end
        else begin
            if (write_size) begin
                pending_seq <= pending_seq + 4'd1;
            end

            // A write at the acknowledging edge keeps the flag set
            if (write_size) begin
                dirty <= 1'b1;
            end
            else if (event_commit && (commit_seq == pending_seq)) begin
                dirty <= 1'b0;
            end
        end
    end

    // Sticky status flags
    logic [5:0] status;
    logic [5:0] status_clear;

    assign status_clear = {6{write_status && wstrb_q[0]}} & wdata_low[5:0];

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            status <= '0;
        end
        else begin
            status <= event_error | (status & ~status_clear);
        end
    end

    // Sticky frame-done flag
    logic frame_done;
    logic frame_done_clear;

    assign frame_done_clear = write_status && wstrb_q[1] && wdata_low[9];

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            frame_done <= 1'b0;
        end
        else begin
            frame_done <= event_frame_end | (frame_done & ~frame_done_clear);
        end
    end

    // Frame counter
    logic [31:0] frame_count;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            frame_count <= '0;
        end
        else if (write_count) begin
            frame_count <= {31'd0, event_frame_start};
        end
        else if (event_frame_start && (frame_count != '1)) begin
            frame_count <= frame_count + 32'd1;
        end
    end

    // Read channel handshakes
    logic read_cycle;

    assign read_cycle = !arready_q && !rvalid_q;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            arready_q <= 1'b1;
            rvalid_q  <= 1'b0;
        end
        else begin
            if (ar_handshake) begin
                arready_q <= 1'b0;
            end
            if (read_cycle) begin
                rvalid_q <= 1'b1;
            end
            if (r_handshake) begin
                rvalid_q  <= 1'b0;
                arready_q <= 1'b1;
            end
        end
    end

    // Follow the read address while waiting for it
    logic       araddr_clock;
    logic [5:0] read_address;

    frc_clock_gate u_araddr_gate (
        .clock       (clock),
        .enable      (arready_q),
        .test_enable (scan_en),
        .gated_clock (araddr_clock)
    );

    always_ff @(posedge araddr_clock) begin
        read_address <= axil_araddr[7:2];
    end

    // Select the read value
    logic [31:0] read_value;

    always_comb begin
        case (read_address)
            ADDR_ID:          read_value = ID_VALUE;
            ADDR_FRAME_SIZE:  read_value = {4'd0, pending_height, 3'd0, 4'd0, pending_width, 5'd0};
            ADDR_ACTIVE_SIZE: read_value = {4'd0, active_height, 3'd0, 4'd0, active_width, 5'd0};
            ADDR_STATUS:      read_value = {22'd0, frame_done, dirty, 2'd0, status};
            ADDR_FRAME_COUNT: read_value = frame_count;
            default:          read_value = '0;
        endcase
    end

    // Read data, zero while rvalid is low
    logic rdata_clock;

    frc_clock_gate u_rdata_gate (
        .clock       (clock),
        .enable      (read_cycle || rvalid_q || !rst_n),
        .test_enable (scan_en),
        .gated_clock (rdata_clock)
    );

    always_ff @(posedge rdata_clock) begin
        if (!rst_n || r_handshake) begin
            rdata_q <= '0;
        end
        else if (read_cycle) begin
            rdata_q <= read_value;
        end
    end

endmodule
