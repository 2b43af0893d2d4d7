// ----------------------------------------------------------------------------
// thumb_decimator.v  Luma stream to 64 x 32 thumbnail rows
// ----------------------------------------------------------------------------

module thumb_decimator (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // registered luma beats, two pixels each
    input  wire         in_valid,
    input  wire [7:0]   in_luma_even,
    input  wire [7:0]   in_luma_odd,
    input  wire         in_last,
    input  wire         in_user,

    // frame configuration, taken at each start of frame
    input  wire [11:0]  cfg_width,
    input  wire [11:0]  cfg_height,
    input  wire [15:0]  cfg_recip_ss,
    input  wire [15:0]  cfg_recip_sl,
    input  wire [15:0]  cfg_recip_ls,
    input  wire [15:0]  cfg_recip_ll,
    input  wire [3:0]   cfg_recip_shift,
    input  wire [31:0]  timebase,

    // thumbnail words
    output reg          wr_en,
    output reg  [4:0]   wr_row,
    output reg  [3:0]   wr_word,
    output reg  [63:0]  wr_data,
    output reg          wr_first,
    output reg          wr_last,
    output reg  [31:0]  frame_ts,
    output reg  [127:0] sig,
    output wire [31:0]  events,

    // scaled pixels, even and odd column, one cycle ahead of the words
    output wire [1:0]   pix_valid,
    output wire [4:0]   pix_row,
    output wire [5:0]   pix_col_even,
    output wire [5:0]   pix_col_odd,
    output wire [7:0]   pix_luma_even,
    output wire [7:0]   pix_grad_even,
    output wire [7:0]   pix_luma_odd,
    output wire [7:0]   pix_grad_odd
);

    reg         running;

    // ------------------------------------------------------------------------
    // Frame constants
    // ------------------------------------------------------------------------

    // Out-of-range sizes are raised to the smallest frame and the width is
    // made even, so that the column and row steps never skip a bin.
    wire [11:0] cfg_w = (cfg_width[11:6] == 6'd0) ? 12'd64 : {cfg_width[11:1], 1'b0};
    wire [11:0] cfg_h = (cfg_height[11:5] == 7'd0) ? 12'd32 : cfg_height;

    // ready for the first beat of the next frame; W - 128 and H - 64 may be
    // negative and are kept in two's complement
    reg  [10:0] next_beats;
    reg  [11:0] next_col_first;
    reg  [12:0] next_col_one;
    reg  [12:0] next_col_two;
    reg  [4:0]  next_col_frac;
    reg  [11:0] next_row_step;
    reg  [12:0] next_row_one;
    reg  [12:0] next_row_two;
    reg  [4:0]  next_row_frac;
    reg  [63:0] next_recip;
    reg  [3:0]  next_shift;

    always @(posedge clk) begin
        next_beats     <= cfg_w[11:1] - 11'd1;
        next_col_first <= cfg_w - 12'd64;
        next_col_one   <= {1'b0, cfg_w} - 13'd128;
        next_col_two   <= {cfg_w, 1'b0} - 13'd128;
        next_col_frac  <= cfg_w[5:1];
        next_row_step  <= cfg_h - 12'd32;
        next_row_one   <= {1'b0, cfg_h} - 13'd64;
        next_row_two   <= {cfg_h, 1'b0} - 13'd64;
        next_row_frac  <= cfg_h[4:0];
        next_recip     <= {cfg_recip_ll, cfg_recip_ls, cfg_recip_sl, cfg_recip_ss};
        next_shift     <= cfg_recip_shift;
    end

    // ------------------------------------------------------------------------
    // Gradient stage
    // ------------------------------------------------------------------------

    reg         beat_valid;
    reg  [7:0]  beat_luma_even;
    reg  [7:0]  beat_luma_odd;
    reg  [7:0]  beat_grad_even;
    reg  [7:0]  beat_grad_odd;
    reg         beat_last;
    reg         beat_user;
    reg  [7:0]  previous_luma;
    reg         line_start;

    wire [8:0]  even_step   = {1'b0, in_luma_even} - {1'b0, previous_luma};
    wire [8:0]  odd_step    = {1'b0, in_luma_odd} - {1'b0, in_luma_even};
    wire [7:0]  even_change = even_step[8] ? (~even_step[7:0] + 8'd1) : even_step[7:0];
    wire [7:0]  odd_change  = odd_step[8] ? (~odd_step[7:0] + 8'd1) : odd_step[7:0];

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            line_start <= 1'b1;
        end else begin
            beat_valid <= in_valid;
            if (in_valid) begin
                line_start <= in_last;
            end
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            beat_luma_even <= in_luma_even;
            beat_luma_odd  <= in_luma_odd;
            beat_grad_even <= (in_user || line_start) ? 8'd0 : even_change;
            beat_grad_odd  <= odd_change;
            beat_last      <= in_last;
            beat_user      <= in_user;
            previous_luma  <= in_luma_odd;
        end
    end

    // ------------------------------------------------------------------------
    // Column and row tracker
    // ------------------------------------------------------------------------

    // Pixel x falls in column bin floor(64x/W). col_rem holds 64x mod W; a
    // pixel adds 64 and moves to the next bin on reaching W. The compares use
    // W less 64 and 128, set at the start of frame, to keep adders out of the
    // loop. A bin is long when it holds one pixel more than W/64, which is the
    // carry of col_phase plus (W mod 64)/2, where col_phase starts at 31 and
    // takes that sum mod 32 at each bin. Rows work the same way in steps of 32
    // lines of H, with row_phase and H mod 32.

    reg  [6:0]  col_bin;
    reg  [11:0] col_rem;
    reg  [4:0]  col_phase;
    reg  [10:0] col_left;
    reg         col_full;
    reg  [13:0] part_luma;
    reg  [13:0] part_grad;
    reg         col_over;

    reg  [5:0]  row_index;
    reg  [11:0] row_rem;
    reg         row_last;
    reg         row_fresh;
    reg  [4:0]  row_phase;
    reg         row_long;

    reg  [10:0] frame_beats;
    reg  [11:0] frame_col_first;
    reg  [12:0] frame_col_one;
    reg  [12:0] frame_col_two;
    reg  [4:0]  frame_col_frac;
    reg  [11:0] frame_row_step;
    reg  [12:0] frame_row_one;
    reg  [12:0] frame_row_two;
    reg  [4:0]  frame_row_frac;
    reg  [63:0] frame_recip;
    reg  [3:0]  frame_shift;
    reg  [31:0] frame_start_ts;

    reg  [7:0]  count_early;
    reg  [7:0]  count_long;
    reg  [7:0]  count_short;
    reg  [7:0]  count_extra;

    reg         flush_active;

    wire        start    = beat_valid && beat_user;
    wire        framed   = beat_valid && (start || running);

    // constants and state seen by this beat, a start of frame begins afresh
    wire [10:0] use_beats     = start ? next_beats : frame_beats;
    wire [11:0] use_col_first = start ? next_col_first : frame_col_first;
    wire [12:0] use_col_one   = start ? next_col_one : frame_col_one;
    wire [12:0] use_col_two   = start ? next_col_two : frame_col_two;
    wire [4:0]  use_col_frac  = start ? next_col_frac : frame_col_frac;
    wire [11:0] use_row_step  = start ? next_row_step : frame_row_step;
    wire [12:0] use_row_one   = start ? next_row_one : frame_row_one;
    wire [12:0] use_row_two   = start ? next_row_two : frame_row_two;
    wire [4:0]  use_row_frac  = start ? next_row_frac : frame_row_frac;
    wire [63:0] use_recip     = start ? next_recip : frame_recip;
    wire [3:0]  use_shift     = start ? next_shift : frame_shift;

    wire [6:0]  cur_bin       = start ? 7'd0 : col_bin;
    wire [11:0] cur_rem       = start ? 12'd0 : col_rem;
    wire [4:0]  cur_phase     = start ? 5'd31 : col_phase;
    wire [10:0] cur_left      = start ? next_beats : col_left;
    wire [13:0] cur_luma      = start ? 14'd0 : part_luma;
    wire [13:0] cur_grad      = start ? 14'd0 : part_grad;
    wire        cur_over      = start ? 1'b0 : col_over;
    wire [5:0]  cur_row       = start ? 6'd0 : row_index;
    wire [11:0] cur_row_rem   = start ? 12'd0 : row_rem;
    wire        cur_row_last  = start ? (next_row_step == 12'd0) : row_last;
    wire        cur_row_fresh = start || row_fresh;
    wire [4:0]  cur_row_phase = start ? 5'd31 : row_phase;
    wire        cur_row_long  = start ? (next_row_frac != 5'd0) : row_long;

    // While a bin row is completed after a short last line, only the first
    // line of the next bin row can be taken, and only if it does not end
    // that row too. Any other beat would need an accumulator read port or
    // the scaling, so it abandons the frame.
    wire        overrun       = framed && flush_active && (cur_row_last || !cur_row_fresh);
    wire        kept          = framed && !overrun;

    // column steps for the two pixels of the beat
    wire [12:0] rem_wide     = {1'b0, cur_rem};
    wire        ends_even    = (cur_rem >= use_col_first);
    wire        reach_one    = use_col_one[12] || (rem_wide >= use_col_one);
    wire        reach_two    = (rem_wide >= use_col_two);
    wire        ends_odd     = reach_two || (reach_one && !ends_even);
    wire [12:0] rem_next     = reach_two ? (rem_wide - use_col_two) :
                               reach_one ? (rem_wide - use_col_one) : (rem_wide + 13'd128);

    wire [5:0]  phase_one    = {1'b0, cur_phase} + {1'b0, use_col_frac};
    wire [5:0]  phase_two    = {1'b0, phase_one[4:0]} + {1'b0, use_col_frac};
    wire        long_here    = phase_one[5];
    wire        long_next    = phase_two[5];

    wire [13:0] luma_to_even = cur_luma + {6'd0, beat_luma_even};
    wire [13:0] luma_to_odd  = cur_luma + {6'd0, beat_luma_even} + {6'd0, beat_luma_odd};
    wire [13:0] grad_to_even = cur_grad + {6'd0, beat_grad_even};
    wire [13:0] grad_to_odd  = cur_grad + {6'd0, beat_grad_even} + {6'd0, beat_grad_odd};

    // The beat with pixel W-1 closes bin 63 only if it carries tlast, so that
    // a frame never completes before the tlast of its last line. Otherwise
    // the bin stays open and closes at the tlast that ends the long line.
    wire        beyond       = !start && col_full;
    wire        in_line      = kept && !beyond;
    wire        completes    = !start && (col_left == 11'd0);
    wire        holds_last   = completes && !beat_last;
    wire        ends_bin     = ends_odd && !holds_last;
    wire [6:0]  bin_after    = cur_bin + {6'd0, ends_even} + {6'd0, ends_bin};

    // A short line ends its bin now. When it is the last line of a bin row,
    // the bins it did not reach, from flush_first on, are completed
    // alongside the next line. flush_first is 64 when there are none.
    wire        short_line   = in_line && beat_last && !completes;
    wire        enter_flush  = short_line && cur_row_last;
    wire [6:0]  flush_first  = cur_bin + {6'd0, ends_even} + 7'd1;
    wire        line_done    = kept && beat_last;
    wire        frame_done   = line_done && cur_row_last && (cur_row == 6'd31);
    wire        long_first   = kept && beyond && !cur_over;

    // events: bin completions and the partial bin at a short tlast
    wire        second_step  = in_line && ends_even;
    wire        first_valid  = in_line && ends_even;
    wire        second_valid = kept && ((in_line && ends_bin) || beat_last);
    wire [5:0]  first_bin    = cur_bin[5:0];
    wire [5:0]  second_bin   = cur_bin[5:0] + {5'd0, second_step};
    wire [13:0] first_luma   = luma_to_even;
    wire [13:0] first_grad   = grad_to_even;
    wire [13:0] second_luma  = beyond ? cur_luma : ends_even ? {6'd0, beat_luma_odd} : luma_to_odd;
    wire [13:0] second_grad  = beyond ? cur_grad : ends_even ? {6'd0, beat_grad_odd} : grad_to_odd;
    wire        first_long   = long_here;
    wire        second_long  = second_step ? long_next : long_here;
    wire [15:0] first_recip  = use_recip[{cur_row_long, first_long, 4'd0} +: 16];
    wire [15:0] second_recip = use_recip[{cur_row_long, second_long, 4'd0} +: 16];

    // next row state
    wire [12:0] row_rem_wide  = {1'b0, cur_row_rem};
    wire [11:0] row_rem_next  = cur_row_last ? (cur_row_rem - use_row_step) : (cur_row_rem + 12'd32);
    wire        row_last_next = cur_row_last ? (row_rem_wide >= use_row_two) :
                                               (use_row_one[12] || (row_rem_wide >= use_row_one));
    wire [5:0]  row_phase_one = {1'b0, cur_row_phase} + {1'b0, use_row_frac};
    wire [5:0]  row_phase_two = {1'b0, row_phase_one[4:0]} + {1'b0, use_row_frac};

    always @(posedge clk) begin
        if (rst) begin
            running     <= 1'b0;
            count_early <= 8'd0;
            count_long  <= 8'd0;
            count_short <= 8'd0;
            count_extra <= 8'd0;
        end else begin
            if (start && running && (count_early != 8'hFF)) begin
                count_early <= count_early + 8'd1;
            end
            if (long_first && (count_long != 8'hFF)) begin
                count_long <= count_long + 8'd1;
            end
            if (short_line && (count_short != 8'hFF)) begin
                count_short <= count_short + 8'd1;
            end
            if (beat_valid && !framed && beat_last && (count_extra != 8'hFF)) begin
                count_extra <= count_extra + 8'd1;
            end

            if (start) begin
                running <= 1'b1;
            end
            if (frame_done || overrun) begin
                running <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            frame_beats     <= next_beats;
            frame_col_first <= next_col_first;
            frame_col_one   <= next_col_one;
            frame_col_two   <= next_col_two;
            frame_col_frac  <= next_col_frac;
            frame_row_step  <= next_row_step;
            frame_row_one   <= next_row_one;
            frame_row_two   <= next_row_two;
            frame_row_frac  <= next_row_frac;
            frame_recip     <= next_recip;
            frame_shift     <= next_shift;
            frame_start_ts  <= timebase;
        end

        if (in_line) begin
            col_bin   <= bin_after;
            col_rem   <= rem_next[11:0];
            col_phase <= (ends_even && ends_bin) ? phase_two[4:0] :
                         (ends_even || ends_bin) ? phase_one[4:0] : cur_phase;
            col_left  <= cur_left - 11'd1;
            col_full  <= holds_last;
            part_luma <= ends_bin ? 14'd0 : second_luma;
            part_grad <= ends_bin ? 14'd0 : second_grad;
            col_over  <= 1'b0;
        end else if (kept) begin
            col_over <= 1'b1;
        end

        if (start) begin
            row_index <= cur_row;
            row_rem   <= cur_row_rem;
            row_last  <= cur_row_last;
            row_fresh <= 1'b1;
            row_phase <= cur_row_phase;
            row_long  <= cur_row_long;
        end

        if (line_done) begin
            col_bin   <= 7'd0;
            col_rem   <= 12'd0;
            col_phase <= 5'd31;
            col_left  <= use_beats;
            col_full  <= 1'b0;
            part_luma <= 14'd0;
            part_grad <= 14'd0;
            col_over  <= 1'b0;
            row_index <= cur_row + {5'd0, cur_row_last};
            row_rem   <= row_rem_next;
            row_last  <= row_last_next;
            row_fresh <= cur_row_last;
            if (cur_row_last) begin
                row_phase <= row_phase_one[4:0];
                row_long  <= row_phase_two[5];
            end
        end
    end

    assign events = {count_extra, count_short, count_long, count_early};

    // ------------------------------------------------------------------------
    // Row completion after a short line
    // ------------------------------------------------------------------------

    // Two bins a cycle from flush_first to 63, with the row's reciprocals and
    // shift kept, because a new frame may start meanwhile.

    reg         flush_started;
    reg  [5:0]  flush_bin;
    reg  [4:0]  flush_phase;
    reg  [4:0]  flush_frac;
    reg  [4:0]  flush_row;
    reg  [3:0]  flush_shift;
    reg  [15:0] flush_recip_short;
    reg  [15:0] flush_recip_long;

    wire [5:0]  flush_phase_one = {1'b0, flush_phase} + {1'b0, flush_frac};
    wire [5:0]  flush_phase_two = {1'b0, flush_phase_one[4:0]} + {1'b0, flush_frac};
    wire        flush_final     = (flush_bin[5:1] == 5'd31);

    always @(posedge clk) begin
        if (rst) begin
            flush_active  <= 1'b0;
            flush_started <= 1'b0;
        end else begin
            flush_started <= enter_flush;
            if (enter_flush) begin
                flush_active <= !flush_first[6];
            end else if (flush_final) begin
                flush_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (enter_flush) begin
            flush_bin         <= flush_first[5:0];
            flush_phase       <= ends_even ? phase_two[4:0] : phase_one[4:0];
            flush_frac        <= use_col_frac;
            flush_row         <= cur_row[4:0];
            flush_shift       <= use_shift;
            flush_recip_short <= use_recip[{cur_row_long, 1'b0, 4'd0} +: 16];
            flush_recip_long  <= use_recip[{cur_row_long, 1'b1, 4'd0} +: 16];
        end else if (flush_active) begin
            flush_bin   <= flush_bin + 6'd2;
            flush_phase <= flush_phase_two[4:0];
        end
    end

    // bins flush_bin and flush_bin + 1 by column parity
    reg         flush_even_valid;
    reg         flush_odd_valid;
    reg  [4:0]  flush_even_index;
    reg  [4:0]  flush_odd_index;
    reg         flush_even_long;
    reg         flush_odd_long;

    always @(posedge clk) begin
        if (rst) begin
            flush_even_valid <= 1'b0;
            flush_odd_valid  <= 1'b0;
        end else begin
            flush_even_valid <= flush_active && (flush_bin != 6'd63);
            flush_odd_valid  <= flush_active;
        end
    end

    always @(posedge clk) begin
        if (flush_active) begin
            flush_even_index <= flush_bin[5:1] + {4'd0, flush_bin[0]};
            flush_odd_index  <= flush_bin[5:1];
            flush_even_long  <= flush_bin[0] ? flush_phase_two[5] : flush_phase_one[5];
            flush_odd_long   <= flush_bin[0] ? flush_phase_one[5] : flush_phase_two[5];
        end
    end

    // ------------------------------------------------------------------------
    // Events by column parity
    // ------------------------------------------------------------------------

    reg         event_sof;
    reg         event_last;
    reg  [4:0]  event_row;
    reg  [3:0]  event_shift;
    reg         even_valid;
    reg  [4:0]  even_index;
    reg  [13:0] even_luma;
    reg  [13:0] even_grad;
    reg  [15:0] even_recip;
    reg         odd_valid;
    reg  [4:0]  odd_index;
    reg  [13:0] odd_luma;
    reg  [13:0] odd_grad;
    reg  [15:0] odd_recip;

    wire        even_is_first = first_valid && !first_bin[0];
    wire        odd_is_first  = first_valid && first_bin[0];
    wire        even_fires    = even_is_first || (second_valid && !second_bin[0]);
    wire        odd_fires     = odd_is_first || (second_valid && second_bin[0]);

    always @(posedge clk) begin
        if (rst) begin
            event_sof  <= 1'b0;
            even_valid <= 1'b0;
            odd_valid  <= 1'b0;
        end else begin
            event_sof  <= start;
            even_valid <= even_fires;
            odd_valid  <= odd_fires;
        end
    end

    always @(posedge clk) begin
        if (even_fires || odd_fires) begin
            event_last  <= cur_row_last;
            event_row   <= cur_row[4:0];
            event_shift <= use_shift;
        end
        if (even_fires) begin
            even_index <= even_is_first ? first_bin[5:1] : second_bin[5:1];
            even_luma  <= even_is_first ? first_luma : second_luma;
            even_grad  <= even_is_first ? first_grad : second_grad;
            even_recip <= even_is_first ? first_recip : second_recip;
        end
        if (odd_fires) begin
            odd_index <= odd_is_first ? first_bin[5:1] : second_bin[5:1];
            odd_luma  <= odd_is_first ? first_luma : second_luma;
            odd_grad  <= odd_is_first ? first_grad : second_grad;
            odd_recip <= odd_is_first ? first_recip : second_recip;
        end
    end

    // ------------------------------------------------------------------------
    // Bin accumulators
    // ------------------------------------------------------------------------

    // Sums of the bin row in progress, 21 bits for 64 x 128 pixels of 255.
    // Each entry has its own clock gate and no reset, and a used bit tells
    // whether it holds a sum of the current row. While a row completes, its
    // bins take the read port of each parity. The tracker's events then
    // belong to the first line of a row, which adds to no stored sum.

    reg  [31:0]   even_used;
    reg  [31:0]   odd_used;
    wire [1343:0] even_flat;
    wire [1343:0] odd_flat;

    wire [4:0]    even_read     = flush_even_valid ? flush_even_index : even_index;
    wire [4:0]    odd_read      = flush_odd_valid ? flush_odd_index : odd_index;
    wire [41:0]   even_stored   = even_flat[42*even_read +: 42];
    wire [41:0]   odd_stored    = odd_flat[42*odd_read +: 42];
    wire          even_held     = even_used[even_index] && !event_sof && !flush_even_valid;
    wire          odd_held      = odd_used[odd_index] && !event_sof && !flush_odd_valid;
    wire          even_finished = even_used[flush_even_index];
    wire          odd_finished  = odd_used[flush_odd_index];
    wire [20:0]   even_luma_sum = (even_held ? even_stored[20:0] : 21'd0) + {7'd0, even_luma};
    wire [20:0]   even_grad_sum = (even_held ? even_stored[41:21] : 21'd0) + {7'd0, even_grad};
    wire [20:0]   odd_luma_sum  = (odd_held ? odd_stored[20:0] : 21'd0) + {7'd0, odd_luma};
    wire [20:0]   odd_grad_sum  = (odd_held ? odd_stored[41:21] : 21'd0) + {7'd0, odd_grad};
    wire          even_store    = even_valid && !event_last;
    wire          odd_store     = odd_valid && !event_last;

    genvar entry;

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_bins
            wire       even_clk;
            wire       odd_clk;
            reg [41:0] even_sum;
            reg [41:0] odd_sum;

            clock_gate u_even_gate (
                .clk         (clk),
                .enable      (even_store && (even_index == entry)),
                .test_enable (scan_en),
                .gated_clk   (even_clk)
            );

            clock_gate u_odd_gate (
                .clk         (clk),
                .enable      (odd_store && (odd_index == entry)),
                .test_enable (scan_en),
                .gated_clk   (odd_clk)
            );

            always @(posedge even_clk) begin
                even_sum <= {even_grad_sum, even_luma_sum};
            end

            always @(posedge odd_clk) begin
                odd_sum <= {odd_grad_sum, odd_luma_sum};
            end

            assign even_flat[42*entry +: 42] = even_sum;
            assign odd_flat[42*entry +: 42]  = odd_sum;
        end
    endgenerate

    // A start of frame clears the used bits, except those of a row that is
    // still being completed for the previous frame.
    reg  [31:0] even_keep;
    reg  [31:0] odd_keep;
    reg  [31:0] even_used_next;
    reg  [31:0] odd_used_next;
    integer     index;

    always @(*) begin
        for (index = 0; index < 32; index = index + 1) begin
            even_keep[index] = flush_active && !flush_started && (2 * index >= flush_bin);
            odd_keep[index]  = flush_active && !flush_started && (2 * index + 1 >= flush_bin);
        end
        even_used_next = event_sof ? (even_used & even_keep) : even_used;
        odd_used_next  = event_sof ? (odd_used & odd_keep) : odd_used;
        if (flush_even_valid) begin
            even_used_next[flush_even_index] = 1'b0;
        end
        if (flush_odd_valid) begin
            odd_used_next[flush_odd_index] = 1'b0;
        end
        if (even_valid) begin
            even_used_next[even_index] = !event_last;
        end
        if (odd_valid) begin
            odd_used_next[odd_index] = !event_last;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            even_used <= 32'd0;
            odd_used  <= 32'd0;
        end else begin
            even_used <= even_used_next;
            odd_used  <= odd_used_next;
        end
    end

    // ------------------------------------------------------------------------
    // Reciprocal scaling
    // ------------------------------------------------------------------------

    // v = min(255, (S * R + 2^(k-1)) >> k) with k = 16 + shift, in three
    // stages: the products of S with each byte of R, their sum, then the
    // shift, rounding and saturation. The sum keeps bits 36:15 only, because
    // k - 1 is at least 15 and (P + 2^(k-1)) >> k equals ((P >> (k-1)) + 1) >> 1.

    reg         scale_even_valid;
    reg         scale_odd_valid;
    reg  [4:0]  scale_row;
    reg  [3:0]  scale_shift;
    reg  [4:0]  scale_even_index;
    reg  [4:0]  scale_odd_index;
    reg  [20:0] scale_even_luma;
    reg  [20:0] scale_even_grad;
    reg  [20:0] scale_odd_luma;
    reg  [20:0] scale_odd_grad;
    reg  [15:0] scale_even_recip;
    reg  [15:0] scale_odd_recip;

    wire        even_done = flush_even_valid || (even_valid && event_last);
    wire        odd_done  = flush_odd_valid || (odd_valid && event_last);

    always @(posedge clk) begin
        if (rst) begin
            scale_even_valid <= 1'b0;
            scale_odd_valid  <= 1'b0;
        end else begin
            scale_even_valid <= even_done;
            scale_odd_valid  <= odd_done;
        end
    end

    always @(posedge clk) begin
        if (flush_even_valid || flush_odd_valid) begin
            scale_row   <= flush_row;
            scale_shift <= flush_shift;
        end else if ((even_valid || odd_valid) && event_last) begin
            scale_row   <= event_row;
            scale_shift <= event_shift;
        end
        if (flush_even_valid) begin
            scale_even_index <= flush_even_index;
            scale_even_luma  <= even_finished ? even_stored[20:0] : 21'd0;
            scale_even_grad  <= even_finished ? even_stored[41:21] : 21'd0;
            scale_even_recip <= flush_even_long ? flush_recip_long : flush_recip_short;
        end else if (even_valid && event_last) begin
            scale_even_index <= even_index;
            scale_even_luma  <= even_luma_sum;
            scale_even_grad  <= even_grad_sum;
            scale_even_recip <= even_recip;
        end
        if (flush_odd_valid) begin
            scale_odd_index <= flush_odd_index;
            scale_odd_luma  <= odd_finished ? odd_stored[20:0] : 21'd0;
            scale_odd_grad  <= odd_finished ? odd_stored[41:21] : 21'd0;
            scale_odd_recip <= flush_odd_long ? flush_recip_long : flush_recip_short;
        end else if (odd_valid && event_last) begin
            scale_odd_index <= odd_index;
            scale_odd_luma  <= odd_luma_sum;
            scale_odd_grad  <= odd_grad_sum;
            scale_odd_recip <= odd_recip;
        end
    end

    function [57:0] byte_products;
        input [20:0] sum;
        input [15:0] recip;
        reg   [28:0] low;
        reg   [28:0] high;
        begin
            low  = sum * recip[7:0];
            high = sum * recip[15:8];
            byte_products = {high, low};
        end
    endfunction

    function [21:0] product_top;
        input [57:0] parts;
        reg   [36:0] total;
        begin
            total       = {8'd0, parts[28:0]} + {parts[57:29], 8'd0};
            product_top = total[36:15];
        end
    endfunction

    function [7:0] scaled;
        input [21:0] top;
        input [3:0]  shift;
        reg   [21:0] shifted;
        reg   [9:0]  rounded;
        begin
            shifted = top >> shift;
            rounded = {1'b0, shifted[8:0]} + 10'd1;
            scaled  = ((shifted[21:9] != 13'd0) || rounded[9]) ? 8'hFF : rounded[8:1];
        end
    endfunction

    reg         product_even_valid;
    reg         product_odd_valid;
    reg  [4:0]  product_row;
    reg  [3:0]  product_shift;
    reg  [4:0]  product_even_index;
    reg  [4:0]  product_odd_index;
    reg  [57:0] product_even_luma;
    reg  [57:0] product_even_grad;
    reg  [57:0] product_odd_luma;
    reg  [57:0] product_odd_grad;

    always @(posedge clk) begin
        if (rst) begin
            product_even_valid <= 1'b0;
            product_odd_valid  <= 1'b0;
        end else begin
            product_even_valid <= scale_even_valid;
            product_odd_valid  <= scale_odd_valid;
        end
    end

    always @(posedge clk) begin
        if (scale_even_valid || scale_odd_valid) begin
            product_row   <= scale_row;
            product_shift <= scale_shift;
        end
        if (scale_even_valid) begin
            product_even_index <= scale_even_index;
            product_even_luma  <= byte_products(scale_even_luma, scale_even_recip);
            product_even_grad  <= byte_products(scale_even_grad, scale_even_recip);
        end
        if (scale_odd_valid) begin
            product_odd_index <= scale_odd_index;
            product_odd_luma  <= byte_products(scale_odd_luma, scale_odd_recip);
            product_odd_grad  <= byte_products(scale_odd_grad, scale_odd_recip);
        end
    end

    reg         total_even_valid;
    reg         total_odd_valid;
    reg  [4:0]  total_row;
    reg  [3:0]  total_shift;
    reg  [4:0]  total_even_index;
    reg  [4:0]  total_odd_index;
    reg  [21:0] total_even_luma;
    reg  [21:0] total_even_grad;
    reg  [21:0] total_odd_luma;
    reg  [21:0] total_odd_grad;

    always @(posedge clk) begin
        if (rst) begin
            total_even_valid <= 1'b0;
            total_odd_valid  <= 1'b0;
        end else begin
            total_even_valid <= product_even_valid;
            total_odd_valid  <= product_odd_valid;
        end
    end

    always @(posedge clk) begin
        if (product_even_valid || product_odd_valid) begin
            total_row   <= product_row;
            total_shift <= product_shift;
        end
        if (product_even_valid) begin
            total_even_index <= product_even_index;
            total_even_luma  <= product_top(product_even_luma);
            total_even_grad  <= product_top(product_even_grad);
        end
        if (product_odd_valid) begin
            total_odd_index <= product_odd_index;
            total_odd_luma  <= product_top(product_odd_luma);
            total_odd_grad  <= product_top(product_odd_grad);
        end
    end

    reg         pixel_even_valid;
    reg         pixel_odd_valid;
    reg  [4:0]  pixel_row;
    reg  [4:0]  pixel_even_index;
    reg  [4:0]  pixel_odd_index;
    reg  [7:0]  pixel_even_luma;
    reg  [7:0]  pixel_even_grad;
    reg  [7:0]  pixel_odd_luma;
    reg  [7:0]  pixel_odd_grad;

    always @(posedge clk) begin
        if (rst) begin
            pixel_even_valid <= 1'b0;
            pixel_odd_valid  <= 1'b0;
        end else begin
            pixel_even_valid <= total_even_valid;
            pixel_odd_valid  <= total_odd_valid;
        end
    end

    always @(posedge clk) begin
        if (total_even_valid || total_odd_valid) begin
            pixel_row <= total_row;
        end
        if (total_even_valid) begin
            pixel_even_index <= total_even_index;
            pixel_even_luma  <= scaled(total_even_luma, total_shift);
            pixel_even_grad  <= scaled(total_even_grad, total_shift);
        end
        if (total_odd_valid) begin
            pixel_odd_index <= total_odd_index;
            pixel_odd_luma  <= scaled(total_odd_luma, total_shift);
            pixel_odd_grad  <= scaled(total_odd_grad, total_shift);
        end
    end

    assign pix_valid     = {pixel_odd_valid, pixel_even_valid};
    assign pix_row       = pixel_row;
    assign pix_col_even  = {pixel_even_index, 1'b0};
    assign pix_col_odd   = {pixel_odd_index, 1'b1};
    assign pix_luma_even = pixel_even_luma;
    assign pix_grad_even = pixel_even_grad;
    assign pix_luma_odd  = pixel_odd_luma;
    assign pix_grad_odd  = pixel_odd_grad;

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------

    // Bins of a row arrive in order, two at most a cycle, so a word is
    // complete when its pixel 3 (always an odd column) arrives.

    reg  [47:0] word_part;

    wire        word_done  = pixel_odd_valid && (pixel_odd_index[0] == 1'b1);
    wire        even_third = pixel_even_valid && pixel_even_index[0];
    wire [15:0] even_pixel = {pixel_even_grad, pixel_even_luma};
    wire [15:0] odd_pixel  = {pixel_odd_grad, pixel_odd_luma};
    wire        row_first  = (pixel_row == 5'd0) && (pixel_odd_index[4:1] == 4'd0);
    wire        row_final  = (pixel_row == 5'd31) && (pixel_odd_index[4:1] == 4'd15);

    always @(posedge clk) begin
        if (pixel_even_valid && !pixel_even_index[0]) begin
            word_part[15:0] <= even_pixel;
        end
        if (pixel_even_valid && pixel_even_index[0]) begin
            word_part[47:32] <= even_pixel;
        end
        if (pixel_odd_valid && !pixel_odd_index[0]) begin
            word_part[31:16] <= odd_pixel;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            wr_en    <= 1'b0;
            wr_first <= 1'b0;
            wr_last  <= 1'b0;
        end else begin
            wr_en    <= word_done;
            wr_first <= word_done && row_first;
            wr_last  <= word_done && row_final;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            wr_row  <= 5'd0;
            wr_word <= 4'd0;
        end else if (word_done) begin
            wr_row  <= pixel_row;
            wr_word <= pixel_odd_index[4:1];
        end
    end

    always @(posedge clk) begin
        if (word_done) begin
            wr_data <= {odd_pixel, (even_third ? even_pixel : word_part[47:32]), word_part[31:0]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            frame_ts <= 32'd0;
        end else if (word_done && row_first) begin
            frame_ts <= frame_start_ts;
        end
    end

    // ------------------------------------------------------------------------
    // Signature
    // ------------------------------------------------------------------------

    // Block k = 4i + j covers rows 4+6i..9+6i and columns 8+12j..19+12j of the
    // thumbnail. Its luma sum B (at most 72 x 255) gives (B * 57) >> 12.

    function [1:0] block_of;
        input [5:0] col;
        begin
            if (col < 6'd20) begin
                block_of = 2'd0;
            end else if (col < 6'd32) begin
                block_of = 2'd1;
            end else if (col < 6'd44) begin
                block_of = 2'd2;
            end else begin
                block_of = 2'd3;
            end
        end
    endfunction

    wire        sig_rows      = (pixel_row >= 5'd4) && (pixel_row <= 5'd27);
    wire        sig_first_row = (pixel_row == 5'd4) || (pixel_row == 5'd10) || (pixel_row == 5'd16) || (pixel_row == 5'd22);
    wire        sig_last_row  = (pixel_row == 5'd9) || (pixel_row == 5'd15) || (pixel_row == 5'd21) || (pixel_row == 5'd27);
    wire [1:0]  sig_band      = (pixel_row < 5'd10) ? 2'd0 : (pixel_row < 5'd16) ? 2'd1 : (pixel_row < 5'd22) ? 2'd2 : 2'd3;
    wire [5:0]  even_col      = {pixel_even_index, 1'b0};
    wire [5:0]  odd_col       = {pixel_odd_index, 1'b1};
    wire        even_opens    = sig_first_row &&
                                ((even_col == 6'd8) || (even_col == 6'd20) || (even_col == 6'd32) || (even_col == 6'd44));
    wire        odd_closes    = sig_last_row &&
                                ((odd_col == 6'd19) || (odd_col == 6'd31) || (odd_col == 6'd43) || (odd_col == 6'd55));

    reg         block_even_in;
    reg         block_odd_in;
    reg         block_even_opens;
    reg         block_odd_closes;
    reg  [1:0]  block_even_column;
    reg  [1:0]  block_odd_column;
    reg  [1:0]  block_band;
    reg  [7:0]  block_even_luma;
    reg  [7:0]  block_odd_luma;

    always @(posedge clk) begin
        if (rst) begin
            block_even_in    <= 1'b0;
            block_odd_in     <= 1'b0;
            block_odd_closes <= 1'b0;
        end else begin
            block_even_in    <= pixel_even_valid && sig_rows && (even_col >= 6'd8) && (even_col <= 6'd55);
            block_odd_in     <= pixel_odd_valid && sig_rows && (odd_col >= 6'd8) && (odd_col <= 6'd55);
            block_odd_closes <= pixel_odd_valid && odd_closes;
        end
    end

    always @(posedge clk) begin
        block_even_opens  <= even_opens;
        block_even_column <= block_of(even_col);
        block_odd_column  <= block_of(odd_col);
        block_band        <= sig_band;
        block_even_luma   <= pixel_even_luma;
        block_odd_luma    <= pixel_odd_luma;
    end

    reg  [14:0]  block_sum [0:3];
    reg          block_done;
    reg  [3:0]   block_number;
    reg  [127:0] sig_work;
    integer      block;

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_blocks
            wire        even_here = block_even_in && (block_even_column == column);
            wire        odd_here  = block_odd_in && (block_odd_column == column);
            wire [14:0] base      = (even_here && block_even_opens) ? 15'd0 : block_sum[column];

            always @(posedge clk) begin
                if (even_here || odd_here) begin
                    block_sum[column] <= base + (even_here ? {7'd0, block_even_luma} : 15'd0)
                                              + (odd_here ? {7'd0, block_odd_luma} : 15'd0);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            block_done <= 1'b0;
        end else begin
            block_done <= block_odd_closes;
        end
    end

    always @(posedge clk) begin
        if (block_odd_closes) begin
            block_number <= {block_band, block_odd_column};
        end
    end

    wire [14:0] closed_sum   = block_sum[block_number[1:0]];
    wire [20:0] closed_scale = {closed_sum, 6'd0} - {3'd0, closed_sum, 3'd0} + {6'd0, closed_sum};

    always @(posedge clk) begin
        if (rst) begin
            sig_work <= 128'd0;
        end else if (block_done) begin
            for (block = 0; block < 16; block = block + 1) begin
                if (block_number == block) begin
                    sig_work[8*block +: 8] <= closed_scale[19:12];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            sig <= 128'd0;
        end else if (word_done && row_final) begin
            sig <= sig_work;
        end
    end

endmodule
