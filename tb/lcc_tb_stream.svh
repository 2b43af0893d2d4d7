// ----------------------------------------------------------------------------
// lcc_tb_stream.svh  Camera and readback stream drivers
// ----------------------------------------------------------------------------

localparam int CAMERA  = 0;
localparam int DISPLAY = 1;

localparam int FAULT_NONE     = 0;
localparam int FAULT_LONG     = 1;
localparam int FAULT_SHORT    = 2;
localparam int FAULT_NO_TLAST = 3;
localparam int FAULT_CUT      = 4;

localparam int FLAG_NO_TUSER = 1;
localparam int FLAG_COLOUR   = 2;

localparam int MAX_FRAMES = 1024;

// ---- Frame records ----------------------------------------------------------

// Frames are numbered per stream and channel from the last core reset. The
// cycle of each accepted tuser beat is kept for the latency checks, -1 when
// the frame had none.
int     frame_count      [2][CHANNELS];
longint frame_start      [2][CHANNELS][MAX_FRAMES];
longint frame_end        [2][CHANNELS];
bit     stream_abort     [2][CHANNELS];
longint stream_beats     [2][CHANNELS];
longint last_beat        = 0;

task automatic clear_frame_records();
    for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < channel_count; c++) begin
            frame_count[s][c] = 0;
            frame_end[s][c]   = -1;
        end
    end
endtask

initial begin
    clear_frame_records();
    for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < channel_count; c++) begin
            stream_abort[s][c] = 1'b0;
            stream_beats[s][c] = 0;
        end
    end
end

// ---- Pixels -----------------------------------------------------------------

// Pixel x of sent line y of a W x H frame repeats the image pixel of its bin,
// and reads 255 beyond W.
function automatic logic [7:0] frame_luma(input int image, input int x, input int y, input int width, input int height);
    int row;
    if (x >= width) return 8'hFF;
    row = 32 * y / height;
    if (row > 31) row = 31;
    return image_pixel(image, row, 64 * x / width);
endfunction

function automatic logic [47:0] beat_data(input int stream, input int image, input int flags, input int x, input int y, input int width, input int height);
    logic [7:0] even;
    logic [7:0] odd;
    even = frame_luma(image, x, y, width, height);
    odd  = frame_luma(image, x + 1, y, width, height);
    if (stream == CAMERA) return {16'h0000, ~odd, odd, ~even, even};
    if ((flags & FLAG_COLOUR) != 0) begin
        logic [7:0] green_even;
        logic [7:0] green_odd;
        logic [7:0] blue_even;
        logic [7:0] blue_odd;
        green_even = frame_luma(image + 1, x, y, width, height);
        green_odd  = frame_luma(image + 1, x + 1, y, width, height);
        blue_even  = frame_luma(image + 2, x, y, width, height);
        blue_odd   = frame_luma(image + 2, x + 1, y, width, height);
        return {odd, green_odd, blue_odd, even, green_even, blue_even};
    end
    return {odd, odd, odd, even, even, even};
endfunction

// ---- Beats ------------------------------------------------------------------

function automatic bit stream_ready(input int stream, input int channel);
    return stream == CAMERA ? cam_tready[channel] === 1'b1 : disp_tready[channel] === 1'b1;
endfunction

task automatic stream_idle(input int stream, input int channel);
    if (stream == CAMERA) begin
        cam_valid[channel] = 1'b0;
        cam_user[channel]  = 1'b0;
        cam_last[channel]  = 1'b0;
        cam_data[channel]  = '0;
    end else begin
        disp_valid[channel] = 1'b0;
        disp_user[channel]  = 1'b0;
        disp_last[channel]  = 1'b0;
        disp_data[channel]  = '0;
    end
endtask

// Called on a falling edge. The beat is held until a rising edge finds
// tready high; the edge that takes it is returned.
task automatic stream_beat(input int stream, input int channel, input logic [47:0] data, input bit user, input bit last, output longint taken);
    if (stream == CAMERA) begin
        cam_data[channel]  = data[31:0];
        cam_user[channel]  = user;
        cam_last[channel]  = last;
        cam_valid[channel] = 1'b1;
    end else begin
        disp_data[channel]  = data;
        disp_user[channel]  = user;
        disp_last[channel]  = last;
        disp_valid[channel] = 1'b1;
    end
    while (!stream_ready(stream, channel) && !stream_abort[stream][channel]) @(negedge clk_core);
    taken = -1;
    if (stream_abort[stream][channel]) return;
    taken = core_cycle + 1;
    last_beat = taken;
    stream_beats[stream][channel]++;
    @(negedge clk_core);
endtask

// ---- Frames -----------------------------------------------------------------

// One frame as the generated cases describe it. A reset that sets
// stream_abort ends the frame at the next beat.
task automatic stream_frame(input int stream, input int channel, input int image, input int width, input int height,
                            input int lines_sent, input int flags, input int fault, input int fault_line, input int fault_count);
    int     lines;
    int     number;
    longint taken;

    taken  = -1;
    lines  = lines_sent == 0 ? height : lines_sent;
    number = frame_count[stream][channel];
    frame_count[stream][channel]++;
    if (number < MAX_FRAMES) frame_start[stream][channel][number] = -1;

    for (int y = 0; y < lines; y++) begin
        int pixels;
        bit line_end;
        bit cut;

        pixels   = width;
        line_end = 1'b1;
        cut      = 1'b0;
        if (y == fault_line) begin
            case (fault)
                FAULT_LONG:     pixels = width + 2 * fault_count;
                FAULT_SHORT:    pixels = 2 * fault_count;
                FAULT_NO_TLAST: line_end = 1'b0;
                FAULT_CUT: begin
                    pixels   = 2 * fault_count;
                    line_end = 1'b0;
                    cut      = 1'b1;
                end
                default: ;
            endcase
        end

        for (int beat = 0; beat < pixels / 2; beat++) begin
            bit user;
            bit last;
            if (stream_abort[stream][channel]) begin
                stream_idle(stream, channel);
                return;
            end
            user = y == 0 && beat == 0 && (flags & FLAG_NO_TUSER) == 0;
            last = line_end && beat == pixels / 2 - 1;
            stream_beat(stream, channel, beat_data(stream, image, flags, 2 * beat, y, width, height), user, last, taken);
            if (user && number < MAX_FRAMES && !stream_abort[stream][channel]) frame_start[stream][channel][number] = taken;
        end
        if (cut) break;
    end

    frame_end[stream][channel] = taken;
    if (stream == DISPLAY) search_armed[channel] = 1'b1;
    stream_idle(stream, channel);
endtask

// One driver process a stream and channel takes frame requests, so the
// frame code exists twelve times however many callers send frames.
int frame_image       [2][CHANNELS];
int frame_width       [2][CHANNELS];
int frame_height      [2][CHANNELS];
int frame_lines       [2][CHANNELS];
int frame_flags       [2][CHANNELS];
int frame_fault       [2][CHANNELS];
int frame_fault_line  [2][CHANNELS];
int frame_fault_count [2][CHANNELS];
bit frame_request     [2][CHANNELS];
event frame_go;
event frame_finished;

for (genvar s = 0; s < 2; s++) begin : g_stream
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        initial begin
            frame_request[s][c] = 1'b0;
            forever begin
                @(frame_go);
                if (frame_request[s][c]) begin
                    stream_frame(s, c, frame_image[s][c], frame_width[s][c], frame_height[s][c], frame_lines[s][c],
                                 frame_flags[s][c], frame_fault[s][c], frame_fault_line[s][c], frame_fault_count[s][c]);
                    frame_request[s][c] = 1'b0;
                    -> frame_finished;
                end
            end
        end
    end
end

// Sends one frame on every channel in the mask, all starting on one edge,
// that edge being delay cycles after the next falling edge. Frames of both
// streams may run at once from two callers.
task automatic stream_frames(input int stream, input logic [5:0] mask, input int images [CHANNELS], input int width, input int height,
                             input int lines_sent, input int flags, input int fault, input int fault_line, input int fault_count,
                             input int delay = 0);
    bit waiting;
    @(negedge clk_core);
    repeat (delay) @(negedge clk_core);
    for (int c = 0; c < channel_count; c++) begin
        if (mask[c]) begin
            frame_image[stream][c]       = images[c];
            frame_width[stream][c]       = width;
            frame_height[stream][c]      = height;
            frame_lines[stream][c]       = lines_sent;
            frame_flags[stream][c]       = flags;
            frame_fault[stream][c]       = fault;
            frame_fault_line[stream][c]  = fault_line;
            frame_fault_count[stream][c] = fault_count;
            frame_request[stream][c]     = 1'b1;
        end
    end
    -> frame_go;
    waiting = 1'b1;
    while (waiting) begin
        waiting = 1'b0;
        for (int c = 0; c < channel_count; c++) if (mask[c] && frame_request[stream][c]) waiting = 1'b1;
        if (waiting) @(frame_finished);
    end
endtask

// The same image on every channel in the mask, 64 x 32, no faults.
task automatic thumbnail_frames(input int stream, input logic [5:0] mask, input int images [CHANNELS]);
    stream_frames(stream, mask, images, 64, 32, 0, 0, FAULT_NONE, -1, 0);
endtask
