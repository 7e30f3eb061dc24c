// Frame-interpolation sampler
module frc_sampler #(
    parameter int TAPS = 5
) (
    input  logic         core_clk,
    input  logic         cfg_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,

    // Tile fill
    input  logic         fill_tvalid,
    output logic         fill_tready,
    input  logic [255:0] fill_tdata,
    input  logic         fill_tlast,
    input  logic [2:0]   fill_tuser,

    // Kernels
    input  logic         kern_tvalid,
    output logic         kern_tready,
    input  logic [191:0] kern_tdata,
    input  logic         kern_tlast,
    input  logic [2:0]   kern_tuser,

    // Pixel output
    output logic         out_tvalid,
    input  logic         out_tready,
    output logic [39:0]  out_tdata,
    output logic         out_tlast,
    output logic [1:0]   out_tuser,

    // Configuration
    input  logic         axil_awvalid,
    output logic         axil_awready,
    input  logic [7:0]   axil_awaddr,
    input  logic         axil_wvalid,
    output logic         axil_wready,
    input  logic [31:0]  axil_wdata,
    input  logic [3:0]   axil_wstrb,
    output logic         axil_bvalid,
    input  logic         axil_bready,
    output logic [1:0]   axil_bresp,
    input  logic         axil_arvalid,
    output logic         axil_arready,
    input  logic [7:0]   axil_araddr,
    output logic         axil_rvalid,
    input  logic         axil_rready,
    output logic [31:0]  axil_rdata,
    output logic [1:0]   axil_rresp,

    // Test
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Resets
    logic [3:0] core_resets;
    logic [1:0] cfg_resets;

    frc_reset_sync #(
        .COPIES (4)
    ) u_core_reset (
        .clock      (core_clk),
        .port_rst_n (core_rst_n),
        .scan_mode  (scan_mode),
        .rst_n      (core_resets)
    );

    frc_reset_sync #(
        .COPIES (2)
    ) u_cfg_reset (
        .clock      (cfg_clk),
        .port_rst_n (cfg_rst_n),
        .scan_mode  (scan_mode),
        .rst_n      (cfg_resets)
    );

    logic core_rst_logic;
    logic core_rst_north;
    logic core_rst_west;
    logic core_rst_east;
    logic cfg_rst_logic;
    logic cfg_rst_south;

    assign core_rst_logic = core_resets[0];
    assign core_rst_north = core_resets[1];
    assign core_rst_west  = core_resets[2];
    assign core_rst_east  = core_resets[3];
    assign cfg_rst_logic  = cfg_resets[0];
    assign cfg_rst_south  = cfg_resets[1];

    // Scan chains are stitched in the layout
    assign scan_out = '0;

    // Fill path
    logic         phase;
    logic         fill_valid;
    logic [239:0] fill_data;
    logic         fill_last;
    logic [2:0]   fill_user;
    logic         fill_pop;
    logic         write_valid;
    logic [1:0]   write_pair;
    logic         write_frame;
    logic [7:0]   write_address;
    logic [239:0] write_data;
    logic         tile_release;
    logic         tile_release_half;
    logic [1:0]   tile_ready;
    logic [8:0]   tile_count_0;
    logic [8:0]   tile_count_1;
    logic [1:0]   tile_start;
    logic [1:0]   tile_frame_0;
    logic [1:0]   tile_frame_1;

    // Frame-start rule of the ports
    logic       resync;
    logic       kernel_held;
    logic       tile_held;
    logic       fill_known;
    logic [1:0] fill_next;
    logic       kernel_known;
    logic [1:0] kernel_next;

    frc_fill_port u_fill_port (
        .clock       (core_clk),
        .rst_n       (core_rst_logic),
        .north_rst_n (core_rst_north),
        .scan_en     (scan_en),
        .fill_tvalid (fill_tvalid),
        .fill_tready (fill_tready),
        .fill_tdata  (fill_tdata[239:0]),
        .fill_tlast  (fill_tlast),
        .fill_tuser  (fill_tuser),
        .resync      (resync),
        .other_held  (kernel_held),
        .other_known (kernel_known),
        .other_next  (kernel_next),
        .own_known   (fill_known),
        .own_next    (fill_next),
        .head_valid  (fill_valid),
        .head_data   (fill_data),
        .head_last   (fill_last),
        .head_user   (fill_user),
        .pop         (fill_pop)
    );

    frc_tile_loader u_tile_loader (
        .clock             (core_clk),
        .rst_n             (core_rst_logic),
        .scan_en           (scan_en),
        .phase             (phase),
        .head_valid        (fill_valid),
        .head_data         (fill_data),
        .head_last         (fill_last),
        .head_user         (fill_user),
        .pop               (fill_pop),
        .wr_valid          (write_valid),
        .wr_pair           (write_pair),
        .wr_frame          (write_frame),
        .wr_addr           (write_address),
        .wr_data           (write_data),
        .tile_release      (tile_release),
        .tile_release_half (tile_release_half),
        .tile_ready        (tile_ready),
        .tile_count_0      (tile_count_0),
        .tile_count_1      (tile_count_1),
        .tile_start        (tile_start),
        .tile_frame_0      (tile_frame_0),
        .tile_frame_1      (tile_frame_1)
    );

    // Kernel path
    logic         kernel_valid;
    logic [195:0] kernel_data;
    logic         kernel_ready_next;
    logic         kernel_written;
    logic         queue_rd_en;
    logic [195:0] queue_rd_data;
    logic         queue_pop;
    logic         queue_not_empty;
    logic [7:0]   queue_count;

    frc_kernel_port u_kernel_port (
        .clock         (core_clk),
        .rst_n         (core_rst_logic),
        .west_rst_n    (core_rst_west),
        .scan_en       (scan_en),
        .kern_tvalid   (kern_tvalid),
        .kern_tready   (kern_tready),
        .kern_tdata    (kern_tdata),
        .kern_tlast    (kern_tlast),
        .kern_tuser    (kern_tuser),
        .resync        (resync),
        .other_held    (tile_held),
        .other_known   (fill_known),
        .other_next    (fill_next),
        .own_known     (kernel_known),
        .own_next      (kernel_next),
        .beat_valid    (kernel_valid),
        .beat_data     (kernel_data),
        .in_ready_next (kernel_ready_next),
        .beat_written  (kernel_written)
    );

    frc_kernel_queue u_kernel_queue (
        .clock         (core_clk),
        .rst_n         (core_rst_logic),
        .scan_en       (scan_en),
        .phase         (phase),
        .beat_valid    (kernel_valid),
        .beat_data     (kernel_data),
        .in_ready_next (kernel_ready_next),
        .beat_written  (kernel_written),
        .rd_en         (queue_rd_en),
        .rd_data       (queue_rd_data),
        .pop           (queue_pop),
        .not_empty     (queue_not_empty),
        .count         (queue_count)
    );

    // Leave scan inputs, the queue fill level and fill bits 255:240 unread
    logic unused_signals;

    assign unused_signals = ^{scan_in, queue_count, fill_tdata[255:240]};

    // Sequencer
    logic        beat_popped;
    logic        issue_valid;
    logic        issue_allowed;
    logic [4:0]  issue_x;
    logic [3:0]  issue_y;
    logic        issue_half;
    logic        issue_first_of_frame;
    logic        issue_last_of_tile;
    logic        issue_last_of_frame;
    logic        issue_terminator;
    logic [6:0]  pending_width;
    logic [8:0]  pending_height;
    logic        pending_dirty;
    logic [3:0]  pending_seq;
    logic [6:0]  active_width;
    logic [8:0]  active_height;
    logic [3:0]  commit_seq;
    logic        event_commit;
    logic        event_frame_start;
    logic        event_frame_end;
    logic [5:0]  event_error;

    frc_sequencer u_sequencer (
        .clock              (core_clk),
        .rst_n              (core_rst_logic),
        .scan_en            (scan_en),
        .phase              (phase),
        .resync             (resync),
        .kernel_held        (kernel_held),
        .tile_held          (tile_held),
        .queue_not_empty    (queue_not_empty),
        .queue_rd_en        (queue_rd_en),
        .queue_pop          (queue_pop),
        .queue_rd_last      (queue_rd_data[192]),
        .queue_rd_user      (queue_rd_data[195:193]),
        .tile_ready         (tile_ready),
        .tile_count_0       (tile_count_0),
        .tile_count_1       (tile_count_1),
        .tile_start         (tile_start),
        .tile_frame_0       (tile_frame_0),
        .tile_frame_1       (tile_frame_1),
        .tile_release       (tile_release),
        .tile_release_half  (tile_release_half),
        .beat_popped        (beat_popped),
        .iss_valid          (issue_valid),
        .iss_allowed        (issue_allowed),
        .iss_x              (issue_x),
        .iss_y              (issue_y),
        .iss_half           (issue_half),
        .iss_first_of_frame (issue_first_of_frame),
        .iss_last_of_tile   (issue_last_of_tile),
        .iss_last_of_frame  (issue_last_of_frame),
        .iss_terminator     (issue_terminator),
        .cfg_width          (pending_width),
        .cfg_height         (pending_height),
        .cfg_dirty          (pending_dirty),
        .cfg_seq            (pending_seq),
        .active_width       (active_width),
        .active_height      (active_height),
        .commit_seq         (commit_seq),
        .event_commit       (event_commit),
        .event_frame_start  (event_frame_start),
        .event_error        (event_error)
    );

    // Addresses
    logic         request_valid;
    logic         request_frame;
    logic [23:0]  request_address;
    logic [2:0]   request_shift;
    logic [1:0]   request_rotation;
    logic         request_odd;
    logic [39:0]  request_vertical;
    logic [39:0]  request_horizontal;
    logic [7:0]   request_weight;
    logic [3:0]   request_flags;

    frc_address_unit u_address_unit (
        .clock                (core_clk),
        .rst_n                (core_rst_logic),
        .scan_en              (scan_en),
        .issue_allowed        (issue_allowed),
        .issue_valid          (issue_valid),
        .issue_x              (issue_x),
        .issue_y              (issue_y),
        .issue_half           (issue_half),
        .issue_first_of_frame (issue_first_of_frame),
        .issue_last_of_tile   (issue_last_of_tile),
        .issue_last_of_frame  (issue_last_of_frame),
        .issue_terminator     (issue_terminator),
        .kernel_beat          (queue_rd_data[191:0]),
        .request_valid        (request_valid),
        .request_frame        (request_frame),
        .request_address      (request_address),
        .request_shift        (request_shift),
        .request_rotation     (request_rotation),
        .request_odd          (request_odd),
        .request_vertical     (request_vertical),
        .request_horizontal   (request_horizontal),
        .request_weight       (request_weight),
        .request_flags        (request_flags)
    );

    // Banks
    logic [2:0][20*TAPS-1:0] shifted_rows;

    for (genvar pair = 0; pair < 3; pair++) begin : g_bank_pair
        frc_bank_pair #(
            .INDEX (pair),
            .TAPS  (TAPS)
        ) u_bank_pair (
            .clock           (core_clk),
            .rst_n           (core_rst_logic),
            .scan_en         (scan_en),
            .write_valid     (write_valid),
            .write_pair      (write_pair),
            .write_frame     (write_frame),
            .write_address   (write_address),
            .write_data      (write_data),
            .request_valid   (request_valid),
            .request_frame   (request_frame),
            .request_address (request_address[8*pair+:8]),
            .request_shift   (request_shift),
            .shifted_rows    (shifted_rows[pair])
        );
    end

    // Window
    logic                    window_valid;
    logic                    window_frame;
    logic [10*TAPS*TAPS-1:0] window_pixels;
    logic [8*TAPS-1:0]       window_vertical;
    logic [8*TAPS-1:0]       window_horizontal;
    logic [7:0]              window_weight;
    logic [3:0]              window_flags;

    frc_row_select #(
        .TAPS (TAPS)
    ) u_row_select (
        .clock              (core_clk),
        .rst_n              (core_rst_logic),
        .scan_en            (scan_en),
        .rows_pair0         (shifted_rows[0]),
        .rows_pair1         (shifted_rows[1]),
        .rows_pair2         (shifted_rows[2]),
        .request_valid      (request_valid),
        .request_frame      (request_frame),
        .request_rotation   (request_rotation),
        .request_odd        (request_odd),
        .request_vertical   (request_vertical),
        .request_horizontal (request_horizontal),
        .request_weight     (request_weight),
        .request_flags      (request_flags),
        .window_valid       (window_valid),
        .window_frame       (window_frame),
        .window_pixels      (window_pixels),
        .window_vertical    (window_vertical),
        .window_horizontal  (window_horizontal),
        .window_weight      (window_weight),
        .window_flags       (window_flags)
    );

    // Filters
    logic               column_valid;
    logic               column_frame;
    logic [21*TAPS-1:0] column_sums;
    logic [12*TAPS-1:0] column_digits;
    logic [7:0]         column_weight;
    logic [3:0]         column_flags;
    logic               filtered_valid;
    logic               filtered_frame;
    logic [31:0]        filtered_value;
    logic [14:0]        filtered_digits;
    logic [3:0]         filtered_flags;

    frc_vertical_filter #(
        .TAPS (TAPS)
    ) u_vertical_filter (
        .clock             (core_clk),
        .rst_n             (core_rst_logic),
        .scan_en           (scan_en),
        .window_valid      (window_valid),
        .window_frame      (window_frame),
        .window_pixels     (window_pixels),
        .window_vertical   (window_vertical),
        .window_horizontal (window_horizontal),
        .window_weight     (window_weight),
        .window_flags      (window_flags),
        .column_valid      (column_valid),
        .column_frame      (column_frame),
        .column_sums       (column_sums),
        .column_digits     (column_digits),
        .column_weight     (column_weight),
        .column_flags      (column_flags)
    );

    frc_horizontal_filter #(
        .TAPS (TAPS)
    ) u_horizontal_filter (
        .clock             (core_clk),
        .rst_n             (core_rst_logic),
        .scan_en           (scan_en),
        .column_valid      (column_valid),
        .column_frame      (column_frame),
        .column_sums       (column_sums),
        .column_digits     (column_digits),
        .column_weight     (column_weight),
        .column_flags      (column_flags),
        .filtered_valid    (filtered_valid),
        .filtered_frame    (filtered_frame),
        .filtered_value    (filtered_value),
        .filtered_digits   (filtered_digits),
        .filtered_flags    (filtered_flags)
    );

    // Blend and pack
    logic       pixel_valid;
    logic [9:0] pixel_value;
    logic       pixel_first_of_frame;
    logic       pixel_last_of_tile;
    logic       pixel_last_of_frame;
    logic       pixel_terminator;

    frc_blender u_blender (
        .clock                (core_clk),
        .rst_n                (core_rst_logic),
        .scan_en              (scan_en),
        .filtered_valid       (filtered_valid),
        .filtered_frame       (filtered_frame),
        .filtered_value       (filtered_value),
        .filtered_digits      (filtered_digits),
        .filtered_flags       (filtered_flags),
        .pixel_valid          (pixel_valid),
        .pixel_value          (pixel_value),
        .pixel_first_of_frame (pixel_first_of_frame),
        .pixel_last_of_tile   (pixel_last_of_tile),
        .pixel_last_of_frame  (pixel_last_of_frame),
        .pixel_terminator     (pixel_terminator)
    );

    frc_output_packer u_output_packer (
        .clock                (core_clk),
        .rst_n                (core_rst_logic),
        .east_rst_n           (core_rst_east),
        .scan_en              (scan_en),
        .pixel_valid          (pixel_valid),
        .pixel                (pixel_value),
        .pixel_first_of_frame (pixel_first_of_frame),
        .pixel_last_of_tile   (pixel_last_of_tile),
        .pixel_last_of_frame  (pixel_last_of_frame),
        .pixel_terminator     (pixel_terminator),
        .out_tvalid           (out_tvalid),
        .out_tready           (out_tready),
        .out_tdata            (out_tdata),
        .out_tlast            (out_tlast),
        .out_tuser            (out_tuser),
        .beat_popped          (beat_popped),
        .event_frame_end      (event_frame_end)
    );

    // Registers
    frc_registers u_registers (
        .clock             (cfg_clk),
        .rst_n             (cfg_rst_logic),
        .port_rst_n        (cfg_rst_south),
        .scan_en           (scan_en),
        .axil_awvalid      (axil_awvalid),
        .axil_awready      (axil_awready),
        .axil_awaddr       (axil_awaddr),
        .axil_wvalid       (axil_wvalid),
        .axil_wready       (axil_wready),
        .axil_wdata        (axil_wdata),
        .axil_wstrb        (axil_wstrb),
        .axil_bvalid       (axil_bvalid),
        .axil_bready       (axil_bready),
        .axil_bresp        (axil_bresp),
        .axil_arvalid      (axil_arvalid),
        .axil_arready      (axil_arready),
        .axil_araddr       (axil_araddr),
        .axil_rvalid       (axil_rvalid),
        .axil_rready       (axil_rready),
        .axil_rdata        (axil_rdata),
        .axil_rresp        (axil_rresp),
        .pending_width     (pending_width),
        .pending_height    (pending_height),
        .pending_seq       (pending_seq),
        .dirty             (pending_dirty),
        .active_width      (active_width),
        .active_height     (active_height),
        .commit_seq        (commit_seq),
        .event_commit      (event_commit),
        .event_frame_start (event_frame_start),
        .event_frame_end   (event_frame_end),
        .event_error       (event_error)
    );

endmodule
