// ============================================================================
// tsa_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module tsa_tb;

// ----------------------------------------------------------------------------
// Ports of the design
// ----------------------------------------------------------------------------

logic        clk_core = 1'b0;
logic        rst_core_n = 1'b0;
logic [13:0] adc_lane [4];
wire  [31:0] eq_act0_data;
wire         eq_act0_valid;
wire  [31:0] eq_act1_data;
wire         eq_act1_valid;
logic [1:0]  rg_gate = 2'b00;
wire  [1:0]  rg_aligned;
wire  [1:0]  rg_locked;
wire  [1:0]  rg_error;
logic        hclk = 1'b0;
logic        hresetn = 1'b0;
logic        ahb_hsel = 1'b0;
logic [11:0] ahb_haddr = 12'h0;
logic [1:0]  ahb_htrans = 2'b00;
logic        ahb_hwrite = 1'b0;
logic [2:0]  ahb_hsize = 3'd2;
logic [2:0]  ahb_hburst = 3'd0;
logic [3:0]  ahb_hprot = 4'b0011;
logic [31:0] ahb_hwdata = 32'h0;
wire         ahb_hready;
wire         ahb_hreadyout;
wire         ahb_hresp;
wire  [31:0] ahb_hrdata;
logic        scan_en = 1'b0;
logic        scan_mode = 1'b0;
logic [10:0] scan_in = 11'h0;
wire  [14:0] scan_out;

// Single slave on the bus, so the bus ready is its own ready
assign ahb_hready = ahb_hreadyout;

tsa_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .adc_lane0     (adc_lane[0]),
    .adc_lane1     (adc_lane[1]),
    .adc_lane2     (adc_lane[2]),
    .adc_lane3     (adc_lane[3]),
    .eq_act0_data  (eq_act0_data),
    .eq_act0_valid (eq_act0_valid),
    .eq_act1_data  (eq_act1_data),
    .eq_act1_valid (eq_act1_valid),
    .rg_gate       (rg_gate),
    .rg_aligned    (rg_aligned),
    .rg_locked     (rg_locked),
    .rg_error      (rg_error),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
);

// ----------------------------------------------------------------------------
// Run control and reporting
// ----------------------------------------------------------------------------

string test_name = "";
int    core_cycle = 0;
int    error_count = 0;
bit    monitors_on = 1'b0;

task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40)
        $display("BENCH FAIL %s cycle %0d: %s", test_name, core_cycle, message);
endtask

// Tests act on the falling edge, so that the bench's own rising-edge
// process applies their requests in a known cycle.
task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
endtask

task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
endtask

// ----------------------------------------------------------------------------
// Core domain release, counted at the ports
// ----------------------------------------------------------------------------

// The core domain leaves reset at the fifth clk_core rising edge after
// rst_core_n rises. No transfer sampled before the fourth hclk rising edge
// after that may be served, and one sampled twelve cycles later must be.
localparam int CORE_RELEASE_EDGES = 5;
localparam int HCLK_RELEASE_EDGES = 4;
localparam int SERVED_EDGES       = HCLK_RELEASE_EDGES + 12;

int core_release_edges = 0;   // clk_core rising edges since rst_core_n rose
int hclk_release_edges = 0;   // hclk rising edges since the core domain left reset

always @(negedge rst_core_n) begin
    core_release_edges = 0;
    hclk_release_edges = 0;
end

`include "tsa_tb_channel.svh"
`include "tsa_tb_ahb.svh"
`include "tsa_tb_expect.svh"

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

localparam real HCLK_NOMINAL_NS = 2.5;

real core_period_ns = 0.909;
bit  core_clock_on  = 1'b1;
real hclk_period_ns = HCLK_NOMINAL_NS;
real hclk_pause_ns  = 0.0;

// A stopped clk_core rests low and starts again on its own half-period grid
initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
        core_period_ns = 0.909;
    forever begin
        #(core_period_ns / 2.0);
        if (core_clock_on || clk_core)
            clk_core = ~clk_core;
    end
end

// hclk starts at an odd offset so its edges walk across clk_core's. A
// pause lengthens one low phase, which moves hclk against clk_core.
initial begin
    #0.37;
    forever begin
        #(hclk_period_ns / 2.0) hclk = ~hclk;
        if (!hclk && hclk_pause_ns > 0.0) begin
            #(hclk_pause_ns);
            hclk_pause_ns = 0.0;
        end
    end
end

// ----------------------------------------------------------------------------
// Core-cycle process: gates, converter samples and output monitors
// ----------------------------------------------------------------------------

localparam int CAPTURE_PAIRS       = 128;
localparam int CAPTURE_LAG         = 3;     // gate port cycle to first captured pair
localparam int SETTINGS_LATENCY    = 63;     // every uncontended estimate
localparam int CONTENDED_LIMIT     = 78;
localparam int FIT_CYCLES          = 6;      // a fit holds the estimator's fit unit
localparam int RESET_EDGES         = 3;      // rst_core_n falling to outputs low
localparam int IDLE_SETTLE         = 160;
localparam int SEGMENT_CELLS       = 32768;
localparam int LOCK_SETTLE         = 16;     // cycles of rg_locked before cells are judged
localparam int CELL_GAIN           = 48;     // output LSB per PR1 unit, half the SLICER reset
localparam int CELL_LIMIT          = 32;
localparam real CELL_RMS_LIMIT     = 6.0;
localparam int SEARCH_BACK         = 400;    // bits behind the readers at segment start
localparam int SEARCH_AHEAD        = 64;     // the new numbering starts 15 cycles later

logic [1:0] gate_request = 2'b00;
int  gate_cycle        [2] = '{-100000, -100000};
int  gate_low_cycles   [2] = '{0, 0};
int  reset_low_cycles  = 0;
int  slicer_level      = 96;

int  aligned_rises     [2] = '{0, 0};
int  aligned_cycle     [2] = '{0, 0};
int  worst_latency     = -1;
int  worst_contended   = -1;
int  contended_loads   = 0;

real core_edge_ns      = 0.0;
real core_step_ns      = 1.0;

bit  segment_open      [2] = '{1'b0, 1'b0};
int  segment_cells     [2] = '{0, 0};
int  segment_start     [2] = '{0, 0};
int  segment_reference [2] = '{0, 0};
byte segment_a         [2][SEGMENT_CELLS];
byte segment_b         [2][SEGMENT_CELLS];
int  segment_word_cycle[2][SEGMENT_CELLS / 2];
bit  segment_judged    [2][SEGMENT_CELLS / 2];
int  locked_run        [2] = '{0, 0};
int  checked_cells     [2] = '{0, 0};
bit  aligned_before    [2] = '{1'b0, 1'b0};

int  locked_changes    = 0;
logic [1:0] locked_before = 2'b00;

int  scan_faults       = 0;

int  window_start      = -1;
int  window_end        = -1;
int  window_words      [2] = '{0, 0};

// Twin readers give equal A and B cells, and an inverted second reader
// gives opposite decisions
localparam int PAIR_OFF      = 0;
localparam int PAIR_EQUAL    = 1;
localparam int PAIR_OPPOSITE = 2;

int  pair_mode         [2] = '{PAIR_OFF, PAIR_OFF};
int  pair_words        [2] = '{0, 0};
int  pair_faults       [2] = '{0, 0};

// Heads whose stream is not held to the channel levels
bit  segment_off       [2] = '{1'b0, 1'b0};

function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
endfunction

function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
endfunction

function automatic int decide(input byte value);
    if (value > slicer_level / 2)
        return 2;
    if (value < -(slicer_level / 2))
        return -2;
    return 0;
endfunction

always @(posedge clk_core) begin
    logic [31:0] word;
    logic        valid;
    int          latency;
    int          distance;
    int          expected;
    bit          contended;
    logic [6:0]  early;
    logic [6:0]  late;
    bit          mismatch;

    core_cycle   = core_cycle + 1;
    core_step_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
    core_release_edges = rst_core_n ? core_release_edges + 1 : 0;

    // Output monitors
    if (monitors_on) begin
        for (int h = 0; h < 2; h++) begin
            word  = (h == 0) ? eq_act0_data : eq_act1_data;
            valid = (h == 0) ? eq_act0_valid : eq_act1_valid;

            if (rg_aligned[h] && !aligned_before[h] && core_release_edges >= CORE_RELEASE_EDGES) begin
                aligned_rises[h] = aligned_rises[h] + 1;
                aligned_cycle[h] = core_cycle;
                latency = core_cycle - (gate_cycle[h] + CAPTURE_LAG + CAPTURE_PAIRS - 1);

                // Estimates compete for the fit unit only when their gates
                // are less than one fit apart. The head that comes second,
                // head 1 on a tie, waits for the rest of the other's fit.
                distance  = gate_cycle[h] - gate_cycle[1 - h];
                contended = (distance > -FIT_CYCLES) && (distance < FIT_CYCLES);
                expected  = SETTINGS_LATENCY;
                if (contended && (distance > 0 || (distance == 0 && h == 1)))
                    expected = SETTINGS_LATENCY + FIT_CYCLES - distance;
                if (latency != expected)
                    fail($sformatf("head %0d settings latency %0d cycles, expected %0d with the gates %0d cycles apart",
                                   h, latency, expected, distance));
                if (contended && latency > CONTENDED_LIMIT)
                    fail($sformatf("head %0d settings latency %0d cycles with contention, limit %0d", h,
                                   latency, CONTENDED_LIMIT));
                if (contended) begin
                    contended_loads = contended_loads + 1;
                    worst_contended = max_int(worst_contended, latency);
                end else
                    worst_latency = max_int(worst_latency, latency);
                note_load(h);
            end

            // A segment opens in the cycle after rg_aligned rises, which keeps
            // out any word that the packer emitted before its clear.
            if (segment_open[h] && !rg_aligned[h])
                check_segment(h);
            if (!segment_open[h] && rg_aligned[h] && aligned_before[h] && !segment_off[h]) begin
                segment_open[h]      = 1'b1;
                segment_cells[h]     = 0;
                segment_start[h]     = core_cycle;
                segment_reference[h] = min_int(bit_now(h, 0), bit_now(h, 1));
            end
            locked_run[h] = rg_locked[h] ? locked_run[h] + 1 : 0;
            if (segment_open[h] && valid && segment_cells[h] + 2 <= SEGMENT_CELLS) begin
                segment_word_cycle[h][segment_cells[h] / 2] = core_cycle;
                segment_judged[h][segment_cells[h] / 2]     = (locked_run[h] > LOCK_SETTLE);
                segment_a[h][segment_cells[h]]     = word[7:0];
                segment_b[h][segment_cells[h]]     = word[15:8];
                segment_a[h][segment_cells[h] + 1] = word[23:16];
                segment_b[h][segment_cells[h] + 1] = word[31:24];
                segment_cells[h] = segment_cells[h] + 2;
            end
            aligned_before[h] = rg_aligned[h];

            if (valid && core_cycle >= window_start && core_cycle < window_end)
                window_words[h] = window_words[h] + 1;

            if (valid && pair_mode[h] != PAIR_OFF) begin
                pair_words[h] = pair_words[h] + 1;
                if (pair_mode[h] == PAIR_EQUAL)
                    mismatch = (word[7:0] != word[15:8]) || (word[23:16] != word[31:24]);
                else
                    mismatch = (decide(word[7:0]) != -decide(word[15:8]))
                               || (decide(word[23:16]) != -decide(word[31:24]));
                if (mismatch) begin
                    if (pair_faults[h] < 4)
                        fail($sformatf("head %0d word 0x%08h, A and B cells do not pair as the readers give them",
                                       h, word));
                    pair_faults[h] = pair_faults[h] + 1;
                end
            end

            gate_low_cycles[h] = rg_gate[h] ? 0 : gate_low_cycles[h] + 1;
            if (gate_low_cycles[h] > IDLE_SETTLE && rst_core_n && (valid || rg_aligned[h]))
                fail($sformatf("head %0d idle but eq_act%0d_valid %b rg_aligned %b", h, h, valid,
                               rg_aligned[h]));
        end

        if (rg_locked != locked_before)
            locked_changes = locked_changes + 1;
        locked_before = rg_locked;

        reset_low_cycles = rst_core_n ? 0 : reset_low_cycles + 1;
        if (!rst_core_n)
            lane_delay = '{0, 0, 0, 0};
        // This process reads the outputs before each edge updates them, so
        // a reset that acts at the third edge is seen from the fourth.
        if (reset_low_cycles > RESET_EDGES
            && (eq_act0_valid || eq_act1_valid || rg_aligned != 0 || rg_locked != 0 || rg_error != 0))
            fail($sformatf("core in reset but eq valid %b%b rg_aligned %b rg_locked %b rg_error %b",
                           eq_act1_valid, eq_act0_valid, rg_aligned, rg_locked, rg_error));

        // Scan ports in functional use
        if (!scan_mode && scan_out !== 15'b0) begin
            if (scan_faults < 4)
                fail($sformatf("scan_mode low but scan_out %015b", scan_out));
            scan_faults = scan_faults + 1;
        end
    end

    // Read gates, stamped with the port cycle that first holds them
    for (int h = 0; h < 2; h++) begin
        if (gate_request[h] && !rg_gate[h])
            gate_cycle[h] = core_cycle + 1;
        rg_gate[h] <= gate_request[h];
    end

    // Converter samples for the next cycle, earlier sample in [6:0]. A twin
    // second reader keeps the first reader's pair, noise included.
    for (int lane = 0; lane < 4; lane++) begin
        if (lane % 2 == 0 || reader_mode[lane / 2][1] != READER_TWIN) begin
            early = reader_sample(lane / 2, lane % 2, 2.0 * (core_cycle + 1));
            late  = reader_sample(lane / 2, lane % 2, 2.0 * (core_cycle + 1) + 1.0);
        end
        adc_lane[lane] <= {late, early};
        if (2 * (core_cycle + 1) + 1 < HISTORY_SAMPLES) begin
            sample_history[lane][2 * (core_cycle + 1)]     = $signed(early);
            sample_history[lane][2 * (core_cycle + 1) + 1] = $signed(late);
        end
    end
end

// ----------------------------------------------------------------------------
// Stream check against the transmitted PR1 levels
// ----------------------------------------------------------------------------

// The first cell's bit is taken as the one that best explains both lanes
// over the whole segment. Every cell of both lanes must then carry the level
// of consecutive bits, so a lost, repeated or mispaired cell shows up. Cells
// are judged once the head has shown lock for LOCK_SETTLE cycles, and those
// before still count in the sequence. The values are also held near the
// ideal levels: with 1 LSB of converter noise the interpolated cells lie
// within 19 LSB and 3.8 LSB rms of them, so 32 and 6 leave room and still
// catch a damaged tap or sample.
function automatic int best_first_bit(input int h, input int count, input bit use_a, input bit use_b);
    int best_first;
    int best_score;
    int score;
    int expected;
    best_first = segment_reference[h];
    best_score = -1;
    for (int first = segment_reference[h] - SEARCH_BACK; first <= segment_reference[h] + SEARCH_AHEAD; first++) begin
        score = 0;
        for (int j = 0; j < count; j++) begin
            expected = pr1_level(h, first + j);
            if (segment_judged[h][j / 2])
                score += (use_a && decide(segment_a[h][j]) == expected)
                         + (use_b && decide(segment_b[h][j]) == expected);
        end
        if (score > best_score) begin
            best_score = score;
            best_first = first;
        end
    end
    return best_first;
endfunction

// Where a segment goes wrong, follow each lane's alignment in short
// windows and report every change, so a slip or a mispairing is located.
task automatic report_jumps(input int h, input int count, input int first);
    localparam int WINDOW = 48;
    int  shift [2];
    int  best;
    int  best_score;
    int  score;
    int  reported;
    bit  periodic;
    byte value;
    shift    = '{0, 0};
    reported = 0;
    for (int start = 0; start + WINDOW <= count && reported < 6; start += WINDOW) begin
        // The preamble repeats every four cells, so it cannot place a lane
        periodic = 1'b1;
        for (int j = start; j < start + WINDOW; j++)
            if (pr1_level(h, first + j) != pr1_level(h, first + j + 4))
                periodic = 1'b0;
        if (periodic || !segment_judged[h][start / 2])
            continue;
        for (int lane = 0; lane < 2; lane++) begin
            best       = shift[lane];
            best_score = -1;
            for (int trial = shift[lane] - 3; trial <= shift[lane] + 3; trial++) begin
                score = 0;
                for (int j = start; j < start + WINDOW; j++) begin
                    value = (lane == 0) ? segment_a[h][j] : segment_b[h][j];
                    score += (decide(value) == pr1_level(h, first + j + trial));
                end
                if (score > best_score || (score == best_score && trial == shift[lane])) begin
                    best_score = score;
                    best       = trial;
                end
            end
            if (best != shift[lane]) begin
                fail($sformatf("head %0d lane %s shifts to %0d cells off the joint fit near cell %0d (word in cycle %0d)",
                               h, (lane == 0) ? "A" : "B", best, start,
                               segment_word_cycle[h][start / 2]));
                shift[lane] = best;
                reported    = reported + 1;
            end
        end
    end
endtask

task automatic check_segment(input int h);
    int count;
    int first;
    int  mismatches;
    int  expected;
    int  first_bad;
    int  outliers;
    int  judged;
    int  error;
    real square_sum;
    count = segment_cells[h];
    segment_open[h] = 1'b0;
    if (count == 0)
        return;
    first = best_first_bit(h, count, 1'b1, 1'b1);

    mismatches = 0;
    first_bad  = -1;
    outliers   = 0;
    judged     = 0;
    square_sum = 0.0;
    for (int j = 0; j < count; j++) begin
        if (!segment_judged[h][j / 2])
            continue;
        judged   = judged + 1;
        expected = pr1_level(h, first + j);
        for (int lane = 0; lane < 2; lane++) begin
            error = ((lane == 0) ? segment_a[h][j] : segment_b[h][j]) - CELL_GAIN * expected;
            square_sum += error * error;
            if (error > CELL_LIMIT || error < -CELL_LIMIT) begin
                if (outliers < 2)
                    fail($sformatf("head %0d word at cycle %0d cell %0d lane %s: %0d, level %0d, off by more than %0d",
                                   h, segment_word_cycle[h][j / 2], j, (lane == 0) ? "A" : "B",
                                   (lane == 0) ? segment_a[h][j] : segment_b[h][j], expected, CELL_LIMIT));
                outliers = outliers + 1;
            end
        end
        if (decide(segment_a[h][j]) != expected || decide(segment_b[h][j]) != expected) begin
            if (mismatches < 4)
                fail($sformatf("head %0d word at cycle %0d cell %0d (bit %0d): A %0d B %0d, level %0d",
                               h, segment_word_cycle[h][j / 2], j, first + j,
                               segment_a[h][j], segment_b[h][j], expected));
            if (first_bad < 0)
                first_bad = j;
            mismatches = mismatches + 1;
        end
    end
    if (mismatches > 0)
        fail($sformatf("head %0d segment from cycle %0d: %0d of %0d judged cells differ from the channel, first at cell %0d",
                       h, segment_start[h], mismatches, judged, first_bad));
    if (mismatches > 8)
        report_jumps(h, count, first);
    if (mismatches == 0 && judged > 0 && $sqrt(square_sum / (2 * judged)) > CELL_RMS_LIMIT)
        fail($sformatf("head %0d segment from cycle %0d: cells lie %0.2f LSB rms from the levels, limit %0.1f",
                       h, segment_start[h], $sqrt(square_sum / (2 * judged)), CELL_RMS_LIMIT));
    checked_cells[h] = checked_cells[h] + judged;
endtask

// ----------------------------------------------------------------------------
// AHB response monitor
// ----------------------------------------------------------------------------

bit  error_first_cycle = 1'b0;
int  hreset_low_edges  = 0;
real hclk_edge_ns      = 0.0;

bit          early_open    = 1'b0;    // data phase of a transfer sampled before the bound
logic [11:0] early_address = 12'h0;
string       early_when    = "";

always @(posedge hclk) begin
    hclk_edge_ns = $realtime;
    hclk_release_edges = (core_release_edges >= CORE_RELEASE_EDGES) ? hclk_release_edges + 1 : 0;
    if (monitors_on && hresetn) begin
        if (error_first_cycle && !(ahb_hresp && ahb_hreadyout))
            fail($sformatf("ERROR response not completed: hresp %b hreadyout %b", ahb_hresp, ahb_hreadyout));
        if (!error_first_cycle && ahb_hresp && ahb_hreadyout)
            fail("ERROR response without its first cycle");
    end

    // Served before the core domain release bound
    if (monitors_on && hresetn && early_open && ahb_hreadyout && !ahb_hresp)
        fail($sformatf("transfer to 0x%03h sampled %s was served, first allowed at the fourth hclk edge after the core domain left reset",
                       early_address, early_when));
    if (!hresetn || ahb_hreadyout)
        early_open = 1'b0;
    if (hresetn && ahb_hsel && ahb_htrans[1] && ahb_hready && hclk_release_edges < HCLK_RELEASE_EDGES) begin
        early_open    = 1'b1;
        early_address = ahb_haddr;
        early_when    = (core_release_edges < CORE_RELEASE_EDGES)
                      ? "while the core domain was in reset"
                      : $sformatf("at hclk edge %0d after the core domain left reset", hclk_release_edges);
    end
    if (monitors_on && !hresetn && hreset_low_edges > 0 && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("slave in reset but hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    hreset_low_edges  = hresetn ? 0 : hreset_low_edges + 1;
    error_first_cycle = hresetn && ahb_hresp && !ahb_hreadyout;
end

// ----------------------------------------------------------------------------
// Watchdog and verdict
// ----------------------------------------------------------------------------

// Each test sets its own deadline when it starts
real watchdog_ns = 60000.0;
real deadline_ns = 60001.0;

initial begin
    do
        #1000;
    while ($realtime < deadline_ns);
    fail($sformatf("watchdog: test did not finish in %0.0f ns", watchdog_ns));
    $display("BENCH FAIL %s: %0d check(s) failed", test_name, error_count);
    $finish;
end

task automatic finish_run();
    for (int h = 0; h < 2; h++)
        if (segment_open[h])
            check_segment(h);
    if (worst_latency >= 0)
        $display("FIGURE settings_latency_cycles %0d", worst_latency);
    if (worst_contended >= 0)
        $display("FIGURE settings_latency_contended_cycles %0d", worst_contended);
    if (error_count == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL %s: %0d check(s) failed", test_name, error_count);
    $finish;
endtask

`include "tsa_tb_tests.svh"

// ----------------------------------------------------------------------------
// Run selection
// ----------------------------------------------------------------------------

task automatic run_test(input string name);
    test_name   = name;
    monitors_on = 1'b0;
    watchdog_ns = 60000.0;
    if (name == "core_reset_error")
        watchdog_ns = 1000000.0;
    deadline_ns = $realtime + watchdog_ns;
    case (name)
        "workload":           run_workload();
        "estimate_offsets":   run_estimate_offsets();
        "contention":         run_contention();
        "slow_rate":          run_slow_rate();
        "registers":          run_registers();
        "core_reset":         run_core_reset();
        "ahb_reset":          run_ahb_reset();
        "gates":              run_gates();
        "bad_reader":         run_bad_reader();
        "delay_range":        run_delay_range();
        "exact_cells":        run_exact_cells();
        "last_entry":         run_last_entry();
        "core_reset_error":   run_core_reset_error();
        "core_reset_stopped": run_core_reset_stopped();
        "ahb_reset_queued":   run_ahb_reset_queued();
        "ahb_reset_three":    run_ahb_reset_three();
        "ahb_reset_clocks":   run_ahb_reset_clocks();
        "ahb_reset_stopped":  run_ahb_reset_stopped();
        "ahb_reset_full":     run_ahb_reset_full();
        default:              fail($sformatf("unknown test %s", name));
    endcase
endtask

// +test takes one test or a comma-separated list, run in turn
initial begin
    string test_list;
    int    first;
    for (int lane = 0; lane < 4; lane++)
        adc_lane[lane] = 14'h0;
    channel_init();
    if (!$value$plusargs("test=%s", test_list))
        test_list = "workload";
    first = 0;
    for (int i = 0; i <= test_list.len(); i++)
        if (i == test_list.len() || test_list.getc(i) == ",") begin
            run_test(test_list.substr(first, i - 1));
            first = i + 1;
        end
    test_name = test_list;
    finish_run();
end

endmodule
