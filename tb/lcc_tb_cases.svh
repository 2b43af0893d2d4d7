// ----------------------------------------------------------------------------
// lcc_tb_cases.svh  Generated case player and the workload run
// ----------------------------------------------------------------------------

localparam string CASE_FOLDER = "tests/cases";

localparam int OP_END        = 'h00;
localparam int OP_WRITE      = 'h01;
localparam int OP_CHECK_REG  = 'h02;
localparam int OP_CAM_FRAME  = 'h03;
localparam int OP_DISP_FRAME = 'h04;
localparam int OP_WAIT       = 'h05;
localparam int OP_WAIT_DONE  = 'h06;
localparam int OP_CHECK_OUT  = 'h07;
localparam int OP_CHECK_LAT  = 'h08;
localparam int OP_RESET_CORE = 'h09;
localparam int OP_RESET_RING = 'h0A;
localparam int OP_MARK       = 'h0B;
localparam int OP_PAIR_FRAME = 'h0C;

localparam int COMMAND_WORDS = 16;
localparam int COMMANDS      = 2048;
localparam int FRAME_SETTLE  = 300;

// The longest wait for searches to end: a full search at 12 lanes with the
// permitted overhead, and some room.
localparam longint SEARCH_LIMIT = 1_000_000;

logic [31:0] script_memory [COMMANDS * COMMAND_WORDS];
int          case_words  = COMMANDS * COMMAND_WORDS;

// ---- Resets -----------------------------------------------------------------

// Bench state that follows a core reset of the design.
task automatic bench_core_reset();
    clear_frame_records();
    for (int c = 0; c < channel_count; c++) search_armed[c] = 1'b0;
endtask

// Holds the chosen resets low for exactly 8 ring clock cycles, the minimum.
// Streams in flight on a core reset are cut at their next beat.
task automatic pulse_reset(input bit core, input bit ring);
    if (core) begin
        rst_core_n = 1'b0;
        for (int s = 0; s < 2; s++)
            for (int c = 0; c < channel_count; c++) stream_abort[s][c] = 1'b1;
    end
    if (ring) rst_ring_n = 1'b0;
    #40.0;
    if (core) rst_core_n = 1'b1;
    if (ring) rst_ring_n = 1'b1;
    if (core) begin
        bench_core_reset();
        for (int s = 0; s < 2; s++)
            for (int c = 0; c < channel_count; c++) stream_abort[s][c] = 1'b0;
    end
    if (ring) shadow_ring_reset();
endtask

// ---- Waiting for searches ---------------------------------------------------

// Polls SEARCHES and STATUS of every channel in the mask until each has
// started its expected number of searches and none is busy or holds a
// waiting display thumbnail, then lets 100 core cycles pass. A channel that
// stays idle short of its count for IDLE_LIMIT cycles will not get there.
localparam longint IDLE_LIMIT = 20_000;

task automatic wait_searches(input logic [5:0] mask, input int expected [CHANNELS], input string what);
    longint      start;
    longint      idle_since;
    logic [15:0] last_counts [CHANNELS];
    start      = core_cycle;
    idle_since = core_cycle;
    for (int c = 0; c < channel_count; c++) last_counts[c] = 16'hFFFF;
    forever begin
        int          hops [$];
        int          addresses [$];
        logic [15:0] values [$];
        bit          done;
        bit          idle;

        for (int c = 0; c < channel_count; c++) begin
            if (mask[c]) begin
                hops.push_back(c + 1);
                addresses.push_back(REG_SEARCHES);
                hops.push_back(c + 1);
                addresses.push_back(REG_STATUS);
            end
        end
        ring_read_list(hops, addresses, values);

        done = 1'b1;
        idle = 1'b1;
        for (int k = 0; k < hops.size() / 2; k++) begin
            int          channel;
            logic [15:0] searches;
            logic [15:0] status;
            logic [15:0] target;
            channel  = hops[2 * k] - 1;
            searches = values[2 * k];
            status   = values[2 * k + 1];
            target   = 16'(expected[channel]);
            if ($signed(searches - target) > 0) begin
                fail($sformatf("%s: channel %0d started %0d searches, expected %0d", what, channel, searches, target));
                return;
            end
            if (searches != target || status[0] || status[11]) done = 1'b0;
            if (status[0] || status[11] || searches != last_counts[channel]) idle = 1'b0;
            last_counts[channel] = searches;
        end
        if (done) break;

        if (!idle) idle_since = core_cycle;
        if (core_cycle - idle_since > IDLE_LIMIT) begin
            fail($sformatf("%s: searches on %b stopped short of the expected counts", what, mask));
            return;
        end

        if (core_cycle - start > SEARCH_LIMIT) begin
            fail($sformatf("%s: searches on %b not done after %0d core cycles", what, mask, SEARCH_LIMIT));
            return;
        end
    end
    core_wait(100);
endtask

// ---- Ring command bursts ----------------------------------------------------

function automatic logic [31:0] script_word(input int command, input int k);
    return script_memory[COMMAND_WORDS * command + k];
endfunction

// Consecutive writes go out as one burst of frames and end together, 20
// ring cycles after the last frame has returned.
task automatic play_writes(input int first, input int last);
    int          hops [$];
    int          addresses [$];
    logic [15:0] values [$];
    for (int command = first; command <= last; command++) begin
        logic [31:0] mask;
        mask = script_word(command, 1);
        for (int hop = 0; hop < node_count; hop++) begin
            if (mask[hop]) begin
                hops.push_back(hop);
                addresses.push_back(int'(script_word(command, 2)));
                values.push_back(script_word(command, 3)[15:0]);
            end
        end
    end
    ring_write_list(hops, addresses, values);
    ring_wait(20);
endtask

// Consecutive register and latency checks are read in one burst, each
// command's reads in its own place, and compared afterwards.
task automatic play_reads(input int first, input int last);
    int          hops [$];
    int          addresses [$];
    logic [15:0] values [$];
    int          index;

    for (int command = first; command <= last; command++) begin
        if (script_word(command, 0) == OP_CHECK_REG) begin
            hops.push_back(int'(script_word(command, 1)));
            addresses.push_back(int'(script_word(command, 2)));
        end else begin
            hops.push_back(int'(script_word(command, 1)) + 1);
            addresses.push_back(REG_LAT_LO);
            hops.push_back(int'(script_word(command, 1)) + 1);
            addresses.push_back(REG_LAT_HI);
        end
    end
    ring_read_list(hops, addresses, values);

    index = 0;
    for (int command = first; command <= last; command++) begin
        logic [31:0] word [COMMAND_WORDS];
        for (int k = 0; k < COMMAND_WORDS; k++) word[k] = script_word(command, k);
        if (word[0] == OP_CHECK_REG) begin
            if (((values[index] ^ word[3][15:0]) & word[4][15:0]) != 0)
                fail($sformatf("command %0d: hop %0d register %02h reads %04h, expected %04h under mask %04h",
                               command, word[1], word[2], values[index], word[3][15:0], word[4][15:0]));
            index++;
        end else begin
            check_latency(command, word, {values[index + 1], values[index]});
            index += 2;
        end
    end
endtask

task automatic check_latency(input int command, input logic [31:0] word [COMMAND_WORDS], input logic [31:0] latency);
    int          channel;
    int          display;
    int          camera;
    logic [31:0] expected;
    logic [31:0] difference;
    channel = int'(word[1]);
    display = int'(word[2]);
    camera  = int'(word[3]);
    if (display >= MAX_FRAMES || camera >= MAX_FRAMES || frame_start[DISPLAY][channel][display] < 0
        || frame_start[CAMERA][channel][camera] < 0) begin
        fail($sformatf("command %0d: no tuser beat recorded for display frame %0d or camera frame %0d", command, display, camera));
    end else begin
        expected   = 32'(frame_start[DISPLAY][channel][display] - frame_start[CAMERA][channel][camera]);
        difference = latency - expected;
        if ($signed(difference) > $signed(word[4]) || -$signed(difference) > $signed(word[4]))
            fail($sformatf("command %0d: channel %0d latency %0d, expected %0d within %0d", command, channel, latency, expected, word[4]));
    end
endtask

// ---- Other commands ---------------------------------------------------------

task automatic play_command(input int index, input logic [31:0] word [COMMAND_WORDS], output bit finished);
    finished = 1'b0;
    case (word[0])
        OP_END: finished = 1'b1;

        OP_CAM_FRAME, OP_DISP_FRAME: begin
            int images [CHANNELS];
            for (int c = 0; c < channel_count; c++) images[c] = int'(word[2 + c]);
            stream_frames(word[0] == OP_CAM_FRAME ? CAMERA : DISPLAY, word[1][5:0], images, int'(word[8]), int'(word[9]),
                          int'(word[10]), int'(word[11]), int'(word[12]), int'(word[13]), int'(word[14]));
        end

        // Both streams start from one falling edge, so the first beats at
        // the top ports are exactly the offset apart.
        OP_PAIR_FRAME: begin
            int cameras [CHANNELS];
            int displays [CHANNELS];
            int offset;
            int width;
            int height;
            for (int c = 0; c < channel_count; c++) begin
                cameras[c]  = int'(word[2 + c]);
                displays[c] = int'(word[8 + c]);
            end
            offset = int'(word[14]);
            width  = int'(word[15][15:0]);
            height = int'(word[15][31:16]);
            fork
                stream_frames(CAMERA, word[1][5:0], cameras, width, height, 0, 0, FAULT_NONE, -1, 0, offset > 0 ? offset : 0);
                stream_frames(DISPLAY, word[1][5:0], displays, width, height, 0, 0, FAULT_NONE, -1, 0, offset < 0 ? -offset : 0);
            join
        end

        OP_WAIT: core_wait(longint'(word[1]));

        // A case also waits FRAME_SETTLE after the last beat of any stream,
        // so that the counters of that frame have reached the status
        // registers even when the search ended before the frame.
        OP_WAIT_DONE: begin
            int expected [CHANNELS];
            for (int c = 0; c < channel_count; c++) expected[c] = int'(word[2 + c]);
            wait_searches(word[1][5:0], expected, $sformatf("command %0d", index));
            while (core_cycle < last_beat + FRAME_SETTLE) @(negedge clk_core);
        end

        OP_CHECK_OUT: begin
            logic [5:0] observed [7];
            string      names [7];
            @(negedge clk_core);
            observed = '{verdict_valid, verdict_match, verdict_live, verdict_mirror, alarm_swap, alarm_latency, alarm_score};
            names    = '{"verdict_valid", "verdict_match", "verdict_live", "verdict_mirror", "alarm_swap", "alarm_latency", "alarm_score"};
            for (int k = 0; k < 7; k++) begin
                logic [5:0] expected;
                logic [5:0] mask;
                expected = word[2 + k][5:0];
                mask     = word[2 + k][13:8];
                if (((observed[k] ^ expected) & mask) != 0)
                    fail($sformatf("command %0d: %s is %b, expected %b on channels %b", index, names[k], observed[k], expected, mask));
            end
            if (word[9][8] && alarm_any !== word[9][0])
                fail($sformatf("command %0d: alarm_any is %b, expected %b", index, alarm_any, word[9][0]));
        end

        OP_RESET_CORE, OP_RESET_RING: begin
            pulse_reset(word[0] == OP_RESET_CORE, word[0] == OP_RESET_RING);
            core_wait(200);
        end

        OP_MARK: note($sformatf("mark %0d", word[1]));

        default: begin
            fail($sformatf("command %0d: unknown opcode %08h", index, word[0]));
            finished = 1'b1;
        end
    endcase
endtask

// ---- Case player ------------------------------------------------------------

function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
endfunction

task automatic play_case(input string name);
    string images;
    string script;
    int    command;

    step   = name;
    images = {CASE_FOLDER, "/", name, "/images.hex"};
    script = {CASE_FOLDER, "/", name, "/script.hex"};
    if (!file_exists(images) || !file_exists(script)) begin
        fail($sformatf("case %s: %s or %s cannot be read", name, images, script));
        return;
    end
    for (int i = 0; i < image_words; i++) image_memory[i] = '0;
    for (int i = 0; i < case_words; i++) script_memory[i] = 32'hFFFF_FFFF;
    $readmemh(images, image_memory);
    $readmemh(script, script_memory);

    note($sformatf("case %s", name));
    @(negedge clk_core);
    pulse_reset(1'b1, 1'b1);
    core_wait(200);

    command = 0;
    while (command < COMMANDS) begin
        logic [31:0] opcode;
        int          last;
        opcode = script_word(command, 0);
        last   = command;
        if (opcode == OP_WRITE) begin
            while (last + 1 < COMMANDS && script_word(last + 1, 0) == OP_WRITE) last++;
            play_writes(command, last);
        end else if (opcode == OP_CHECK_REG || opcode == OP_CHECK_LAT) begin
            while (last + 1 < COMMANDS && (script_word(last + 1, 0) == OP_CHECK_REG || script_word(last + 1, 0) == OP_CHECK_LAT))
                last++;
            play_reads(command, last);
        end else begin
            logic [31:0] word [COMMAND_WORDS];
            bit          finished;
            for (int k = 0; k < COMMAND_WORDS; k++) word[k] = script_word(command, k);
            play_command(command, word, finished);
            if (finished) return;
        end
        command = last + 1;
    end
    fail($sformatf("case %s: no END command", name));
endtask

task automatic run_case_list(input string list);
    int first;
    first = 0;
    if (list == "") fail("no case given (+cases=NAME,NAME)");
    for (int k = 0; k <= list.len(); k++) begin
        if (k == list.len() || list[k] == ",") begin
            if (k > first) play_case(list.substr(first, k - 1));
            first = k + 1;
        end
    end
endtask

// ---- Workload ---------------------------------------------------------------

// search_cycles counts core clock edges from the edge that takes the last
// beat of a display frame at the top port to the edge on which that
// channel's verdict and alarm outputs take the search's result. It therefore
// covers the stream pipe, the last thumbnail row, the search itself, the
// 8-cycle verdict delay and the 3-cycle path to the outputs. The figure is
// the longest such count of the run, which is a full search.
localparam longint BLANKING_CYCLES = 470_000;

// The run also prints the first and last nanosecond of that search, which
// can bound the activity taken for power to the search.
task automatic run_workload(input string name);
    longint longest;
    longint end_cycle;
    string  counts;
    search_cycles.delete();
    search_ends.delete();
    play_case(name);

    longest   = 0;
    end_cycle = 0;
    counts    = "";
    foreach (search_cycles[i]) begin
        counts = $sformatf("%s %0d", counts, search_cycles[i]);
        if (search_cycles[i] > longest) begin
            longest   = search_cycles[i];
            end_cycle = search_ends[i];
        end
    end
    if (search_cycles.size() == 0) begin
        fail("workload: no search result reached the outputs");
        return;
    end
    note($sformatf("workload: searches timed in core cycles:%s", counts));
    $display("FIGURE search_start_ns %0d", longint'((end_cycle - longest) * core_period_ns));
    $display("FIGURE search_end_ns %0d", longint'(end_cycle * core_period_ns));
    if (longest > BLANKING_CYCLES)
        fail($sformatf("workload: search took %0d core cycles, more than the %0d of vertical blanking", longest, BLANKING_CYCLES));
    $display("FIGURE search_cycles %0d", longest);
    $display("FIGURE lanes %0d", `LCC_LANES);
endtask
