// ----------------------------------------------------------------------------
// lcc_tb_util.svh  Bench errors, watchdog, waits and images
// ----------------------------------------------------------------------------

// ---- Errors and end of run --------------------------------------------------

int    error_count   = 0;
string step          = "start";

// Loop bounds held in variables keep Verilator from unrolling loops whose
// bodies inline large tasks.
int    channel_count = CHANNELS;
int    node_count    = NODES;

function automatic void finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
endfunction

function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns, %s: %s", $realtime, step, message);
    if (error_count >= 200) begin
        $display("lcc_tb: too many errors, run stopped");
        finish_run();
    end
endfunction

function automatic void note(input string message);
    $display("lcc_tb: %0.3f ns: %s", $realtime, message);
endfunction

// Steps of the bench's own runs are printed with the core cycle, for
// locating a failure and for timing the runs.
function automatic void begin_step(input string name);
    step = name;
    $display("lcc_tb: core cycle %0d: %s", core_cycle, name);
endfunction

// ---- Watchdog ---------------------------------------------------------------

longint watchdog_ns = 0;

initial begin
    @(run_go);
    repeat (watchdog_ns / 1000) #1000;
    error_count++;
    $display("ERROR: watchdog expired after %0d ns in step '%s'", watchdog_ns, step);
    $display("BENCH FAIL (watchdog)");
    $finish;
end

// ---- Power window -----------------------------------------------------------

// The workload on a gate netlist of six partitions takes over an hour, so the
// activity for power can be taken from its first part. With +stop_ns=N the
// run ends at N ns with the checks made up to then, and prints the window.
longint stop_ns = 0;

initial begin
    @(run_go);
    if ($value$plusargs("stop_ns=%d", stop_ns) && stop_ns > 0) begin
        repeat (stop_ns / 1000) #1000;
        note($sformatf("run stopped at %0d ns for the power window, in step '%s'", stop_ns, step));
        finish_run();
    end
end

// ---- Waits ------------------------------------------------------------------

task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk_core);
endtask

task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge clk_ring);
endtask

// Whether a clock edge samples a reset that changes in its own time step is
// left to the simulator's order, and the port checks count the edges that
// sampled it. A reset placed at a random time therefore steps off any edge
// of either clock.
function automatic bit on_clock_edge();
    longint now_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    return now_ps % core_period_ps == 0 || now_ps % core_period_ps == core_period_ps - core_high_ps
           || (now_ps >= 1414 && (now_ps - 1414) % 2500 == 0);
endfunction

task automatic clear_of_clock_edges();
    while (on_clock_edge()) #0.001;
endtask

// ---- Images -----------------------------------------------------------------

// An image is 64 x 32 pixels of luma, four pixels a word, 512 words an image,
// laid out as in the generated cases so that both sources share one driver.
localparam int IMAGE_WORDS = 512;
localparam int IMAGES      = 128;

logic [31:0] image_memory [IMAGES * IMAGE_WORDS];

int image_rows    = 32;
int image_columns = 64;
int image_words   = IMAGES * IMAGE_WORDS;

initial for (int i = 0; i < image_words; i++) image_memory[i] = '0;

function automatic logic [7:0] image_pixel(input int image, input int row, input int column);
    logic [31:0] word;
    word = image_memory[IMAGE_WORDS * image + 16 * row + column / 4];
    return word[8 * (column % 4) +: 8];
endfunction

function automatic void set_image_pixel(input int image, input int row, input int column, input logic [7:0] value);
    int index;
    index = IMAGE_WORDS * image + 16 * row + column / 4;
    image_memory[index][8 * (column % 4) +: 8] = value;
endfunction

function automatic logic [31:0] mix_hash(input logic [31:0] seed, input logic [31:0] value);
    logic [31:0] h;
    h = seed * 32'h9E37_79B1 ^ value * 32'h85EB_CA6B;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
endfunction

// Coarse blocks under fine noise, so that signatures differ between images
// and the correlation peak is sharp. A coarse range of 0 gives plain noise,
// whose correlation falls to about 0 one pixel off the peak.
function automatic void make_texture(input int image, input logic [31:0] seed, input int coarse_range);
    for (int row = 0; row < image_rows; row++) begin
        for (int column = 0; column < image_columns; column++) begin
            logic [31:0] coarse;
            logic [31:0] fine;
            coarse = coarse_range == 0 ? 0 : mix_hash(seed, (row / 6) * 64 + column / 12) % coarse_range;
            fine   = mix_hash(seed + 1, row * 64 + column) % (256 - coarse_range);
            set_image_pixel(image, row, column, 8'(coarse + fine));
        end
    end
endfunction

function automatic void make_flat(input int image, input logic [7:0] value);
    for (int row = 0; row < image_rows; row++)
        for (int column = 0; column < image_columns; column++)
            set_image_pixel(image, row, column, value);
endfunction

// Image 'target' shows image 'source' as hypothesis (dx, dy, flip) pairs
// them: target pixel (x, y) is source pixel (x + dx, y + dy), mirrored in x
// when flip is set. Pixels that fall outside are clamped to the edge.
function automatic void make_view(input int target, input int source, input int dx, input int dy, input bit flip);
    for (int row = 0; row < image_rows; row++) begin
        for (int column = 0; column < image_columns; column++) begin
            int x;
            int y;
            x = flip ? 63 - column + dx : column + dx;
            y = row + dy;
            x = x < 0 ? 0 : x > 63 ? 63 : x;
            y = y < 0 ? 0 : y > 31 ? 31 : y;
            set_image_pixel(target, row, column, image_pixel(source, y, x));
        end
    end
endfunction

// ---- Register helpers -------------------------------------------------------

function automatic logic [15:0] extent_word(input int dx_max, input int dy_max, input int delay_max, input int flip_mask);
    return 16'(dx_max | (dy_max << 4) | (delay_max << 8) | (flip_mask << 11));
endfunction

function automatic logic [15:0] reciprocal(input int pixels);
    int value;
    value = (65536 + pixels / 2) / pixels;
    return value > 65535 ? 16'hFFFF : 16'(value);
endfunction
