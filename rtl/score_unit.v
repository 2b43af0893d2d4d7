// ----------------------------------------------------------------------------
// score_unit.v  Exact NCC ranking and score quantization
// ----------------------------------------------------------------------------

module score_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_port_n,
    input  wire        scan_en,

    // search control
    input  wire        start,
    input  wire        finish,
    input  wire [18:0] syl,
    input  wire [18:0] syg,
    input  wire [27:0] syy,

    // hypothesis sums
    input  wire        sum_valid,
    input  wire [27:0] sxy,
    input  wire [27:0] sxx,
    input  wire [18:0] sxl,
    input  wire [18:0] sxg,
    input  wire [2:0]  sum_delay,
    input  wire        sum_flip,
    input  wire [3:0]  sum_dy,
    input  wire [4:0]  sum_dx,
    input  wire        sum_last,

    // a flip has a new best
    output reg         best_update,
    output reg         best_update_flip,
    output reg  [2:0]  best_update_delay,

    // search result
    output reg         done,
    output reg         no_result,
    output reg  [2:0]  win_delay,
    output reg         win_flip,
    output reg  [3:0]  win_dy,
    output reg  [4:0]  win_dx,
    output reg  [7:0]  q_win,
    output reg  [7:0]  q_run,
    output reg  [7:0]  q_other,

    // variance floor
    input  wire [15:0] varx_floor,
    output reg         region_flat
);

    // ========================================================================
    // Sums to num, varx and num squared
    // ========================================================================

    localparam SMALL_IDLE       = 3'd0;
    localparam SMALL_LOAD       = 3'd1;
    localparam SMALL_RUN        = 3'd2;
    localparam SMALL_ACCUMULATE = 3'd3;
    localparam SMALL_HAND       = 3'd4;

    // operations of the small multiplier
    localparam OP_XL_YL = 3'd0;
    localparam OP_XG_YG = 3'd1;
    localparam OP_XL_XL = 3'd2;
    localparam OP_XG_XG = 3'd3;
    localparam OP_NUM2  = 3'd4;
    localparam OP_YL_YL = 3'd5;
    localparam OP_YG_YG = 3'd6;

    reg  [2:0]  small_state;
    reg  [2:0]  small_op;
    reg  [3:0]  small_count;
    reg  [71:0] small_product;
    reg  [35:0] small_multiplicand;
    reg  [39:0] num_acc;
    reg  [39:0] varx_acc;
    reg  [39:0] vary_acc;

    wire        wide_ready;
    wire        small_busy   = (small_state != SMALL_IDLE);
    wire        small_accept = (small_state == SMALL_HAND) & wide_ready;
    wire        num_pos      = ~num_acc[39] & (num_acc != 40'd0);

    // ---- Input registers ---------------------------------------------------

    wire        input_clk;
    reg  [18:0] in_sxl;
    reg  [18:0] in_sxg;
    reg  [2:0]  in_delay;
    reg         in_flip;
    reg  [3:0]  in_dy;
    reg  [4:0]  in_dx;
    reg         in_last;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        in_sxl   <= sxl;
        in_sxg   <= sxg;
        in_delay <= sum_delay;
        in_flip  <= sum_flip;
        in_dy    <= sum_dy;
        in_dx    <= sum_dx;
        in_last  <= sum_last;
    end

    // Lanes never wait for the score unit: a hypothesis that finds the
    // first stage busy would be lost. A search starts only on an idle unit.
    // The checks wait for the reset port as well, because the synchronized
    // reset is itself unknown until two clock edges after power-up.
    always @(posedge clk) begin
        if (rst_port_n && !rst) begin
            assert (!(sum_valid && small_busy)) else $error("score_unit: hypothesis arrived while busy");
            assert (!(start && small_busy)) else $error("score_unit: search started while busy");
        end
    end

    // ---- Small multiplier --------------------------------------------------

    // Radix-16 shift-and-add: each cycle adds four partial products of the
    // multiplicand to the high half and shifts one digit out of the low half.
    reg  [35:0] op_multiplicand;
    reg  [35:0] op_multiplier;

    always @(*) begin
        case (small_op)
            OP_XL_YL: begin
                op_multiplicand = {17'd0, in_sxl};
                op_multiplier   = {17'd0, syl};
            end
            OP_XG_YG: begin
                op_multiplicand = {17'd0, in_sxg};
                op_multiplier   = {17'd0, syg};
            end
            OP_XL_XL: begin
                op_multiplicand = {17'd0, in_sxl};
                op_multiplier   = {17'd0, in_sxl};
            end
            OP_XG_XG: begin
                op_multiplicand = {17'd0, in_sxg};
                op_multiplier   = {17'd0, in_sxg};
            end
            OP_YL_YL: begin
                op_multiplicand = {17'd0, syl};
                op_multiplier   = {17'd0, syl};
            end
            OP_YG_YG: begin
                op_multiplicand = {17'd0, syg};
                op_multiplier   = {17'd0, syg};
            end
            default: begin
                op_multiplicand = num_acc[35:0];
                op_multiplier   = num_acc[35:0];
            end
        endcase
    end

    wire [39:0] small_partial = ({4'd0, small_multiplicand}       & {40{small_product[0]}})
                              + ({3'd0, small_multiplicand, 1'b0} & {40{small_product[1]}})
                              + ({2'd0, small_multiplicand, 2'd0} & {40{small_product[2]}})
                              + ({1'd0, small_multiplicand, 3'd0} & {40{small_product[3]}});
    wire [39:0] small_sum     = {4'd0, small_product[71:36]} + small_partial;
    wire [71:0] small_step    = {small_sum, small_product[35:4]};

    // After five steps a 19-bit product stands 16 bits up.
    wire [39:0] small_result  = small_product[55:16];

    // ---- Sequence ----------------------------------------------------------

    wire small_clk;

    clock_gate u_small_gate (
        .clk         (clk),
        .enable      (small_busy | sum_valid | start),
        .test_enable (scan_en),
        .gated_clk   (small_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            small_state <= SMALL_IDLE;
        end else begin
            case (small_state)
                SMALL_IDLE: begin
                    if (start | sum_valid) begin
                        small_state <= SMALL_LOAD;
                    end
                end
                SMALL_LOAD: begin
                    small_state <= SMALL_RUN;
                end
                SMALL_RUN: begin
                    if (small_count == 4'd1) begin
                        small_state <= (small_op == OP_NUM2) ? SMALL_HAND : SMALL_ACCUMULATE;
                    end
                end
                SMALL_ACCUMULATE: begin
                    if (small_op == OP_YG_YG) begin
                        small_state <= SMALL_IDLE;
                    end else if ((small_op == OP_XG_XG) & ~num_pos) begin
                        small_state <= SMALL_HAND;
                    end else begin
                        small_state <= SMALL_LOAD;
                    end
                end
                SMALL_HAND: begin
                    if (wide_ready) begin
                        small_state <= SMALL_IDLE;
                    end
                end
                default: begin
                    small_state <= SMALL_IDLE;
                end
            endcase
        end
    end

    always @(posedge small_clk) begin
        case (small_state)
            SMALL_IDLE: begin
                if (start) begin
                    small_op <= OP_YL_YL;
                    vary_acc <= {2'd0, syy, 10'd0} + {5'd0, syy, 7'd0};
                end else begin
                    small_op <= OP_XL_YL;
                    num_acc  <= {2'd0, sxy, 10'd0} + {5'd0, sxy, 7'd0};
                    varx_acc <= {2'd0, sxx, 10'd0} + {5'd0, sxx, 7'd0};
                end
            end
            SMALL_LOAD: begin
                small_multiplicand <= op_multiplicand;
                small_product      <= {36'd0, op_multiplier};
                small_count        <= (small_op == OP_NUM2) ? 4'd9 : 4'd5;
            end
            SMALL_RUN: begin
                small_product <= small_step;
                small_count   <= small_count - 4'd1;
            end
            SMALL_ACCUMULATE: begin
                case (small_op)
                    OP_XL_YL: begin
                        num_acc  <= num_acc - small_result;
                        small_op <= OP_XG_YG;
                    end
                    OP_XG_YG: begin
                        num_acc  <= num_acc - small_result;
                        small_op <= OP_XL_XL;
                    end
                    OP_XL_XL: begin
                        varx_acc <= varx_acc - small_result;
                        small_op <= OP_XG_XG;
                    end
                    OP_XG_XG: begin
                        varx_acc <= varx_acc - small_result;
                        small_op <= OP_NUM2;
                    end
                    OP_YL_YL: begin
                        vary_acc <= vary_acc - small_result;
                        small_op <= OP_YG_YG;
                    end
                    default: begin
                        vary_acc <= vary_acc - small_result;
                    end
                endcase
            end
            default: begin
            end
        endcase
    end

    // ========================================================================
    // Ranking against the best and runner-up of each flip
    // ========================================================================

    localparam WIDE_IDLE       = 4'd0;
    localparam WIDE_HYP        = 4'd1;
    localparam WIDE_COMPARE    = 4'd2;
    localparam WIDE_MUL_X      = 4'd3;
    localparam WIDE_MUL_Y      = 4'd4;
    localparam WIDE_DECIDE     = 4'd5;
    localparam WIDE_FINISH     = 4'd6;
    localparam WIDE_QUANT_LOAD = 4'd7;
    localparam WIDE_QUANT_MUL  = 4'd8;
    localparam WIDE_QUANT_DIV  = 4'd9;
    localparam WIDE_DONE       = 4'd10;

    // what a comparison decides
    localparam CTX_BEST   = 2'd0;
    localparam CTX_RUN    = 2'd1;
    localparam CTX_WINNER = 2'd2;

    reg  [3:0]   wide_state;
    reg  [1:0]   wide_context;
    reg  [3:0]   wide_count;
    reg  [106:0] wide_product;
    reg  [70:0]  wide_multiplicand;
    reg  [106:0] wide_stored;
    reg  [1:0]   q_select;
    reg  [6:0]   q_bits;
    reg          winner;

    assign wide_ready = (wide_state == WIDE_IDLE) & ~finish;

    // ---- Hypothesis under test ---------------------------------------------

    wire         hyp_clk;
    reg          hyp_pos;
    reg  [70:0]  hyp_n2;
    reg  [35:0]  hyp_varx;
    reg  [2:0]   hyp_delay;
    reg          hyp_flip;
    reg  [3:0]   hyp_dy;
    reg  [4:0]   hyp_dx;
    reg          hyp_last;

    clock_gate u_hyp_gate (
        .clk         (clk),
        .enable      (small_accept),
        .test_enable (scan_en),
        .gated_clk   (hyp_clk)
    );

    always @(posedge hyp_clk) begin
        hyp_pos   <= num_pos;
        hyp_n2    <= num_pos ? small_product[70:0] : 71'd0;
        hyp_varx  <= varx_acc[35:0];
        hyp_delay <= in_delay;
        hyp_flip  <= in_flip;
        hyp_dy    <= in_dy;
        hyp_dx    <= in_dx;
        hyp_last  <= in_last;
    end

    // ---- Records -----------------------------------------------------------

    // Index is the flip. The valid bits clear at search start, the rest
    // loads only when a record changes.
    reg          best_valid [0:1];
    reg          best_pos   [0:1];
    reg  [70:0]  best_n2    [0:1];
    reg  [35:0]  best_varx  [0:1];
    reg  [2:0]   best_delay [0:1];
    reg  [3:0]   best_dy    [0:1];
    reg  [4:0]   best_dx    [0:1];

    reg          run_valid  [0:1];
    reg          run_pos    [0:1];
    reg  [70:0]  run_n2     [0:1];
    reg  [35:0]  run_varx   [0:1];
    reg  [2:0]   run_delay  [0:1];

    // ---- Comparison operands -----------------------------------------------

    // The challenger is the new hypothesis, or the best of flip 1 when the
    // winner is chosen. The holder is the record it is compared with.
    reg          challenger_pos;
    reg  [70:0]  challenger_n2;
    reg  [35:0]  challenger_varx;
    reg  [2:0]   challenger_delay;
    reg          hold_pos;
    reg  [70:0]  hold_n2;
    reg  [35:0]  hold_varx;
    reg  [2:0]   hold_delay;

    always @(*) begin
        if (wide_context == CTX_WINNER) begin
            challenger_pos   = best_pos[1];
            challenger_n2    = best_n2[1];
            challenger_varx  = best_varx[1];
            challenger_delay = best_delay[1];
            hold_pos         = best_pos[0];
            hold_n2          = best_n2[0];
            hold_varx        = best_varx[0];
            hold_delay       = best_delay[0];
        end else if (wide_context == CTX_RUN) begin
            challenger_pos   = hyp_pos;
            challenger_n2    = hyp_n2;
            challenger_varx  = hyp_varx;
            challenger_delay = hyp_delay;
            hold_pos         = run_pos[hyp_flip];
            hold_n2          = run_n2[hyp_flip];
            hold_varx        = run_varx[hyp_flip];
            hold_delay       = run_delay[hyp_flip];
        end else begin
            challenger_pos   = hyp_pos;
            challenger_n2    = hyp_n2;
            challenger_varx  = hyp_varx;
            challenger_delay = hyp_delay;
            hold_pos         = best_pos[hyp_flip];
            hold_n2          = best_n2[hyp_flip];
            hold_varx        = best_varx[hyp_flip];
            hold_delay       = best_delay[hyp_flip];
        end
    end

    // The challenger's num^2 times the holder's varx is compared with the
    // holder's num^2 times the challenger's varx. A tie goes to the lower
    // delay, and between the two flips' bests at one delay to flip 0.
    wire both_pos          = challenger_pos & hold_pos;
    wire cross_gt          = (wide_stored > wide_product);
    wire cross_eq          = (wide_stored == wide_product);
    wire challenger_beats  = challenger_pos & (~hold_pos | cross_gt);
    wire hold_beats        = hold_pos & (~challenger_pos | (~cross_gt & ~cross_eq));
    wire challenger_better = challenger_beats | (~hold_beats & (challenger_delay < hold_delay));

    // ---- Wide multiplier and divider ---------------------------------------

    wire [74:0]  wide_partial = ({4'd0, wide_multiplicand}       & {75{wide_product[0]}})
                              + ({3'd0, wide_multiplicand, 1'b0} & {75{wide_product[1]}})
                              + ({2'd0, wide_multiplicand, 2'd0} & {75{wide_product[2]}})
                              + ({1'd0, wide_multiplicand, 3'd0} & {75{wide_product[3]}});
    wire [74:0]  wide_sum     = {4'd0, wide_product[106:36]} + wide_partial;
    wire [106:0] wide_step    = {wide_sum, wide_product[35:4]};

    // restoring division of 256 * num^2 by varx * vary, one bit a cycle
    wire [80:0]  wide_diff    = {1'b0, wide_product[79:0]} - {1'b0, wide_stored[79:0]};
    wire         wide_fits    = ~wide_diff[80];

    // ---- Score operand -----------------------------------------------------

    // q_select 0, 1, 2: winner's best, winner's runner-up, other flip's best
    reg          q_valid;
    reg          q_pos;
    reg  [70:0]  q_n2;
    reg  [35:0]  q_varx;

    always @(*) begin
        if (q_select == 2'd1) begin
            q_valid = run_valid[winner];
            q_pos   = run_pos[winner];
            q_n2    = run_n2[winner];
            q_varx  = run_varx[winner];
        end else if (q_select == 2'd2) begin
            q_valid = best_valid[~winner];
            q_pos   = best_pos[~winner];
            q_n2    = best_n2[~winner];
            q_varx  = best_varx[~winner];
        end else begin
            q_valid = best_valid[winner];
            q_pos   = best_pos[winner];
            q_n2    = best_n2[winner];
            q_varx  = best_varx[winner];
        end
    end

    // ---- Decisions ---------------------------------------------------------

    wire flip        = hyp_flip;
    wire same_delay  = (hyp_delay == best_delay[flip]);
    wire decide_best = (wide_state == WIDE_DECIDE) & (wide_context == CTX_BEST);
    wire decide_run  = (wide_state == WIDE_DECIDE) & (wide_context == CTX_RUN);

    wire place_best  = ((wide_state == WIDE_HYP) & ~best_valid[flip]) | (decide_best & challenger_better);
    wire demote      = decide_best & challenger_better & ~same_delay;
    wire place_run   = (decide_best & ~challenger_better & ~same_delay & ~run_valid[flip])
                     | (decide_run & challenger_better);
    wire to_runner   = decide_best & ~challenger_better & ~same_delay & run_valid[flip];

    // ---- Control -----------------------------------------------------------

    wire wide_clk;

    clock_gate u_wide_gate (
        .clk         (clk),
        .enable      ((wide_state != WIDE_IDLE) | finish),
        .test_enable (scan_en),
        .gated_clk   (wide_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            wide_state <= WIDE_IDLE;
        end else begin
            case (wide_state)
                WIDE_IDLE: begin
                    if (finish) begin
                        wide_state <= WIDE_FINISH;
                    end else if (small_accept) begin
                        wide_state <= WIDE_HYP;
                    end
                end
                WIDE_HYP: begin
                    wide_state <= best_valid[flip] ? WIDE_COMPARE : (hyp_last ? WIDE_FINISH : WIDE_IDLE);
                end
                WIDE_COMPARE: begin
                    wide_state <= both_pos ? WIDE_MUL_X : WIDE_DECIDE;
                end
                WIDE_MUL_X: begin
                    if (wide_count == 4'd1) begin
                        wide_state <= WIDE_MUL_Y;
                    end
                end
                WIDE_MUL_Y: begin
                    if (wide_count == 4'd1) begin
                        wide_state <= WIDE_DECIDE;
                    end
                end
                WIDE_DECIDE: begin
                    if (wide_context == CTX_WINNER) begin
                        wide_state <= WIDE_QUANT_LOAD;
                    end else if (to_runner) begin
                        wide_state <= WIDE_COMPARE;
                    end else begin
                        wide_state <= hyp_last ? WIDE_FINISH : WIDE_IDLE;
                    end
                end
                WIDE_FINISH: begin
                    if (best_valid[0] & best_valid[1]) begin
                        wide_state <= WIDE_COMPARE;
                    end else if (best_valid[0] | best_valid[1]) begin
                        wide_state <= WIDE_QUANT_LOAD;
                    end else begin
                        wide_state <= WIDE_DONE;
                    end
                end
                WIDE_QUANT_LOAD: begin
                    if (q_valid & q_pos) begin
                        wide_state <= WIDE_QUANT_MUL;
                    end else if (q_select == 2'd2) begin
                        wide_state <= WIDE_DONE;
                    end
                end
                WIDE_QUANT_MUL: begin
                    if (wide_count == 4'd1) begin
                        wide_state <= WIDE_QUANT_DIV;
                    end
                end
                WIDE_QUANT_DIV: begin
                    if (wide_count == 4'd1) begin
                        wide_state <= (q_select == 2'd2) ? WIDE_DONE : WIDE_QUANT_LOAD;
                    end
                end
                default: begin
                    wide_state <= WIDE_IDLE;
                end
            endcase
        end
    end

    // ---- Datapath ----------------------------------------------------------

    always @(posedge wide_clk) begin
        case (wide_state)
            WIDE_HYP: begin
                wide_context <= CTX_BEST;
            end
            WIDE_COMPARE: begin
                wide_multiplicand <= challenger_n2;
                wide_product      <= {71'd0, hold_varx};
                wide_count        <= 4'd9;
            end
            WIDE_MUL_X: begin
                wide_count <= wide_count - 4'd1;
                if (wide_count == 4'd1) begin
                    wide_stored       <= wide_step;
                    wide_multiplicand <= hold_n2;
                    wide_product      <= {71'd0, challenger_varx};
                    wide_count        <= 4'd9;
                end else begin
                    wide_product <= wide_step;
                end
            end
            WIDE_MUL_Y: begin
                wide_product <= wide_step;
                wide_count   <= wide_count - 4'd1;
            end
            WIDE_DECIDE: begin
                if (wide_context == CTX_WINNER) begin
                    winner   <= challenger_better;
                    q_select <= 2'd0;
                end else if (to_runner) begin
                    wide_context <= CTX_RUN;
                end
            end
            WIDE_FINISH: begin
                wide_context <= CTX_WINNER;
                winner       <= ~best_valid[0];
                q_select     <= 2'd0;
            end
            WIDE_QUANT_LOAD: begin
                wide_multiplicand <= {35'd0, vary_acc[35:0]};
                wide_product      <= {71'd0, q_varx};
                wide_count        <= 4'd9;
                q_bits            <= 7'd0;
                if (~(q_valid & q_pos)) begin
                    q_select <= q_select + 2'd1;
                end
            end
            WIDE_QUANT_MUL: begin
                wide_count <= wide_count - 4'd1;
                if (wide_count == 4'd1) begin
                    wide_stored  <= {28'd0, wide_step[71:0], 7'd0};
                    wide_product <= {28'd0, q_n2, 8'd0};
                    wide_count   <= 4'd8;
                end else begin
                    wide_product <= wide_step;
                end
            end
            WIDE_QUANT_DIV: begin
                wide_count  <= wide_count - 4'd1;
                wide_stored <= wide_stored >> 1;
                q_bits      <= {q_bits[5:0], wide_fits};
                if (wide_fits) begin
                    wide_product <= {27'd0, wide_diff[79:0]};
                end
                if (wide_count == 4'd1) begin
                    q_select <= q_select + 2'd1;
                end
            end
            default: begin
            end
        endcase
    end

    // ---- Record updates ----------------------------------------------------

    wire record_clk;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (place_best | place_run),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        if (place_best) begin
            best_pos[flip]   <= hyp_pos;
            best_n2[flip]    <= hyp_n2;
            best_varx[flip]  <= hyp_varx;
            best_delay[flip] <= hyp_delay;
            best_dy[flip]    <= hyp_dy;
            best_dx[flip]    <= hyp_dx;
        end
        if (demote) begin
            run_pos[flip]   <= best_pos[flip];
            run_n2[flip]    <= best_n2[flip];
            run_varx[flip]  <= best_varx[flip];
            run_delay[flip] <= best_delay[flip];
        end else if (place_run) begin
            run_pos[flip]   <= hyp_pos;
            run_n2[flip]    <= hyp_n2;
            run_varx[flip]  <= hyp_varx;
            run_delay[flip] <= hyp_delay;
        end
    end

    always @(posedge clk) begin
        if (rst | start) begin
            best_valid[0] <= 1'b0;
            best_valid[1] <= 1'b0;
            run_valid[0]  <= 1'b0;
            run_valid[1]  <= 1'b0;
        end else begin
            if (place_best) begin
                best_valid[flip] <= 1'b1;
            end
            if (demote | place_run) begin
                run_valid[flip] <= 1'b1;
            end
        end
    end

    // ---- Outputs -----------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            best_update <= 1'b0;
        end else begin
            best_update <= place_best;
        end
    end

    always @(posedge clk) begin
        if (place_best) begin
            best_update_flip  <= flip;
            best_update_delay <= hyp_delay;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
        end else begin
            done <= (wide_state == WIDE_DONE);
        end
    end

    // Scores land as each division ends, the hypothesis fields once the
    // winner is known.
    always @(posedge clk) begin
        if (rst | start) begin
            no_result <= 1'b0;
            win_delay <= 3'd0;
            win_flip  <= 1'b0;
            win_dy    <= 4'd0;
            win_dx    <= 5'd0;
            q_win     <= 8'd0;
            q_run     <= 8'd0;
            q_other   <= 8'd0;
        end else begin
            if ((wide_state == WIDE_FINISH) & ~best_valid[0] & ~best_valid[1]) begin
                no_result <= 1'b1;
            end
            if (wide_state == WIDE_QUANT_LOAD && q_select == 2'd0) begin
                win_delay <= best_delay[winner];
                win_flip  <= winner;
                win_dy    <= best_dy[winner];
                win_dx    <= best_dx[winner];
            end
            if (wide_state == WIDE_QUANT_DIV && wide_count == 4'd1) begin
                case (q_select)
                    2'd0: begin
                        q_win <= {q_bits, wide_fits};
                    end
                    2'd1: begin
                        q_run <= {q_bits, wide_fits};
                    end
                    default: begin
                        q_other <= {q_bits, wide_fits};
                    end
                endcase
            end
        end
    end

    // ---- Variance floor ----------------------------------------------------

    // From the edge that enters WIDE_DONE until the next search, the winner
    // flag and the best varx of both flips hold. done rises one edge later
    // and the result registers load on the edge after that, so region_flat,
    // loaded on every edge, holds the winner's compare when they load. Each
    // flip has its own compare, so that its path starts at stored values and
    // the winner flag only picks a bit.
    //
    // The floor comes from the snapshot in the search control, across the
    // partition, and floor_held keeps a copy of it beside the compares. The
    // snapshot loads as a search starts, many cycles ahead of done, so the
    // copy equals it whenever region_flat is read. Each compare is written
    // as nibble compares joined from the top nibble down, because a plain
    // 16-bit compare was mapped as a ripple of twelve gates.
    function floor_above;
        input [15:0] value;
        input [15:0] floor;
        reg   [3:0]  less;
        reg   [3:0]  equal;
        integer      nibble;
        begin
            for (nibble = 0; nibble < 4; nibble = nibble + 1) begin
                less[nibble]  = value[nibble*4 +: 4] <  floor[nibble*4 +: 4];
                equal[nibble] = value[nibble*4 +: 4] == floor[nibble*4 +: 4];
            end
            floor_above = less[3]
                        | (equal[3] & less[2])
                        | (equal[3] & equal[2] & less[1])
                        | (equal[3] & equal[2] & equal[1] & less[0]);
        end
    endfunction

    reg  [15:0] floor_held;
    wire [1:0]  flip_flat;

    always @(posedge clk) begin
        floor_held <= varx_floor;
    end

    assign flip_flat[0] = floor_above(best_varx[0][35:20], floor_held);
    assign flip_flat[1] = floor_above(best_varx[1][35:20], floor_held);

    always @(posedge clk) begin
        if (rst) begin
            region_flat <= 1'b0;
        end else begin
            region_flat <= flip_flat[winner];
        end
    end

endmodule
