// ----------------------------------------------------------------------------
// lcc_channel.v  Channel partition: thumbnails, search, verdict
// ----------------------------------------------------------------------------

`include "lcc_params.vh"

module lcc_channel #(
    parameter LANES = `LCC_LANES
) (
    // clocks and resets
    input  wire        clk_core,
    input  wire        clk_ring,
    input  wire        rst_core_n,
    input  wire        rst_ring_n,

    // camera luma tap, YCbCr 4:2:2, two pixels a beat
    input  wire [31:0] cam_tdata,
    input  wire        cam_tvalid,
    input  wire        cam_tlast,
    input  wire        cam_tuser,
    output wire        cam_tready,

    // display readback, RGB888, two pixels a beat
    input  wire [47:0] disp_tdata,
    input  wire        disp_tvalid,
    input  wire        disp_tlast,
    input  wire        disp_tuser,
    output wire        disp_tready,

    // verdict register
    output wire        verdict_valid,
    output wire        verdict_match,
    output wire        verdict_live,
    output wire        verdict_mirror,

    // report record to the channel monitor
    output wire [31:0] rpt_data,
    output wire        rpt_valid,

    // adaptive threshold from the channel monitor
    input  wire [7:0]  thresh_q,

    // register ring
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_valid,

    // scan
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out,
    input  wire        scan_en,
    input  wire        test_mode
);

    function integer width_of;
        input integer value;
        integer rest;
        begin
            width_of = 0;
            rest     = value;
            while (rest > 0) begin
                width_of = width_of + 1;
                rest     = rest >> 1;
            end
        end
    endfunction

    // lane accumulator widths for 2304/LANES samples a hypothesis
    localparam XY_BITS = width_of(2304 / LANES * 255 * 255);
    localparam X_BITS  = width_of(2304 / LANES * 255);

    // ---- Resets ------------------------------------------------------------

    wire rst_core;
    wire rst_core_port;
    wire rst_ring;

    reset_sync u_core_reset (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .rst_sync      (rst_core),
        .rst_sync_copy (rst_core_port)
    );

    reset_sync u_ring_reset (
        .clk           (clk_ring),
        .rst_n         (rst_ring_n),
        .rst_sync      (rst_ring),
        .rst_sync_copy ()
    );

    // Both streams are ready whenever the core domain is out of reset.
    assign cam_tready  = ~rst_core_port;
    assign disp_tready = ~rst_core_port;

    // The flow stitches the scan chains after placement.
    assign scan_out = 9'd0;

    // ---- Register ring -----------------------------------------------------

    // reset values of 0x11 down to 0x01
    localparam [271:0] CFG_RESET = {
        16'h0000,  // SPARE1
        16'h0000,  // SPARE0
        16'h0810,  // MARGIN
        16'h1E48,  // EXTENT
        16'd31835, // DISP_RECIP_LL
        16'd32897, // DISP_RECIP_LS
        16'd32800, // DISP_RECIP_SL
        16'd33893, // DISP_RECIP_SS
        16'd31835, // CAM_RECIP_LL
        16'd32897, // CAM_RECIP_LS
        16'd32800, // CAM_RECIP_SL
        16'd33893, // CAM_RECIP_SS
        16'h9438,  // DISP_HEIGHT
        16'd1920,  // DISP_WIDTH
        16'h9438,  // CAM_HEIGHT
        16'd1920,  // CAM_WIDTH
        16'h0001   // CTRL
    };

    wire [271:0] cfg;
    wire [271:0] status;

    ring_node #(
        .ID         (16'h1CC0),
        .CFG_WORDS  (17),
        .CFG_RESET  (CFG_RESET),
        .STAT_WORDS (17)
    ) u_ring_node (
        .clk_ring       (clk_ring),
        .rst_ring       (rst_ring),
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .cfg            (cfg),
        .status         (status)
    );

    wire [15:0] cfg_ctrl          = cfg[15:0];
    wire [15:0] cfg_cam_width     = cfg[31:16];
    wire [15:0] cfg_cam_height    = cfg[47:32];
    wire [15:0] cfg_disp_width    = cfg[63:48];
    wire [15:0] cfg_disp_height   = cfg[79:64];
    wire [15:0] cfg_cam_recip_ss  = cfg[95:80];
    wire [15:0] cfg_cam_recip_sl  = cfg[111:96];
    wire [15:0] cfg_cam_recip_ls  = cfg[127:112];
    wire [15:0] cfg_cam_recip_ll  = cfg[143:128];
    wire [15:0] cfg_disp_recip_ss = cfg[159:144];
    wire [15:0] cfg_disp_recip_sl = cfg[175:160];
    wire [15:0] cfg_disp_recip_ls = cfg[191:176];
    wire [15:0] cfg_disp_recip_ll = cfg[207:192];
    wire [15:0] cfg_extent        = cfg[223:208];
    wire [15:0] cfg_margin        = cfg[239:224];
    wire [15:0] cfg_spare0        = cfg[255:240];
    wire [15:0] cfg_spare1        = cfg[271:256];

    // ---- Builders ----------------------------------------------------------

    wire [31:0]  timebase;

    wire         cam_wr_en;
    wire [4:0]   cam_wr_row;
    wire [3:0]   cam_wr_word;
    wire [63:0]  cam_wr_data;
    wire         cam_wr_first;
    wire         cam_wr_last;
    wire [31:0]  cam_frame_ts;
    wire [127:0] cam_sig;
    wire [31:0]  cam_events;

    cam_builder u_cam_builder (
        .clk             (clk_core),
        .rst             (rst_core),
        .scan_en         (scan_en),
        .s_tdata         (cam_tdata),
        .s_tvalid        (cam_tvalid),
        .s_tlast         (cam_tlast),
        .s_tuser         (cam_tuser),
        .s_tready        (),
        .cfg_width       (cfg_cam_width[11:0]),
        .cfg_height      (cfg_cam_height[11:0]),
        .cfg_recip_ss    (cfg_cam_recip_ss),
        .cfg_recip_sl    (cfg_cam_recip_sl),
        .cfg_recip_ls    (cfg_cam_recip_ls),
        .cfg_recip_ll    (cfg_cam_recip_ll),
        .cfg_recip_shift (cfg_cam_height[15:12]),
        .timebase        (timebase),
        .wr_en           (cam_wr_en),
        .wr_row          (cam_wr_row),
        .wr_word         (cam_wr_word),
        .wr_data         (cam_wr_data),
        .wr_first        (cam_wr_first),
        .wr_last         (cam_wr_last),
        .frame_ts        (cam_frame_ts),
        .sig             (cam_sig),
        .events          (cam_events)
    );

    wire         disp_wr_en;
    wire [4:0]   disp_wr_row;
    wire [3:0]   disp_wr_word;
    wire [63:0]  disp_wr_data;
    wire         disp_wr_first;
    wire         disp_wr_last;
    wire [31:0]  disp_frame_ts;
    wire [127:0] disp_sig;
    wire [31:0]  disp_events;
    wire [18:0]  disp_sum_yl;
    wire [18:0]  disp_sum_yg;
    wire [27:0]  disp_sum_yy;

    disp_builder u_disp_builder (
        .clk             (clk_core),
        .rst             (rst_core),
        .scan_en         (scan_en),
        .s_tdata         (disp_tdata),
        .s_tvalid        (disp_tvalid),
        .s_tlast         (disp_tlast),
        .s_tuser         (disp_tuser),
        .s_tready        (),
        .cfg_width       (cfg_disp_width[11:0]),
        .cfg_height      (cfg_disp_height[11:0]),
        .cfg_recip_ss    (cfg_disp_recip_ss),
        .cfg_recip_sl    (cfg_disp_recip_sl),
        .cfg_recip_ls    (cfg_disp_recip_ls),
        .cfg_recip_ll    (cfg_disp_recip_ll),
        .cfg_recip_shift (cfg_disp_height[15:12]),
        .timebase        (timebase),
        .wr_en           (disp_wr_en),
        .wr_row          (disp_wr_row),
        .wr_word         (disp_wr_word),
        .wr_data         (disp_wr_data),
        .wr_first        (disp_wr_first),
        .wr_last         (disp_wr_last),
        .frame_ts        (disp_frame_ts),
        .sig             (disp_sig),
        .events          (disp_events),
        .sum_yl          (disp_sum_yl),
        .sum_yg          (disp_sum_yg),
        .sum_yy          (disp_sum_yy)
    );

    // ---- Memories ----------------------------------------------------------

    wire          cam_write;
    wire [2:0]    cam_slot;
    wire          disp_write;
    wire          disp_buffer;

    wire          ring_rd_en;
    wire [7:0]    ring_rd_addr;
    wire [15:0]   ring_rd_mask;
    wire          ring_collision;
    wire [1023:0] ring_rd_data;

    wire          disp_rd_en;
    wire [31:0]   disp_rd_addr;
    wire          disp_collision;
    wire [255:0]  disp_rd_data;

    ring_memory u_ring_memory (
        .clk          (clk_core),
        .rst          (rst_core),
        .wr_en        (cam_write),
        .wr_slot      (cam_slot),
        .wr_row       (cam_wr_row),
        .wr_word      (cam_wr_word),
        .wr_data      (cam_wr_data),
        .rd_en        (ring_rd_en),
        .rd_addr      (ring_rd_addr),
        .rd_mask      (ring_rd_mask),
        .rd_collision (ring_collision),
        .rd_data      (ring_rd_data)
    );

    disp_memory u_disp_memory (
        .clk          (clk_core),
        .rst          (rst_core),
        .wr_en        (disp_write),
        .wr_buffer    (disp_buffer),
        .wr_row       (disp_wr_row),
        .wr_word      (disp_wr_word),
        .wr_data      (disp_wr_data),
        .rd_en        (disp_rd_en),
        .rd_addr      (disp_rd_addr),
        .rd_collision (disp_collision),
        .rd_data      (disp_rd_data)
    );

    // ---- Feeder ------------------------------------------------------------

    wire               feed_start;
    wire [6:0]         feed_delay_mask;
    wire [2:0]         feed_newest;
    wire [1:0]         feed_flip_mask;
    wire [2:0]         feed_dy_max;
    wire [3:0]         feed_dx_max;
    wire               feed_buffer;
    wire               delay_done;
    wire [2:0]         done_delay;

    wire [LANES*8-1:0] lane_cam;
    wire [LANES*8-1:0] lane_disp;
    wire               lane_valid;
    wire               acc_enable;
    wire               acc_restart;

    wire               hyp_done;
    wire [2:0]         hyp_delay;
    wire               hyp_flip;
    wire [3:0]         hyp_dy;
    wire [4:0]         hyp_dx;
    wire               hyp_last;

    window_feeder #(
        .LANES (LANES)
    ) u_window_feeder (
        .clk            (clk_core),
        .rst            (rst_core),
        .scan_en        (scan_en),
        .start          (feed_start),
        .delay_mask     (feed_delay_mask),
        .newest_slot    (feed_newest),
        .flip_mask      (feed_flip_mask),
        .dy_max         (feed_dy_max),
        .dx_max         (feed_dx_max),
        .disp_buffer    (feed_buffer),
        .delay_done     (delay_done),
        .done_delay     (done_delay),
        .ring_rd_en     (ring_rd_en),
        .ring_rd_addr   (ring_rd_addr),
        .ring_rd_mask   (ring_rd_mask),
        .ring_collision (ring_collision),
        .ring_rd_data   (ring_rd_data),
        .disp_rd_en     (disp_rd_en),
        .disp_rd_addr   (disp_rd_addr),
        .disp_collision (disp_collision),
        .disp_rd_data   (disp_rd_data),
        .lane_cam       (lane_cam),
        .lane_disp      (lane_disp),
        .lane_valid     (lane_valid),
        .acc_enable     (acc_enable),
        .acc_restart    (acc_restart),
        .hyp_done       (hyp_done),
        .hyp_delay      (hyp_delay),
        .hyp_flip       (hyp_flip),
        .hyp_dy         (hyp_dy),
        .hyp_dx         (hyp_dx),
        .hyp_last       (hyp_last)
    );

    // ---- Lanes -------------------------------------------------------------

    wire [LANES*XY_BITS-1:0] lane_xy;
    wire [LANES*XY_BITS-1:0] lane_xx;
    wire [LANES*X_BITS-1:0]  lane_x;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            mac_lane #(
                .XY_BITS (XY_BITS),
                .X_BITS  (X_BITS)
            ) u_mac_lane (
                .clk           (clk_core),
                .scan_en       (scan_en),
                .operand_valid (lane_valid),
                .cam           (lane_cam[8*lane+7:8*lane]),
                .disp          (lane_disp[8*lane+7:8*lane]),
                .acc_enable    (acc_enable),
                .acc_restart   (acc_restart),
                .acc_xy        (lane_xy[XY_BITS*lane+XY_BITS-1:XY_BITS*lane]),
                .acc_xx        (lane_xx[XY_BITS*lane+XY_BITS-1:XY_BITS*lane]),
                .acc_x         (lane_x[X_BITS*lane+X_BITS-1:X_BITS*lane])
            );
        end
    endgenerate

    // ---- Reduction ---------------------------------------------------------

    wire        sum_valid;
    wire [27:0] sxy;
    wire [27:0] sxx;
    wire [18:0] sxl;
    wire [18:0] sxg;
    wire [2:0]  sum_delay;
    wire        sum_flip;
    wire [3:0]  sum_dy;
    wire [4:0]  sum_dx;
    wire        sum_last;

    lane_reduce #(
        .LANES   (LANES),
        .XY_BITS (XY_BITS),
        .X_BITS  (X_BITS)
    ) u_lane_reduce (
        .clk       (clk_core),
        .rst       (rst_core),
        .scan_en   (scan_en),
        .hyp_done  (hyp_done),
        .lane_xy   (lane_xy),
        .lane_xx   (lane_xx),
        .lane_x    (lane_x),
        .hyp_delay (hyp_delay),
        .hyp_flip  (hyp_flip),
        .hyp_dy    (hyp_dy),
        .hyp_dx    (hyp_dx),
        .hyp_last  (hyp_last),
        .sum_valid (sum_valid),
        .sxy       (sxy),
        .sxx       (sxx),
        .sxl       (sxl),
        .sxg       (sxg),
        .sum_delay (sum_delay),
        .sum_flip  (sum_flip),
        .sum_dy    (sum_dy),
        .sum_dx    (sum_dx),
        .sum_last  (sum_last)
    );

    // ---- Score unit --------------------------------------------------------

    wire        score_start;
    wire        score_finish;
    wire [18:0] score_syl;
    wire [18:0] score_syg;
    wire [27:0] score_syy;
    wire        best_update;
    wire        best_update_flip;
    wire [2:0]  best_update_delay;
    wire        score_done;
    wire        no_result;
    wire [2:0]  win_delay;
    wire        win_flip;
    wire [3:0]  win_dy;
    wire [4:0]  win_dx;
    wire [7:0]  q_win;
    wire [7:0]  q_run;
    wire [7:0]  q_other;
    wire [15:0] varx_floor;
    wire        region_flat;

    score_unit u_score_unit (
        .clk               (clk_core),
        .rst               (rst_core),
        .rst_port_n        (rst_core_n),
        .scan_en           (scan_en),
        .start             (score_start),
        .finish            (score_finish),
        .syl               (score_syl),
        .syg               (score_syg),
        .syy               (score_syy),
        .sum_valid         (sum_valid),
        .sxy               (sxy),
        .sxx               (sxx),
        .sxl               (sxl),
        .sxg               (sxg),
        .sum_delay         (sum_delay),
        .sum_flip          (sum_flip),
        .sum_dy            (sum_dy),
        .sum_dx            (sum_dx),
        .sum_last          (sum_last),
        .best_update       (best_update),
        .best_update_flip  (best_update_flip),
        .best_update_delay (best_update_delay),
        .done              (score_done),
        .no_result         (no_result),
        .win_delay         (win_delay),
        .win_flip          (win_flip),
        .win_dy            (win_dy),
        .win_dx            (win_dx),
        .q_win             (q_win),
        .q_run             (q_run),
        .q_other           (q_other),
        .varx_floor        (varx_floor),
        .region_flat       (region_flat)
    );

    // ---- Search control ----------------------------------------------------

    search_ctrl u_search_ctrl (
        .clk               (clk_core),
        .rst               (rst_core),
        .rst_port_n        (rst_core_n),
        .scan_en           (scan_en),
        .cfg_ctrl          (cfg_ctrl),
        .cfg_extent        (cfg_extent),
        .cfg_margin        (cfg_margin),
        .cfg_spare0        (cfg_spare0),
        .cfg_spare1        (cfg_spare1),
        .thresh_q          (thresh_q),
        .timebase          (timebase),
        .cam_wr_en         (cam_wr_en),
        .cam_wr_first      (cam_wr_first),
        .cam_wr_last       (cam_wr_last),
        .cam_frame_ts      (cam_frame_ts),
        .cam_sig           (cam_sig),
        .cam_events        (cam_events),
        .cam_write         (cam_write),
        .cam_slot          (cam_slot),
        .disp_wr_en        (disp_wr_en),
        .disp_wr_first     (disp_wr_first),
        .disp_wr_last      (disp_wr_last),
        .disp_frame_ts     (disp_frame_ts),
        .disp_sig          (disp_sig),
        .disp_events       (disp_events),
        .disp_sum_yl       (disp_sum_yl),
        .disp_sum_yg       (disp_sum_yg),
        .disp_sum_yy       (disp_sum_yy),
        .disp_write        (disp_write),
        .disp_buffer       (disp_buffer),
        .feed_start        (feed_start),
        .feed_delay_mask   (feed_delay_mask),
        .feed_newest       (feed_newest),
        .feed_flip_mask    (feed_flip_mask),
        .feed_dy_max       (feed_dy_max),
        .feed_dx_max       (feed_dx_max),
        .feed_buffer       (feed_buffer),
        .delay_done        (delay_done),
        .done_delay        (done_delay),
        .score_start       (score_start),
        .score_finish      (score_finish),
        .score_syl         (score_syl),
        .score_syg         (score_syg),
        .score_syy         (score_syy),
        .best_update       (best_update),
        .best_update_flip  (best_update_flip),
        .best_update_delay (best_update_delay),
        .score_done        (score_done),
        .no_result         (no_result),
        .win_delay         (win_delay),
        .win_flip          (win_flip),
        .win_dy            (win_dy),
        .win_dx            (win_dx),
        .q_win             (q_win),
        .q_run             (q_run),
        .q_other           (q_other),
        .varx_floor        (varx_floor),
        .region_flat       (region_flat),
        .rpt_data          (rpt_data),
        .rpt_valid         (rpt_valid),
        .verdict_valid     (verdict_valid),
        .verdict_match     (verdict_match),
        .verdict_live      (verdict_live),
        .verdict_mirror    (verdict_mirror),
        .status            (status)
    );

endmodule
