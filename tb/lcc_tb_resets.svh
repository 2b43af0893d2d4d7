// ----------------------------------------------------------------------------
// lcc_tb_resets.svh  Reset runs: domains, crossing sweep, random starts
// ----------------------------------------------------------------------------

// ---- Reset helpers ----------------------------------------------------------

function automatic string parity_name(input int writes);
    if (writes % 2 == 0) return "even";
    return "odd";
endfunction

function automatic string kind_name(input int kind);
    if (kind == 1) return "core";
    if (kind == 2) return "ring";
    return "core and ring";
endfunction

task automatic assert_reset(input bit core, input bit ring);
    if (core) begin
        rst_core_n = 1'b0;
        for (int s = 0; s < 2; s++)
            for (int c = 0; c < channel_count; c++) stream_abort[s][c] = 1'b1;
    end
    if (ring) rst_ring_n = 1'b0;
endtask

task automatic release_reset(input bit core, input bit ring);
    if (core) begin
        rst_core_n = 1'b1;
        bench_core_reset();
        follow_core_reset();
        for (int s = 0; s < 2; s++)
            for (int c = 0; c < channel_count; c++) stream_abort[s][c] = 1'b0;
    end
    if (ring) begin
        rst_ring_n = 1'b1;
        shadow_ring_reset();
    end
endtask

// Adds one write of SPARE1 where needed so that every node in the mask has
// seen an even or an odd number of writes since its last ring reset.
task automatic set_write_parity(input int parity, input logic [6:0] nodes = 7'h7F);
    int          hops [$];
    int          addresses [$];
    logic [15:0] values [$];
    for (int hop = 0; hop < node_count; hop++) begin
        if (nodes[hop] && ring_writes[hop] % 2 != parity) begin
            hops.push_back(hop);
            addresses.push_back(hop == 0 ? TOP_SPARE1 : REG_SPARE1);
            values.push_back(16'h5A00 + 16'(ring_writes[hop]));
        end
    end
    if (hops.size() != 0) begin
        ring_write_list(hops, addresses, values);
        ring_wait(20);
    end
endtask

// No whole frame may leave the ring after a ring reset ends until the bench
// sends one that meets every node out of reset.
task automatic expect_no_whole_frame(input string what);
    foreach (ring_rx_cycles[i]) begin
        if (ring_rx_lengths[i] > 4)
            fail($sformatf("%s: %0d bytes left the ring as one frame", what, ring_rx_lengths[i]));
        if (ring_rx_cycles[i] > ring_release_edge && ring_rx_lengths[i] == 4)
            fail($sformatf("%s: frame %08h left the ring whole %0d cycles after the ring reset ended", what, ring_rx_frames[i],
                           ring_rx_cycles[i] - ring_release_edge));
    end
endtask

task automatic write_every_channel(input int address, input logic [15:0] value);
    int          hops [$];
    int          addresses [$];
    logic [15:0] values [$];
    for (int c = 0; c < channel_count; c++) begin
        hops.push_back(c + 1);
        addresses.push_back(address);
        values.push_back(value);
    end
    ring_write_list(hops, addresses, values);
endtask

// Counters, verdict and search count as a core reset leaves them.
task automatic expect_core_cleared(input string what);
    read_channels(6'h3F, '{REG_STATUS, REG_CAM_EV0, REG_CAM_EV1, REG_DISP_EV0, REG_DISP_EV1, REG_DROPS, REG_SEARCHES});
    for (int c = 0; c < channel_count; c++) begin
        expect_register(c, REG_STATUS, 16'h0000, 16'h08FF, what);
        expect_register(c, REG_CAM_EV0, 16'h0000, 16'hFFFF, what);
        expect_register(c, REG_CAM_EV1, 16'h0000, 16'hFFFF, what);
        expect_register(c, REG_DISP_EV0, 16'h0000, 16'hFFFF, what);
        expect_register(c, REG_DISP_EV1, 16'h0000, 16'hFFFF, what);
        expect_register(c, REG_DROPS, 16'h0000, 16'hFFFF, what);
        expect_register(c, REG_SEARCHES, 16'h0000, 16'hFFFF, what);
    end
    expect_outputs(6'h3F, 6'h00, 6'h00, 6'h00, 6'h00, 6'h00, 6'h00, what);
endtask

// Camera frames of 36 lines and display frames of 32, so that a camera and
// a display frame sent together end with the display. The camera bins hold
// one or two lines of one image row, so the thumbnail is still the image.
localparam int CAMERA_LINES  = 36;
localparam int DISPLAY_LINES = 32;

task automatic camera_frames(input int image);
    int images [CHANNELS];
    images = '{image, image, image, image, image, image};
    stream_frames(CAMERA, 6'h3F, images, 64, CAMERA_LINES, 0, 0, FAULT_NONE, -1, 0);
endtask

task automatic display_frames(input int image);
    int images [CHANNELS];
    images = '{image, image, image, image, image, image};
    stream_frames(DISPLAY, 6'h3F, images, 64, DISPLAY_LINES, 0, 0, FAULT_NONE, -1, 0);
endtask

// A camera frame and a display frame on every port, both offered from the
// first falling edge after a core reset. The display frame ends first and
// is searched with no valid slot. A second display frame then shows the
// camera frame exactly and must find it alone.
task automatic first_cycle_frames(input int camera_image, input int view_image, input string what);
    int expected [CHANNELS];
    fork
        camera_frames(camera_image);
        display_frames(view_image);
    join
    for (int c = 0; c < channel_count; c++) begin
        longint camera_taken;
        longint display_taken;
        camera_taken  = frame_start[CAMERA][c][0] - core_release_edge;
        display_taken = frame_start[DISPLAY][c][0] - core_release_edge;
        if (frame_start[CAMERA][c][0] < 0 || camera_taken < RESET_EXIT + 1 || camera_taken > READY_LATE + 1)
            fail($sformatf("%s: channel %0d camera tuser taken on edge %0d after the reset ended", what, c, camera_taken));
        if (frame_start[DISPLAY][c][0] < 0 || display_taken < RESET_EXIT + 1 || display_taken > READY_LATE + 1)
            fail($sformatf("%s: channel %0d readback tuser taken on edge %0d after the reset ended", what, c, display_taken));
        expected[c] = 1;
    end
    wait_searches(6'h3F, expected, what);
    read_channels(6'h3F, '{REG_STATUS, REG_CAM_EV0, REG_CAM_EV1, REG_DISP_EV0, REG_DISP_EV1, REG_DROPS});
    for (int c = 0; c < channel_count; c++) begin
        expect_register(c, REG_STATUS, 16'h0082, 16'h0087, {what, ", search with no valid slot"});
        expect_register(c, REG_CAM_EV0, 16'h0000, 16'hFFFF, what);
        expect_register(c, REG_CAM_EV1, 16'h0000, 16'hFFFF, what);
        expect_register(c, REG_DISP_EV0, 16'h0000, 16'hFFFF, what);
        expect_register(c, REG_DISP_EV1, 16'h0000, 16'hFFFF, what);
        expect_register(c, REG_DROPS, 16'h0000, 16'hFFFF, what);
        expected[c] = 2;
    end
    display_frames(view_image);
    wait_searches(6'h3F, expected, what);
    expect_exact(6'h3F, 0, 0, 0, 0, 1'b1, what);
    expect_outputs(6'h3F, 6'h3F, 6'h3F, 6'h3F, 6'h3F, 6'h00, 6'h00, what);
endtask

task automatic expect_snapshot(input logic [15:0] spare0, input string what);
    read_channels(6'h3F, '{REG_SNAP_CTRL, REG_SNAP_EXTENT, REG_SNAP_MARGIN, REG_SNAP_SPARE0});
    for (int c = 0; c < channel_count; c++) begin
        expect_register(c, REG_SNAP_CTRL, ring_shadow[c + 1][REG_CTRL], 16'hFFFF, what);
        expect_register(c, REG_SNAP_EXTENT, ring_shadow[c + 1][REG_EXTENT], 16'hFFFF, what);
        expect_register(c, REG_SNAP_MARGIN, ring_shadow[c + 1][REG_MARGIN], 16'hFFFF, what);
        expect_register(c, REG_SNAP_SPARE0, spare0, 16'hFFFF, what);
    end
endtask

task automatic expect_thresholds(input string what);
    int          hops [$];
    int          addresses [$];
    logic [15:0] values [$];
    for (int c = 0; c < channel_count; c++) begin
        hops.push_back(0);
        addresses.push_back(TOP_THRESH + c);
    end
    ring_read_list(hops, addresses, values);
    for (int c = 0; c < channel_count; c++)
        if (values[c][7:0] !== 8'(expected_threshold(c)))
            fail($sformatf("%s: channel %0d threshold %0d, expected %0d", what, c, values[c][7:0], expected_threshold(c)));
endtask

// ---- Each domain alone, both together ---------------------------------------

// Two delays and one flip at zero shift: two hypotheses, enough for an exact
// winner and a runner-up at another delay.
localparam logic [15:0] RESET_EXTENT = 16'h0900;

task automatic run_reset_domains();
    int expected [CHANNELS];

    power_on();
    for (int k = 0; k < 8; k++) make_texture(2 * k, 32'h0000_2000 + 32'(k), 0);
    for (int k = 0; k < 8; k++) make_view(2 * k + 1, 2 * k, 0, 0, 1'b0);
    configure_thumbnails(6'h3F, CAMERA_LINES, DISPLAY_LINES, RESET_EXTENT);

    // Core reset alone in mid-traffic, even writes
    begin_step("core reset in mid-traffic, even writes");
    write_every_channel(REG_SPARE0, 16'h1111);
    set_write_parity(0);
    camera_frames(0);
    display_frames(1);
    fork
        camera_frames(2);
        begin
            core_wait(600);
            assert_reset(1'b1, 1'b0);
            #40.0;
            release_reset(1'b1, 1'b0);
        end
    join
    begin_step("first cycle after a core reset, even writes");
    first_cycle_frames(4, 5, step);
    check_all_writable(step);
    expect_snapshot(16'h1111, step);

    // Core reset alone during a search, with the ring busy, odd writes. The
    // search covers 36 hypotheses, so that it still runs when the reset
    // comes on any lane count. The extent is set back meanwhile, which the
    // running search does not see.
    begin_step("core reset during a search, odd writes");
    write_every_channel(REG_EXTENT, extent_word(1, 1, 1, 3));
    write_every_channel(REG_SPARE0, 16'h2222);
    camera_frames(6);
    display_frames(7);
    core_wait(100);
    read_channels(6'h3F, '{REG_STATUS});
    for (int c = 0; c < channel_count; c++)
        if (!channel_registers[c][REG_STATUS][0]) fail($sformatf("channel %0d: no search running when the reset comes", c));
    write_every_channel(REG_EXTENT, RESET_EXTENT);
    set_write_parity(1);
    fork
        begin
            assert_reset(1'b1, 1'b0);
            #40.0;
            release_reset(1'b1, 1'b0);
        end
        check_all_writable("ring access during a core reset");
    join
    core_wait(200);
    expect_core_cleared("after a core reset during a search");
    begin_step("first cycle after a core reset, odd writes");
    pulse_reset(1'b1, 1'b0);
    first_cycle_frames(8, 9, step);
    expect_snapshot(16'h2222, step);
    expect_thresholds(step);

    // Ring reset alone in mid-traffic, even writes
    begin_step("ring reset in mid-traffic, even writes");
    write_every_channel(REG_SPARE0, 16'h3333);
    ring_write(0, TOP_THR_MARGIN, 16'h0010);
    set_write_parity(0);
    expect_thresholds("threshold margin written");
    fork
        camera_frames(10);
        begin
            core_wait(200);
            ring_clear();
            fork
                for (int k = 0; k < 4; k++) ring_send(ring_frame(k + 1, 1'b0, REG_SPARE0, 16'h0000), 4);
                begin
                    ring_wait(11);
                    assert_reset(1'b0, 1'b1);
                    #40.0;
                    release_reset(1'b0, 1'b1);
                end
            join

            // The first frame after the release meets nodes still in reset.
            // At most the rest of it may pass a node that leaves reset inside
            // it, and it must write nothing.
            @(negedge clk_ring);
            ring_send(ring_frame(1, 1'b1, REG_SPARE0, 16'h0BAD), 4);
            ring_wait(int'(RING_LATENCY) + 12);
            expect_no_whole_frame("first cycle after a ring reset");
        end
    join
    ring_expect(1, REG_SPARE0, 16'h0000, 16'hFFFF, "write in the first cycle after a ring reset");
    check_all_writable("after a ring reset");
    expect_thresholds("after a ring reset");

    // The camera frame crossed the ring reset untouched. The core took the
    // reset values, so the geometry is written again before a display frame.
    begin_step("search after a ring reset");
    configure_thumbnails(6'h3F, CAMERA_LINES, DISPLAY_LINES, RESET_EXTENT);
    display_frames(11);
    expected = '{3, 3, 3, 3, 3, 3};
    wait_searches(6'h3F, expected, step);
    expect_exact(6'h3F, 0, 0, 0, 0, 1'b0, step);
    expect_snapshot(16'h0000, step);

    // Ring reset alone, odd writes
    begin_step("ring reset, odd writes");
    write_every_channel(REG_SPARE0, 16'h4444);
    ring_write(0, TOP_THR_MARGIN, 16'h0030);
    set_write_parity(1);
    pulse_reset(1'b0, 1'b1);
    ring_wait(20);
    check_all_writable(step);
    expect_thresholds(step);
    configure_thumbnails(6'h3F, CAMERA_LINES, DISPLAY_LINES, RESET_EXTENT);
    camera_frames(12);
    display_frames(13);
    expected = '{4, 4, 4, 4, 4, 4};
    wait_searches(6'h3F, expected, step);
    expect_exact(6'h3F, 0, 0, 0, 0, 1'b0, step);
    expect_snapshot(16'h0000, step);

    // Both resets together at the minimum length, in mid-traffic
    begin_step("both resets in mid-traffic");
    write_every_channel(REG_SPARE0, 16'h5555);
    fork
        camera_frames(14);
        begin
            core_wait(300);
            ring_clear();
            fork
                for (int k = 0; k < 3; k++) ring_send(ring_frame(k, 1'b1, 'h11, 16'h0BAD), 4);
                begin
                    ring_wait(6);
                    assert_reset(1'b1, 1'b1);
                    #40.0;
                    release_reset(1'b1, 1'b1);
                end
            join
            @(negedge clk_ring);
            ring_send(ring_frame(2, 1'b1, REG_SPARE0, 16'h0BAD), 4);
            ring_wait(int'(RING_LATENCY) + 12);
            expect_no_whole_frame("first cycle after both resets");
        end
    join
    core_wait(200);
    check_all_writable(step);
    expect_core_cleared(step);
    expect_thresholds(step);

    // With the ring registers at reset values the builders expect 1920 x
    // 1080 frames, so the first-cycle beats here check acceptance alone.
    begin_step("first cycle after both resets");
    pulse_reset(1'b1, 1'b1);
    begin
        int images [CHANNELS];
        images = '{15, 15, 15, 15, 15, 15};
        fork
            stream_frames(CAMERA, 6'h3F, images, 1920, 1080, 1, 0, FAULT_NONE, -1, 0);
            stream_frames(DISPLAY, 6'h3F, images, 1920, 1080, 1, 0, FAULT_NONE, -1, 0);
        join
    end
    for (int c = 0; c < channel_count; c++) begin
        for (int s = 0; s < 2; s++) begin
            longint taken;
            taken = frame_start[s][c][0] - core_release_edge;
            if (frame_start[s][c][0] < 0 || taken < RESET_EXIT + 1 || taken > READY_LATE + 1)
                fail($sformatf("channel %0d %s tuser taken on edge %0d after both resets ended", c, s == CAMERA ? "camera" : "readback", taken));
        end
    end

    // Overlapping resets, released in the other order
    begin_step("overlapping resets");
    write_every_channel(REG_SPARE0, 16'h6666);
    @(negedge clk_core);
    assert_reset(1'b0, 1'b1);
    #13.0;
    assert_reset(1'b1, 1'b0);
    #40.0;
    release_reset(1'b0, 1'b1);
    #17.0;
    release_reset(1'b1, 1'b0);
    core_wait(200);
    check_all_writable(step);
    expect_core_cleared(step);
    configure_thumbnails(6'h3F, CAMERA_LINES, DISPLAY_LINES, RESET_EXTENT);
    pulse_reset(1'b1, 1'b0);
    first_cycle_frames(14, 15, step);
    expect_snapshot(16'h0000, step);
endtask

// ---- Reset across a configuration transfer ----------------------------------

// Every node crosses its registers with the same logic, which is swept
// twice. First a core reset meets the top's transfer one core cycle at a
// time, from one ring cycle before the edge that stores the write through
// the core side's synchronizer and load; the top's core copy is read back
// through the thresholds, which needs no frame. Then a core reset, a ring
// reset and both meet the transfers of channels 2 and 0 one ring cycle at a
// time. Channel 2 stores three ring cycles before channel 0, so each reset
// falls at two points of the transfer, and a search on both channels reads
// their core copies back through its snapshot. Each kind meets even and odd
// write counts, and afterwards each copy must hold what the ring copy holds.
localparam int SWEEP_CORE_SPAN = 32;
localparam int SWEEP_RING_SPAN = 21;

function automatic int sweep_step(input int offset);
    return offset >= 7 && offset < 24 ? 1 : 7;
endfunction

// Asserts the reset 'offset' core edges after the ring edge before
// 'store_edge', holds it for the minimum and releases it.
task automatic sweep_reset(input longint store_edge, input int offset, input bit core, input bit ring);
    while (ring_cycle < store_edge - 2) @(negedge clk_ring);
    @(posedge clk_ring);
    #0.05;
    repeat (offset) @(posedge clk_core);
    #0.1;
    assert_reset(core, ring);
    #40.0;
    release_reset(core, ring);
endtask

task automatic expect_sweep_thresholds(input logic [15:0] margin, input logic [15:0] values [$], input int first);
    if (values[first] !== margin)
        fail($sformatf("ring copy of THR_MARGIN reads %04h, expected %04h", values[first], margin));
    for (int c = 0; c < channel_count; c++)
        if (values[first + 1 + c][7:0] !== 8'(expected_threshold(c)))
            fail($sformatf("core copy of the top: channel %0d threshold %0d, expected %0d", c, values[first + 1 + c][7:0],
                           expected_threshold(c)));
endtask

task automatic run_reset_sweep();
    int          searches;
    int          count;
    int          hops [$];
    int          addresses [$];
    int          kinds [3];

    power_on();
    hops      = '{0, 0, 0, 0, 0, 0, 0};
    addresses = '{TOP_THR_MARGIN, TOP_THRESH, TOP_THRESH + 1, TOP_THRESH + 2, TOP_THRESH + 3, TOP_THRESH + 4, TOP_THRESH + 5};

    // Core reset across the top's transfer
    for (int offset = 0; offset < SWEEP_CORE_SPAN; offset += sweep_step(offset)) begin
        logic [15:0] margin;
        logic [15:0] values [$];
        longint      store_edge;

        margin = ring_writes[0] % 2 == 0 ? 16'h0030 : 16'h0010;
        begin_step($sformatf("core reset %0d core cycles into a transfer of the top, %s writes", offset, parity_name(ring_writes[0])));
        ring_clear();
        store_edge = ring_cycle + 1 + 3;
        fork
            ring_send(ring_frame(0, 1'b1, TOP_THR_MARGIN, margin), 4);
            sweep_reset(store_edge, offset, 1'b1, 1'b0);
        join
        ring_writes[0]++;
        ring_shadow[0][TOP_THR_MARGIN] = margin;
        core_wait(200);
        ring_read_list(hops, addresses, values);
        expect_sweep_thresholds(margin, values, 0);
    end

    // Each kind across the transfers of channels 2 and 0
    make_texture(0, 32'h0000_5000, 64);
    configure_thumbnails(6'h05, 32, 32, 16'h0000);
    searches = 0;
    count    = 0;
    kinds    = '{1, 2, 3};
    foreach (kinds[k]) begin
        for (int offset = 0; offset < SWEEP_RING_SPAN; offset += 7) begin
            bit          core;
            bit          ring;
            logic [15:0] spare [2];
            logic [15:0] margin;
            logic [15:0] expected_margin;
            int          expected [CHANNELS];
            int          views [CHANNELS];
            logic [15:0] values [$];
            longint      store_edge;

            core     = kinds[k][0];
            ring     = kinds[k][1];
            spare[0] = 16'h1000 + 16'(100 * k + offset);
            spare[1] = 16'h2000 + 16'(100 * k + offset);
            margin   = count % 2 == 0 ? 16'h0030 : 16'h0010;
            set_write_parity(count % 2, 7'h09);
            begin_step($sformatf("%s reset %0d and %0d core cycles into transfers, %s writes", kind_name(kinds[k]), offset, offset + 21,
                                 parity_name(count)));
            count++;

            // Channel 2 stores on the edge that brings it the fourth byte of
            // the first frame, three edges after the top node. The second
            // frame starts five edges after the first, and channel 0 stores
            // it one edge after the top node, three edges after channel 2.
            ring_clear();
            store_edge = ring_cycle + 1 + 3 + 5 + 1;
            fork
                begin
                    ring_send(ring_frame(3, 1'b1, REG_SPARE0, spare[1]), 4);
                    ring_send(ring_frame(1, 1'b1, REG_SPARE0, spare[0]), 4);
                    ring_send(ring_frame(0, 1'b1, TOP_THR_MARGIN, margin), 4);
                end
                sweep_reset(store_edge, offset, core, ring);
            join
            if (!ring) begin
                ring_writes[3]++;
                ring_writes[1]++;
                ring_writes[0]++;
            end
            if (ring) begin
                spare = '{16'h0000, 16'h0000};
                expected_margin = 16'h0020;
            end else begin
                expected_margin = margin;
            end
            ring_shadow[1][REG_SPARE0]     = spare[0];
            ring_shadow[3][REG_SPARE0]     = spare[1];
            ring_shadow[0][TOP_THR_MARGIN] = expected_margin;

            // A search with no valid slot ends at once and leaves the
            // snapshot. After a ring reset the nodes leave reset before the
            // geometry is written again.
            if (ring) begin
                ring_wait(8);
                configure_thumbnails(6'h05, 32, 32, 16'h0000);
            end
            if (core) searches = 0;
            searches++;
            views = '{0, 0, 0, 0, 0, 0};
            stream_frames(DISPLAY, 6'h05, views, 64, 32, 0, 0, FAULT_NONE, -1, 0);
            expected = '{searches, 0, searches, 0, 0, 0};
            wait_searches(6'h05, expected, step);

            ring_read_list('{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 3, 3, 3},
                           '{TOP_THR_MARGIN, TOP_THRESH, TOP_THRESH + 1, TOP_THRESH + 2, TOP_THRESH + 3, TOP_THRESH + 4, TOP_THRESH + 5,
                             REG_SPARE0, REG_SNAP_SPARE0, REG_STATUS, REG_SPARE0, REG_SNAP_SPARE0, REG_STATUS}, values);
            expect_sweep_thresholds(expected_margin, values, 0);
            for (int n = 0; n < 2; n++) begin
                int channel;
                channel = 2 * n;
                if (values[7 + 3 * n] !== spare[n])
                    fail($sformatf("ring copy of channel %0d SPARE0 reads %04h, expected %04h", channel, values[7 + 3 * n], spare[n]));
                if (values[8 + 3 * n] !== spare[n])
                    fail($sformatf("core copy of channel %0d SPARE0 reads %04h, expected %04h", channel, values[8 + 3 * n], spare[n]));
                if (values[9 + 3 * n][7:0] !== 8'h82)
                    fail($sformatf("channel %0d STATUS reads %04h after a search with no valid slot, expected 0082 under mask 00ff",
                                   channel, values[9 + 3 * n]));
            end
        end
    end

    ring_reset_at_completion();
endtask

// ---- Ring reset across a display completion ---------------------------------

// A ring reset returns CTRL.enable to 1 in the ring registers, but the core
// copy takes the reset values only through the transfer that the ring side
// starts in its first cycle out of reset. The toggle is first brought back
// to its reset value by the forced transfer and an odd number of writes,
// each alone, so that the reset itself moves nothing across. A display
// thumbnail that completes while the reset is held then meets enable 0: it
// starts no search and does not wait for one.
localparam int COMPLETION_LEAD = 60;
localparam int FRAME_BEATS     = 64 / 2 * 32;

task automatic ring_reset_at_completion();
    int          views [CHANNELS];
    int          addresses [$];
    logic [15:0] values [$];
    logic [15:0] searches [2];
    longint      first_beat;

    begin_step("ring reset held across a display completion, enable 0");
    pulse_reset(1'b0, 1'b1);
    ring_wait(8);

    // display geometry of 64 x 32, then enable 0, one write at a time
    addresses = '{REG_DISP_WIDTH, REG_DISP_HEIGHT, REG_DISP_RECIP, REG_DISP_RECIP + 1, REG_DISP_RECIP + 2, REG_DISP_RECIP + 3,
                  REG_CTRL};
    values    = '{16'd64, 16'd32, reciprocal(1), reciprocal(2), reciprocal(2), reciprocal(4), 16'h0000};
    foreach (addresses[k]) begin
        ring_write_list('{1, 3}, '{addresses[k], addresses[k]}, '{values[k], values[k]});
        ring_wait(20);
    end
    read_channels(6'h05, '{REG_SEARCHES});
    searches = '{channel_registers[0][REG_SEARCHES], channel_registers[2][REG_SEARCHES]};

    // The reset reaches the ring registers well before the last beat and is
    // held far beyond the completion of the thumbnail.
    views      = '{0, 0, 0, 0, 0, 0};
    first_beat = stream_beats[DISPLAY][0];
    fork
        stream_frames(DISPLAY, 6'h05, views, 64, 32, 0, 0, FAULT_NONE, -1, 0);
        begin
            while (stream_beats[DISPLAY][0] < first_beat + FRAME_BEATS - COMPLETION_LEAD) @(negedge clk_core);
            clear_of_clock_edges();
            assert_reset(1'b0, 1'b1);
            #200.0;
            clear_of_clock_edges();
            release_reset(1'b0, 1'b1);
        end
    join
    ring_wait(20);
    core_wait(300);

    read_channels(6'h05, '{REG_SEARCHES, REG_STATUS});
    for (int n = 0; n < 2; n++) begin
        expect_register(2 * n, REG_SEARCHES, searches[n], 16'hFFFF, "no search after the completion");
        expect_register(2 * n, REG_STATUS, 16'h0000, 16'h0801, "no search after the completion");
    end
endtask

// ---- Random start states ----------------------------------------------------

logic [31:0] random_state = 32'h1234_5678;

function automatic int random_below(input int limit);
    random_state = mix_hash(random_state, 32'h0000_0077);
    return int'(random_state % 32'(limit));
endfunction

// Legal random values for the registers a round may write. THR_INIT stays at
// its reset value, extents stay small, and the stream timeout stays long.
task automatic random_configuration();
    int          hops [$];
    int          addresses [$];
    logic [15:0] values [$];
    for (int c = 0; c < channel_count; c++) begin
        hops.push_back(c + 1); addresses.push_back(REG_CTRL);
        values.push_back(16'(1 | random_below(2) << 1));
        hops.push_back(c + 1); addresses.push_back(REG_EXTENT);
        values.push_back(extent_word(random_below(2), random_below(2), random_below(2), 1 + random_below(3)));
        hops.push_back(c + 1); addresses.push_back(REG_MARGIN);
        values.push_back(16'(random_below(65536)));
        hops.push_back(c + 1); addresses.push_back(REG_SPARE0);
        values.push_back(16'(random_below(65536)));
    end
    hops.push_back(0); addresses.push_back(TOP_THR_MARGIN);  values.push_back(16'(random_below(64)));
    hops.push_back(0); addresses.push_back(TOP_SWAP_MARGIN); values.push_back(16'(random_below(4096)));
    hops.push_back(0); addresses.push_back(TOP_LAT_BOUND);   values.push_back(16'(1 + random_below(65535)));
    hops.push_back(0); addresses.push_back(TOP_STALE_LIMIT); values.push_back(16'(64 + random_below(65000)));
    ring_write_list(hops, addresses, values);
endtask

// Camera frames with random faults on random channels until the reset, one
// display frame and register writes early in the round. The display frame
// and the writes end before any reset, so no search can start between a
// ring reset and the next write of EXTENT, and no write is lost.
bit traffic_stop = 1'b0;

task automatic random_traffic();
    fork
        begin
            while (!traffic_stop) begin
                int images [CHANNELS];
                for (int c = 0; c < channel_count; c++) images[c] = 16 + random_below(8);
                stream_frames(CAMERA, 6'(random_below(64)), images, 64, CAMERA_LINES,
                              random_below(2) == 0 ? 0 : 1 + random_below(80), random_below(4) == 0 ? FLAG_NO_TUSER : 0,
                              random_below(5), random_below(CAMERA_LINES), 1 + random_below(20));
            end
        end
        begin
            int images [CHANNELS];
            core_wait(random_below(200));
            for (int c = 0; c < channel_count; c++) images[c] = 24 + random_below(8);
            stream_frames(DISPLAY, 6'(random_below(64)), images, 64, DISPLAY_LINES, 0, 0, FAULT_NONE, -1, 0);
        end
        begin
            longint stop;
            stop = core_cycle + 300;
            while (core_cycle < stop) random_configuration();
        end
    join
endtask

// Each round applies one kind of reset, so that three rounds cover the core
// reset, the ring reset and both, in an order that the seed sets. With
// +verilator+rand+reset+2 the run starts from a random state, and its
// power-on reset has the minimum length.
task automatic run_reset_random();
    int seed;
    int rounds;
    int first_kind;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 3;
    random_state = 32'(seed);
    power_on(1'b1);

    for (int k = 0; k < 8; k++) make_texture(16 + k, 32'h0000_3000 + 32'(k) + 32'(seed << 8), 64);
    for (int k = 0; k < 8; k++) make_view(24 + k, 16 + k, random_below(3) - 1, random_below(3) - 1, 1'b0);
    for (int k = 0; k < 4; k++) make_texture(32 + 2 * k, 32'h0000_4000 + 32'(k) + 32'(seed << 8), 0);
    for (int k = 0; k < 4; k++) make_view(33 + 2 * k, 32 + 2 * k, 0, 0, 1'b0);
    configure_thumbnails(6'h3F, CAMERA_LINES, DISPLAY_LINES, RESET_EXTENT);
    first_kind = random_below(3);

    for (int round = 0; round < rounds; round++) begin
        int          kind;
        int          expected [CHANNELS];
        int          searches [CHANNELS];
        int          hops [$];
        int          addresses [$];
        logic [15:0] values [$];

        begin_step($sformatf("random round %0d", round));
        kind = 1 + (first_kind + round) % 3;

        // A ring reset alone leaves the streams running to the ends of
        // their frames, a core reset cuts them.
        traffic_stop = 1'b0;
        fork
            random_traffic();
            begin
                core_wait(1300 + random_below(1500));
                delay_ps(random_below(997));
                clear_of_clock_edges();
                traffic_stop = 1'b1;
                assert_reset(kind[0], kind[1]);
                #40.0;
                if (random_below(2) == 0) delay_ps(random_below(60_000));
                clear_of_clock_edges();
                release_reset(kind[0], kind[1]);
            end
        join
        for (int s = 0; s < 2; s++)
            for (int c = 0; c < channel_count; c++) stream_abort[s][c] = 1'b0;
        core_wait(300);

        begin_step($sformatf("random round %0d after a %s reset", round, kind_name(kind)));
        if (kind[0]) expect_core_cleared(step);
        check_all_writable(step);

        // Let a search that survived end, then one clean search. The
        // threshold margin pins the threshold to THR_LO whatever the
        // average has learnt. The ring registers need the geometry again
        // only after a ring reset. SPARE0 is the variance floor, so the
        // random value that a core reset keeps is cleared.
        read_channels(6'h3F, '{REG_SEARCHES});
        for (int c = 0; c < channel_count; c++) searches[c] = int'(channel_registers[c][REG_SEARCHES]);
        wait_searches(6'h3F, searches, step);
        if (kind[1]) configure_thumbnails(6'h3F, CAMERA_LINES, DISPLAY_LINES, RESET_EXTENT);
        for (int c = 0; c < channel_count; c++) begin
            hops.push_back(c + 1); addresses.push_back(REG_CTRL);   values.push_back(16'h0001);
            hops.push_back(c + 1); addresses.push_back(REG_MARGIN); values.push_back(16'h0810);
            hops.push_back(c + 1); addresses.push_back(REG_EXTENT); values.push_back(RESET_EXTENT);
            hops.push_back(c + 1); addresses.push_back(REG_SPARE0); values.push_back(16'h0000);
        end
        hops.push_back(0); addresses.push_back(TOP_THR_MARGIN); values.push_back(16'h00FF);
        hops.push_back(0); addresses.push_back(TOP_THR_LIMITS); values.push_back(16'hC040);
        ring_write_list(hops, addresses, values);
        ring_wait(20);
        for (int c = 0; c < channel_count; c++) threshold_average[c] = 0;

        camera_frames(32 + 2 * (round % 4));
        display_frames(33 + 2 * (round % 4));
        for (int c = 0; c < channel_count; c++) expected[c] = searches[c] + 1;
        wait_searches(6'h3F, expected, step);
        expect_exact(6'h3F, 0, 0, 0, 0, 1'b0, step);
        expect_outputs(6'h3F, 6'h3F, 6'h3F, 6'h3F, 6'h3F, 6'h00, 6'h00, step);
    end
endtask
