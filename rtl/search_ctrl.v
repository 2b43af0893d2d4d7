// ----------------------------------------------------------------------------
// search_ctrl.v  Slots, display buffers, search sequence and verdict
// ----------------------------------------------------------------------------

module search_ctrl (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_port_n,
    input  wire         scan_en,

    // configuration, core copy
    input  wire [15:0]  cfg_ctrl,
    input  wire [15:0]  cfg_extent,
    input  wire [15:0]  cfg_margin,
    input  wire [15:0]  cfg_spare0,
    input  wire [15:0]  cfg_spare1,
    input  wire [7:0]   thresh_q,

    output reg  [31:0]  timebase,

    // camera builder
    input  wire         cam_wr_en,
    input  wire         cam_wr_first,
    input  wire         cam_wr_last,
    input  wire [31:0]  cam_frame_ts,
    input  wire [127:0] cam_sig,
    input  wire [31:0]  cam_events,
    output wire         cam_write,
    output wire [2:0]   cam_slot,

    // display builder
    input  wire         disp_wr_en,
    input  wire         disp_wr_first,
    input  wire         disp_wr_last,
    input  wire [31:0]  disp_frame_ts,
    input  wire [127:0] disp_sig,
    input  wire [31:0]  disp_events,
    input  wire [18:0]  disp_sum_yl,
    input  wire [18:0]  disp_sum_yg,
    input  wire [27:0]  disp_sum_yy,
    output wire         disp_write,
    output wire         disp_buffer,

    // window feeder
    output reg          feed_start,
    output reg  [6:0]   feed_delay_mask,
    output reg  [2:0]   feed_newest,
    output wire [1:0]   feed_flip_mask,
    output wire [2:0]   feed_dy_max,
    output wire [3:0]   feed_dx_max,
    output wire         feed_buffer,
    input  wire         delay_done,
    input  wire [2:0]   done_delay,

    // score unit
    output reg          score_start,
    output reg          score_finish,
    output wire [18:0]  score_syl,
    output wire [18:0]  score_syg,
    output wire [27:0]  score_syy,
    input  wire         best_update,
    input  wire         best_update_flip,
    input  wire [2:0]   best_update_delay,
    input  wire         score_done,
    input  wire         no_result,
    input  wire [2:0]   win_delay,
    input  wire         win_flip,
    input  wire [3:0]   win_dy,
    input  wire [4:0]   win_dx,
    input  wire [7:0]   q_win,
    input  wire [7:0]   q_run,
    input  wire [7:0]   q_other,
    output wire [15:0]  varx_floor,
    input  wire         region_flat,

    // report record and verdict register
    output reg  [31:0]  rpt_data,
    output reg          rpt_valid,
    output reg          verdict_valid,
    output reg          verdict_match,
    output reg          verdict_live,
    output reg          verdict_mirror,

    // status words 0x20 to 0x30
    output wire [271:0] status
);

    localparam IDLE   = 2'd0;
    localparam RUN    = 2'd1;
    localparam REPORT = 2'd2;
    localparam HOLD   = 2'd3;

    // the verdict register loads this many cycles after the last result beat
    localparam VERDICT_DELAY = 4'd8;

    reg  [1:0] state;
    wire       busy = (state != IDLE);

    // ---- Timebase ----------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            timebase <= 32'd0;
        end else begin
            timebase <= timebase + 32'd1;
        end
    end

    // ========================================================================
    // Camera slots
    // ========================================================================

    reg  [2:0]  newest;
    reg  [7:0]  slot_valid;
    reg  [7:0]  pending;
    reg  [2:0]  bound_slot;
    reg         cam_dropping;
    reg  [7:0]  cam_drops;

    // A frame takes the slot after the newest complete one at its first row
    // write, unless the running search has still to read that slot.
    wire [2:0]  next_slot    = newest + 3'd1;
    wire        cam_first    = cam_wr_en & cam_wr_first;
    wire        cam_drop_now = pending[next_slot];
    wire        cam_complete = cam_write & cam_wr_last;

    assign cam_slot  = cam_first ? next_slot : bound_slot;
    assign cam_write = cam_wr_en & (cam_first ? ~cam_drop_now : ~cam_dropping);

    always @(posedge clk) begin
        if (rst) begin
            newest       <= 3'd0;
            slot_valid   <= 8'd0;
            bound_slot   <= 3'd0;
            cam_dropping <= 1'b1;
            cam_drops    <= 8'd0;
        end else begin
            if (cam_first) begin
                bound_slot   <= next_slot;
                cam_dropping <= cam_drop_now;
                if (cam_drop_now) begin
                    cam_drops <= cam_drops + {7'd0, (cam_drops != 8'hFF)};
                end else begin
                    slot_valid[next_slot] <= 1'b0;
                end
            end
            if (cam_complete) begin
                newest               <= cam_slot;
                slot_valid[cam_slot] <= 1'b1;
                cam_dropping         <= 1'b1;
            end
        end
    end

    // no camera write into a slot the search has still to read
    always @(posedge clk) begin
        if (rst_port_n && !rst) begin
            assert (!(cam_write && pending[cam_slot]));
        end
    end

    // slot timestamps and the newest camera signature
    wire         cam_clk;
    reg  [31:0]  slot_ts [0:7];
    reg  [127:0] cam_sig_kept;

    clock_gate u_cam_gate (
        .clk         (clk),
        .enable      (cam_complete | rst),
        .test_enable (scan_en),
        .gated_clk   (cam_clk)
    );

    always @(posedge cam_clk) begin
        if (rst) begin
            cam_sig_kept <= 128'd0;
        end else begin
            slot_ts[cam_slot] <= cam_frame_ts;
            cam_sig_kept      <= cam_sig;
        end
    end

    // ========================================================================
    // Display buffers
    // ========================================================================

    // Frames are written to the buffer that is not front. One that finds the
    // back buffer holding a waiting thumbnail is dropped, unless that
    // thumbnail starts its search in the same cycle.
    reg         front;
    reg         waiting;
    reg         disp_dropping;
    reg  [7:0]  disp_drops;

    wire        disp_first    = disp_wr_en & disp_wr_first;
    wire        disp_last     = disp_wr_en & disp_wr_last;
    wire        enable        = cfg_ctrl[0];
    wire        disp_drop_now = busy & waiting;
    wire        from_waiting  = (state == IDLE) & enable & waiting;
    wire        disp_drop     = disp_first ? disp_drop_now : disp_dropping;
    wire        disp_complete = disp_last & ~disp_drop;

    // The first write of a frame goes to the old front when the waiting
    // thumbnail takes over as front in that cycle.
    assign disp_buffer = ~front ^ (disp_first & from_waiting);
    assign feed_buffer = front;
    assign disp_write  = disp_wr_en & ~disp_drop;

    // a search starts on a new thumbnail, or on the waiting one
    wire        start_now = (state == IDLE) & enable & (disp_complete | waiting);

    always @(posedge clk) begin
        if (rst) begin
            front         <= 1'b0;
            waiting       <= 1'b0;
            disp_dropping <= 1'b1;
            disp_drops    <= 8'd0;
        end else begin
            if (disp_first) begin
                disp_dropping <= disp_drop_now;
            end
            if (disp_last & disp_drop) begin
                disp_drops <= disp_drops + {7'd0, (disp_drops != 8'hFF)};
            end
            if (start_now) begin
                front <= ~front;
            end
            if (start_now) begin
                waiting <= 1'b0;
            end else if (disp_complete & busy & enable) begin
                waiting <= 1'b1;
            end else if ((state == IDLE) & ~enable) begin
                waiting <= 1'b0;
            end
        end
    end

    // timestamp and region sums of the thumbnail in each buffer
    wire        buffer_clk;
    reg  [31:0] buffer_ts  [0:1];
    reg  [18:0] buffer_syl [0:1];
    reg  [18:0] buffer_syg [0:1];
    reg  [27:0] buffer_syy [0:1];

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (disp_complete),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer_ts[~front]  <= disp_frame_ts;
        buffer_syl[~front] <= disp_sum_yl;
        buffer_syg[~front] <= disp_sum_yg;
        buffer_syy[~front] <= disp_sum_yy;
    end

    assign score_syl = buffer_syl[front];
    assign score_syg = buffer_syg[front];
    assign score_syy = buffer_syy[front];

    // ========================================================================
    // Search sequence
    // ========================================================================

    // ---- Snapshot ----------------------------------------------------------

    reg  [15:0] snap_ctrl;
    reg  [15:0] snap_extent;
    reg  [15:0] snap_margin;
    reg  [15:0] snap_spare0;
    reg  [15:0] snap_spare1;
    reg  [15:0] searches;
    reg  [7:0]  search_index;

    // Extents beyond their ranges are taken at the range limit.
    wire [3:0]  dx_limit    = (cfg_extent[3:0] > 4'd8) ? 4'd8 : cfg_extent[3:0];
    wire [2:0]  dy_limit    = (cfg_extent[6:4] > 3'd4) ? 3'd4 : cfg_extent[6:4];
    wire [2:0]  delay_limit = (cfg_extent[10:8] > 3'd6) ? 3'd6 : cfg_extent[10:8];
    wire [1:0]  flip_limit  = cfg_extent[12:11];

    reg  [6:0]  delay_mask_next;
    reg  [7:0]  pending_next;
    integer     d;

    always @(*) begin
        for (d = 0; d < 7; d = d + 1) begin
            delay_mask_next[d] = slot_valid[(newest - d) & 3'd7] & (d <= delay_limit);
        end
        pending_next = 8'd0;
        for (d = 0; d < 7; d = d + 1) begin
            if (delay_mask_next[d] & (flip_limit != 2'd0)) begin
                pending_next[(newest - d) & 3'd7] = 1'b1;
            end
        end
    end

    wire        search_empty = (delay_mask_next == 7'd0) | (flip_limit == 2'd0);

    reg  [3:0]  snap_dx_max;
    reg  [2:0]  snap_dy_max;
    reg  [1:0]  snap_flip_mask;

    assign feed_flip_mask = snap_flip_mask;
    assign feed_dy_max    = snap_dy_max;
    assign feed_dx_max    = snap_dx_max;

    wire        snap_clk;

    clock_gate u_snap_gate (
        .clk         (clk),
        .enable      (start_now | rst),
        .test_enable (scan_en),
        .gated_clk   (snap_clk)
    );

    always @(posedge snap_clk) begin
        if (rst) begin
            snap_ctrl   <= 16'd0;
            snap_extent <= 16'd0;
            snap_margin <= 16'd0;
            snap_spare0 <= 16'd0;
            snap_spare1 <= 16'd0;
        end else begin
            snap_ctrl   <= cfg_ctrl;
            snap_extent <= cfg_extent;
            snap_margin <= cfg_margin;
            snap_spare0 <= cfg_spare0;
            snap_spare1 <= cfg_spare1;
        end
    end

    always @(posedge snap_clk) begin
        snap_dx_max     <= dx_limit;
        snap_dy_max     <= dy_limit;
        snap_flip_mask  <= flip_limit;
        feed_delay_mask <= delay_mask_next;
        feed_newest     <= newest;
        search_index    <= searches[7:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            searches <= 16'd0;
        end else if (start_now) begin
            searches <= searches + 16'd1;
        end
    end

    // ---- Sequence ----------------------------------------------------------

    reg  [3:0]  hold_count;
    reg         result_pending;
    reg         result_last_beat;

    always @(posedge clk) begin
        if (rst) begin
            state        <= IDLE;
            feed_start   <= 1'b0;
            score_start  <= 1'b0;
            score_finish <= 1'b0;
            pending      <= 8'd0;
            hold_count   <= 4'd0;
        end else begin
            feed_start   <= start_now & ~search_empty;
            score_start  <= start_now;
            score_finish <= start_now & search_empty;
            case (state)
                IDLE: begin
                    if (start_now) begin
                        state   <= RUN;
                        pending <= pending_next;
                    end
                end
                RUN: begin
                    if (score_done) begin
                        state   <= REPORT;
                        pending <= 8'd0;
                    end else if (delay_done) begin
                        pending[(feed_newest - done_delay) & 3'd7] <= 1'b0;
                    end
                end
                REPORT: begin
                    if (result_last_beat) begin
                        state      <= HOLD;
                        hold_count <= VERDICT_DELAY - 4'd1;
                    end
                end
                default: begin
                    hold_count <= hold_count - 4'd1;
                    if (hold_count == 4'd1) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // ---- Winner timestamps -------------------------------------------------

    // The camera timestamp of each flip's best is taken when that best
    // changes, because its slot may be refilled before the search ends.
    reg  [31:0] best_ts [0:1];

    always @(posedge clk) begin
        if (best_update) begin
            best_ts[best_update_flip] <= slot_ts[(feed_newest - best_update_delay) & 3'd7];
        end
    end

    // ========================================================================
    // Result and verdict
    // ========================================================================

    assign varx_floor = snap_spare0;

    wire [7:0]  mirror_margin = q_win - q_other;
    wire [7:0]  delay_margin  = q_win - q_run;
    wire        delay_det     = ~no_result & (delay_margin >= snap_margin[15:8]);
    wire        mirror_det    = ~no_result & (mirror_margin >= snap_margin[7:0]);
    wire        match         = (q_win != 8'd0) & (q_win >= thresh_q) & ~region_flat;
    wire [31:0] cam_ts        = no_result ? 32'd0 : best_ts[win_flip];
    wire [31:0] disp_ts       = buffer_ts[front];

    reg         result_match;
    reg         result_live;
    reg         result_mirror;
    reg         result_delay_det;
    reg         result_mirror_det;
    reg         result_none;
    reg  [12:0] result_hypothesis;
    reg  [7:0]  result_q_win;
    reg  [7:0]  result_q_run;
    reg  [7:0]  result_q_other;
    reg  [7:0]  result_thresh;
    reg  [7:0]  result_mirror_margin;
    reg  [7:0]  result_delay_margin;
    reg  [31:0] result_latency;
    reg  [31:0] result_cam_ts;
    reg  [31:0] result_disp_ts;

    always @(posedge clk) begin
        if (rst) begin
            result_match         <= 1'b0;
            result_live          <= 1'b0;
            result_mirror        <= 1'b0;
            result_delay_det     <= 1'b0;
            result_mirror_det    <= 1'b0;
            result_none          <= 1'b0;
            result_hypothesis    <= 13'd0;
            result_q_win         <= 8'd0;
            result_q_run         <= 8'd0;
            result_q_other       <= 8'd0;
            result_thresh        <= 8'd0;
            result_mirror_margin <= 8'd0;
            result_delay_margin  <= 8'd0;
            result_latency       <= 32'd0;
            result_cam_ts        <= 32'd0;
            result_disp_ts       <= 32'd0;
        end else if ((state == RUN) & score_done) begin
            result_match         <= match;
            result_live          <= delay_det ? match : verdict_live;
            result_mirror        <= mirror_det ? (match & (win_flip == snap_ctrl[1])) : verdict_mirror;
            result_delay_det     <= delay_det;
            result_mirror_det    <= mirror_det;
            result_none          <= no_result;
            result_hypothesis    <= {win_dx, win_dy, win_flip, win_delay};
            result_q_win         <= q_win;
            result_q_run         <= q_run;
            result_q_other       <= q_other;
            result_thresh        <= thresh_q;
            result_mirror_margin <= mirror_margin;
            result_delay_margin  <= delay_margin;
            result_latency       <= no_result ? 32'd0 : disp_ts - cam_ts;
            result_cam_ts        <= cam_ts;
            result_disp_ts       <= disp_ts;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            verdict_valid  <= 1'b0;
            verdict_match  <= 1'b0;
            verdict_live   <= 1'b0;
            verdict_mirror <= 1'b0;
        end else if ((state == HOLD) & (hold_count == 4'd1)) begin
            verdict_valid  <= 1'b1;
            verdict_match  <= result_match;
            verdict_live   <= result_live;
            verdict_mirror <= result_mirror;
        end
    end

    // ========================================================================
    // Report bursts
    // ========================================================================

    // A signature burst follows every completed display thumbnail, a result
    // burst every search. Neither interrupts the other, and the signature
    // goes first when both are ready together.
    localparam SIGNATURE_BEATS = 4'd9;
    localparam RESULT_BEATS    = 4'd6;

    reg         signature_pending;
    reg  [7:0]  signature_index;
    reg         signature_flip_expect;
    reg         burst_active;
    reg         burst_result;
    reg  [3:0]  beat;

    wire        signature_ready = signature_pending | disp_last;
    wire        result_ready    = result_pending | ((state == RUN) & score_done);
    wire        burst_begin     = ~burst_active & (signature_ready | result_ready);
    wire        begin_result    = ~signature_ready;
    wire [3:0]  burst_length    = burst_result ? RESULT_BEATS : SIGNATURE_BEATS;
    wire        burst_end       = burst_active & (beat == burst_length - 4'd1);

    always @(posedge clk) begin
        if (rst) begin
            signature_pending <= 1'b0;
            result_pending    <= 1'b0;
            burst_active      <= 1'b0;
            burst_result      <= 1'b0;
            beat              <= 4'd0;
            result_last_beat  <= 1'b0;
        end else begin
            if (burst_begin & ~begin_result) begin
                signature_pending <= 1'b0;
            end else if (disp_last) begin
                signature_pending <= 1'b1;
            end
            if (burst_begin & begin_result) begin
                result_pending <= 1'b0;
            end else if ((state == RUN) & score_done) begin
                result_pending <= 1'b1;
            end
            if (burst_begin) begin
                burst_active <= 1'b1;
                burst_result <= begin_result;
                beat         <= 4'd0;
            end else if (burst_end) begin
                burst_active <= 1'b0;
            end else if (burst_active) begin
                beat <= beat + 4'd1;
            end
            result_last_beat <= burst_end & burst_result;
        end
    end

    always @(posedge clk) begin
        if (disp_last) begin
            signature_index       <= searches[7:0];
            signature_flip_expect <= cfg_ctrl[1];
        end
    end

    // A camera frame can complete while the burst is out, so its camera
    // beats send a copy taken as the burst starts.
    reg  [127:0] cam_sig_sent;

    always @(posedge clk) begin
        if (rst) begin
            cam_sig_sent <= 128'd0;
        end else if (burst_begin & ~begin_result) begin
            cam_sig_sent <= cam_sig_kept;
        end
    end

    // ---- Beat contents -----------------------------------------------------

    reg  [31:0] beat_data;

    always @(*) begin
        beat_data = 32'd0;
        if (burst_result) begin
            case (beat)
                4'd0: begin
                    beat_data = {4'hB, 4'h0, search_index, 10'd0, result_none, result_mirror_det,
                                 result_delay_det, result_mirror, result_live, result_match};
                end
                4'd1: begin
                    beat_data = {result_q_run, result_q_win, 3'd0, result_hypothesis};
                end
                4'd2: begin
                    beat_data = {result_delay_margin, result_mirror_margin, result_thresh, result_q_other};
                end
                4'd3: begin
                    beat_data = result_latency;
                end
                4'd4: begin
                    beat_data = result_disp_ts;
                end
                default: begin
                    beat_data = result_cam_ts;
                end
            endcase
        end else begin
            case (beat)
                4'd0: begin
                    beat_data = {4'hA, 4'h0, signature_index, 15'd0, signature_flip_expect};
                end
                4'd1: begin
                    beat_data = disp_sig[31:0];
                end
                4'd2: begin
                    beat_data = disp_sig[63:32];
                end
                4'd3: begin
                    beat_data = disp_sig[95:64];
                end
                4'd4: begin
                    beat_data = disp_sig[127:96];
                end
                4'd5: begin
                    beat_data = cam_sig_sent[31:0];
                end
                4'd6: begin
                    beat_data = cam_sig_sent[63:32];
                end
                4'd7: begin
                    beat_data = cam_sig_sent[95:64];
                end
                default: begin
                    beat_data = cam_sig_sent[127:96];
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            rpt_valid <= 1'b0;
            rpt_data  <= 32'd0;
        end else begin
            rpt_valid <= burst_active;
            rpt_data  <= burst_active ? beat_data : 32'd0;
        end
    end

    // ========================================================================
    // Status words
    // ========================================================================

    wire [15:0] status_word [0:16];

    assign status_word[0]  = {4'd0, waiting, newest, result_none, result_mirror_det, result_delay_det,
                              verdict_mirror, verdict_live, verdict_match, verdict_valid, busy};
    assign status_word[1]  = {3'd0, result_hypothesis};
    assign status_word[2]  = {result_q_run, result_q_win};
    assign status_word[3]  = {result_thresh, result_q_other};
    assign status_word[4]  = result_latency[15:0];
    assign status_word[5]  = result_latency[31:16];
    assign status_word[6]  = cam_events[15:0];
    assign status_word[7]  = cam_events[31:16];
    assign status_word[8]  = disp_events[15:0];
    assign status_word[9]  = disp_events[31:16];
    assign status_word[10] = {disp_drops, cam_drops};
    assign status_word[11] = searches;
    assign status_word[12] = snap_ctrl;
    assign status_word[13] = snap_extent;
    assign status_word[14] = snap_margin;
    assign status_word[15] = snap_spare0;
    assign status_word[16] = snap_spare1;

    genvar k;
    generate
        for (k = 0; k < 17; k = k + 1) begin : g_status
            assign status[16*k+15:16*k] = status_word[k];
        end
    endgenerate

endmodule
