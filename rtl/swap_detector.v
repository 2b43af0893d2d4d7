// ----------------------------------------------------------------------------
// swap_detector.v  Signature distances between all cameras and displays
// ----------------------------------------------------------------------------

module swap_detector (
    input  wire         clk,
    input  wire         rst,

    // signature words from the six channel monitors
    input  wire [5:0]   sig_write,
    input  wire [17:0]  sig_index,
    input  wire [191:0] sig_word,
    input  wire [59:0]  sig_sum,
    input  wire [5:0]   sig_flip,

    input  wire [15:0]  swap_margin,

    // another camera nearer than the own one, per display
    output reg  [5:0]   swap_near
);

    localparam CHANNELS = 6;
    localparam BLOCKS   = 16;

    // ------------------------------------------------------------------------
    // Signature store
    // ------------------------------------------------------------------------

    // Words 0 to 3 hold the display signature and 4 to 7 the camera
    // signature, block k of each in bits [8k+7:8k]. The tables have eight
    // entries, the last two empty, so that a 3-bit index never reads past
    // their end.
    wire [8*128-1:0] disp_sig;
    wire [8*128-1:0] cam_sig;
    wire [8*12-1:0]  disp_sum;
    wire [8*12-1:0]  cam_sum;
    wire [7:0]       sig_valid;
    wire [7:0]       flip;

    assign disp_sig[1023:768] = 256'd0;
    assign cam_sig[1023:768]  = 256'd0;
    assign disp_sum[95:72]    = 24'd0;
    assign cam_sum[95:72]     = 24'd0;
    assign sig_valid[7:6]     = 2'b00;
    assign flip[7:6]          = 2'b00;

    genvar chan;
    genvar word;

    generate
        for (chan = 0; chan < CHANNELS; chan = chan + 1) begin : store
            wire [31:0] word_in  = sig_word[32*chan +: 32];
            wire [11:0] word_sum = {2'b00, sig_sum[10*chan +: 10]};
            wire [2:0]  index    = sig_index[3*chan +: 3];
            wire        write    = sig_write[chan];
            wire        commit   = write && index == 3'd7;

            reg  [11:0] disp_running;
            reg  [11:0] cam_running;
            reg  [11:0] disp_total;
            reg  [11:0] cam_total;
            reg         flip_expect;
            reg         valid;

            // The pair sequencer reads the table every cycle, so a burst is
            // staged word by word and the whole signature, both sums and the
            // flip take their place together with the last word. A burst cut
            // short leaves the table as it was.
            for (word = 0; word < 8; word = word + 1) begin : bank
                reg [31:0] value;

                if (word < 7) begin : staged
                    reg [31:0] next;

                    always @(posedge clk) begin
                        if (write && index == word) begin
                            next <= word_in;
                        end
                    end

                    always @(posedge clk) begin
                        if (commit) begin
                            value <= next;
                        end
                    end
                end else begin : last
                    always @(posedge clk) begin
                        if (commit) begin
                            value <= word_in;
                        end
                    end
                end
            end

            // running sums of the burst
            always @(posedge clk) begin
                if (write && index == 3'd0) begin
                    disp_running <= word_sum;
                end else if (write && !index[2]) begin
                    disp_running <= disp_running + word_sum;
                end
                if (write && index == 3'd4) begin
                    cam_running <= word_sum;
                end else if (write && index[2]) begin
                    cam_running <= cam_running + word_sum;
                end
            end

            always @(posedge clk) begin
                if (commit) begin
                    disp_total  <= disp_running;
                    cam_total   <= cam_running + word_sum;
                    flip_expect <= sig_flip[chan];
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 1'b0;
                end else if (commit) begin
                    valid <= 1'b1;
                end
            end

            assign disp_sig[128*chan +: 128] = {bank[3].value, bank[2].value, bank[1].value, bank[0].value};
            assign cam_sig[128*chan +: 128]  = {bank[7].value, bank[6].value, bank[5].value, bank[4].value};
            assign disp_sum[12*chan +: 12]   = disp_total;
            assign cam_sum[12*chan +: 12]    = cam_total;
            assign sig_valid[chan]           = valid;
            assign flip[chan]                = flip_expect;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pair sequencer
    // ------------------------------------------------------------------------

    // D(i,j) is taken for display i and camera j, j fastest, one pair a
    // cycle, so every pair is recomputed every 36 cycles.
    reg [2:0] pair_disp;
    reg [2:0] pair_cam;
    reg       pair_live;

    always @(posedge clk) begin
        if (rst) begin
            pair_disp <= 3'd0;
            pair_cam  <= 3'd0;
            pair_live <= 1'b0;
        end else begin
            pair_live <= 1'b1;
            if (pair_cam == CHANNELS - 1) begin
                pair_cam <= 3'd0;
                if (pair_disp == CHANNELS - 1) begin
                    pair_disp <= 3'd0;
                end else begin
                    pair_disp <= pair_disp + 3'd1;
                end
            end else begin
                pair_cam <= pair_cam + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Distance pipeline
    // ------------------------------------------------------------------------

    // Tags travel with each pair: live, first and last pair of a row, own
    // camera, both signatures valid, and the display index.
    localparam TAG_LIVE  = 7;
    localparam TAG_FIRST = 6;
    localparam TAG_LAST  = 5;
    localparam TAG_OWN   = 4;
    localparam TAG_OK    = 3;
    localparam STAGES    = 8;

    reg [7:0]   tag [1:STAGES];

    reg [127:0] pick_disp;
    reg [127:0] pick_cam;
    reg [11:0]  pick_disp_sum;
    reg [11:0]  pick_cam_sum;
    reg         pick_flip;

    reg signed [8:0]  diff [0:BLOCKS-1];
    reg signed [12:0] mean_diff;
    reg signed [13:0] centered [0:BLOCKS-1];
    reg [12:0]  magnitude [0:BLOCKS-1];
    reg [13:0]  sum_two [0:7];
    reg [14:0]  sum_four [0:3];
    reg [15:0]  sum_eight [0:1];
    reg [16:0]  distance;

    integer block;
    integer stage;

    // A row takes its display signature once, at its first pair, so that
    // every distance of the row uses the same one.
    wire       row_start = pair_cam == 3'd0;
    reg        row_disp_valid;
    wire       disp_valid = row_start ? sig_valid[pair_disp] : row_disp_valid;

    always @(posedge clk) begin
        if (rst) begin
            row_disp_valid <= 1'b0;
        end else if (row_start) begin
            row_disp_valid <= sig_valid[pair_disp];
        end
    end

    // tag shift
    always @(posedge clk) begin
        if (rst) begin
            for (stage = 1; stage <= STAGES; stage = stage + 1) begin
                tag[stage] <= 8'd0;
            end
        end else begin
            tag[1] <= {pair_live, row_start, pair_cam == CHANNELS - 1, pair_cam == pair_disp, disp_valid & sig_valid[pair_cam], pair_disp};
            for (stage = 2; stage <= STAGES; stage = stage + 1) begin
                tag[stage] <= tag[stage-1];
            end
        end
    end

    // stage 1, select the pair
    always @(posedge clk) begin
        if (row_start) begin
            pick_disp     <= disp_sig[128*pair_disp +: 128];
            pick_disp_sum <= disp_sum[12*pair_disp +: 12];
            pick_flip     <= flip[pair_disp];
        end
        pick_cam     <= cam_sig[128*pair_cam +: 128];
        pick_cam_sum <= cam_sum[12*pair_cam +: 12];
    end

    // Stage 2 to 4: d'(k) - c'(m(k)) = 16 (d(k) - c(m(k))) - (sum(d) - sum(c)),
    // since the mirror only permutes the camera blocks.
    always @(posedge clk) begin
        for (block = 0; block < BLOCKS; block = block + 1) begin
            if (pick_flip) begin
                diff[block] <= $signed({1'b0, pick_disp[8*block +: 8]}) - $signed({1'b0, pick_cam[8*(4*(block/4) + 3 - block%4) +: 8]});
            end else begin
                diff[block] <= $signed({1'b0, pick_disp[8*block +: 8]}) - $signed({1'b0, pick_cam[8*block +: 8]});
            end
        end
        mean_diff <= $signed({1'b0, pick_disp_sum}) - $signed({1'b0, pick_cam_sum});
    end

    always @(posedge clk) begin
        for (block = 0; block < BLOCKS; block = block + 1) begin
            centered[block] <= $signed({diff[block], 4'b0000}) - $signed({mean_diff[12], mean_diff});
        end
    end

    always @(posedge clk) begin
        for (block = 0; block < BLOCKS; block = block + 1) begin
            if (centered[block][13]) begin
                magnitude[block] <= 13'd0 - centered[block][12:0];
            end else begin
                magnitude[block] <= centered[block][12:0];
            end
        end
    end

    // stage 5 to 8, sum of absolute differences
    always @(posedge clk) begin
        for (block = 0; block < 8; block = block + 1) begin
            sum_two[block] <= {1'b0, magnitude[2*block]} + {1'b0, magnitude[2*block+1]};
        end
        for (block = 0; block < 4; block = block + 1) begin
            sum_four[block] <= {1'b0, sum_two[2*block]} + {1'b0, sum_two[2*block+1]};
        end
        for (block = 0; block < 2; block = block + 1) begin
            sum_eight[block] <= {1'b0, sum_four[2*block]} + {1'b0, sum_four[2*block+1]};
        end
        distance <= {1'b0, sum_eight[0]} + {1'b0, sum_eight[1]};
    end

    // ------------------------------------------------------------------------
    // Row decision
    // ------------------------------------------------------------------------

    reg  [16:0] nearest_other;
    reg  [16:0] own_distance;
    reg         own_ok;
    reg         row_end;
    reg  [2:0]  row_disp;

    wire [7:0]  done_tag     = tag[STAGES];
    wire [16:0] nearest_base = done_tag[TAG_FIRST] ? 17'h1FFFF : nearest_other;

    always @(posedge clk) begin
        if (done_tag[TAG_OK] && !done_tag[TAG_OWN] && distance < nearest_base) begin
            nearest_other <= distance;
        end else begin
            nearest_other <= nearest_base;
        end
        if (done_tag[TAG_OWN]) begin
            own_distance <= distance;
            own_ok       <= done_tag[TAG_OK];
        end
        row_disp <= done_tag[2:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            row_end <= 1'b0;
        end else begin
            row_end <= done_tag[TAG_LIVE] & done_tag[TAG_LAST];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            swap_near <= 6'd0;
        end else if (row_end) begin
            swap_near[row_disp] <= own_ok && {1'b0, nearest_other} + {2'b00, swap_margin} < {1'b0, own_distance};
        end
    end

endmodule
