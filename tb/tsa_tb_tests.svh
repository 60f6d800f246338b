// ============================================================================
// tsa_tb_tests.svh : bench runs and their shared steps
// ============================================================================

// ----------------------------------------------------------------------------
// Constants of the runs
// ----------------------------------------------------------------------------

localparam int  TAPS                = 6;
localparam int  PREAMBLE_CYCLES     = 440;     // preamble after the gate rises
localparam int  ALIGN_TIMEOUT       = 400;     // gate rise to rg_aligned, generous
// The parabola through three points of the preamble's period-4 correlation
// misplaces the peak by up to 0.045 sample, the 1/32 result step adds up to
// 1/64 and converter rounding with 1 LSB of noise about 0.015, so a logged
// offset must lie within 3/32 sample of the truth.
localparam real OFFSET_TOLERANCE    = 3.0 / 32.0;
localparam int  WORKLOAD_WINDOW     = 10240;
localparam real WORKLOAD_RATE       = 0.99995;

// A gate that rises in cycle g gives est_start in g+132, set_load 60 cycles
// later and the reposition boundary c0 nine cycles after that.
localparam int  EST_START_CYCLES    = 132;
localparam int  FLOOR_TAKEN_CYCLES  = 49;      // est_start to the cycle whose FLOOR the fit uses
localparam int  REPOSITION_CYCLES   = 201;
localparam int  NO_AIM              = -1000;
localparam real RELEASE_TARGET      = 0.5;

// Pulse fits, second reader at lags d-2 to d+2
localparam int  PULSE_SAMPLE        = 100;
localparam int  PULSE_PLUS  [5]     = '{4, 5, 5, 0, 4};
localparam int  PULSE_MINUS [5]     = '{5, 4, 0, 5, 5};

// Fast channel and constant input
localparam int  FAST_PREAMBLE       = 4500;
localparam int  RAMP_CYCLES         = 3000;    // the loop follows a steady ramp, not steps
localparam int  HOLD_INPUT          = -30;
localparam int  HOLD_SETTLE         = 250;     // lock level decays after the step
localparam int  HOLD_CYCLES         = 400;

localparam int  KIND_NORMAL  = 0;
localparam int  KIND_FLAGGED = 1;
localparam int  KIND_ABORTED = 2;
localparam int  KIND_EITHER  = 3;     // flagged or not, as the captured samples give

// ----------------------------------------------------------------------------
// Register shadows and estimate records
// ----------------------------------------------------------------------------

logic [5:0] nominal_raw [2] = '{6'd0, 6'd0};
int         floor_value = 256;

localparam int RECORDS = 64;

int     record_count   [2] = '{0, 0};
int     record_kind    [2][RECORDS];
real    record_truth   [2][RECORDS];
int     record_nominal [2][RECORDS];
int     record_floor   [2][RECORDS];
longint record_capture [2][RECORDS];
bit     record_loose   [2][RECORDS];   // offset not held to the truth

int     preamble_start [2] = '{0, 0};

// Entries are numbered from the count read after the first reset, which
// must be zero.
int     log_base [2] = '{0, 0};

// LAST of each head as last read
logic [31:0] last_value [2] = '{32'h0, 32'h0};

task automatic set_nominal(input int d0, input int d1);
    nominal_raw[0] = 6'(d0);
    nominal_raw[1] = 6'(d1);
    reg_write(ADDR_NOMINAL, {18'h0, nominal_raw[1], 2'b00, nominal_raw[0]});
endtask

task automatic set_floor(input int value);
    floor_value = value;
    reg_write(ADDR_FLOOR, 32'(value));
endtask

function automatic int nominal_for(input real offset);
    int d;
    d = int'($floor(offset + 0.5));
    if (d > 29)
        d = 29;
    if (d < -29)
        d = -29;
    return d;
endfunction

// ----------------------------------------------------------------------------
// AHB transfers in core cycles
// ----------------------------------------------------------------------------

// Cycles are numbered as core_cycle numbers them, by the rising edge that
// ends them. This is the number of the last edge at or before time_ns.
function automatic int core_cycle_at(input real time_ns);
    return core_cycle + int'($floor((time_ns - core_edge_ns) / core_step_ns));
endfunction

// Core cycle that a single transfer reaches when it is presented after the
// hclk edge that lies the given number of edges past the last one. A
// register write is in effect from that cycle, and a log read takes the RAM
// port in it unless a hardware write does. The bridge raises its request one
// hclk period after the address phase, and the cycle begins at the fourth
// core edge after that.
function automatic int transfer_core_cycle(input int edges);
    return core_cycle_at(hclk_edge_ns + hclk_period_ns * (edges + 2)) + 5;
endfunction

// hclk and clk_core edges fall at fixed times, so a transfer reaches some
// core cycles and steps over others.
function automatic bit transfer_can_reach(input int cycle);
    for (int edges = 0; transfer_core_cycle(edges) <= cycle; edges++)
        if (transfer_core_cycle(edges) == cycle)
            return 1'b1;
    return 1'b0;
endfunction

// First cycle of rg_aligned, and of the log write, for an uncontended
// estimate whose gate reaches the port in cycle gate
function automatic int aligned_cycle_of(input int gate);
    return gate + CAPTURE_LAG + CAPTURE_PAIRS - 1 + SETTINGS_LATENCY;
endfunction

// Cleared when ahb_at_cycle misses its cycle or gets no OKAY
bit ahb_aim_met = 1'b0;

// One transfer, presented so that it reaches the core in the given cycle.
// The bus must be idle, so that no earlier handshake holds the bridge.
task automatic ahb_at_cycle(input int cycle, input logic write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    ahb_aim_met = 1'b1;
    ahb_next_edge();
    while (transfer_core_cycle(0) < cycle)
        ahb_next_edge();
    if (transfer_core_cycle(0) != cycle) begin
        ahb_aim_met = 1'b0;
        fail($sformatf("bench: no hclk edge presents a transfer for core cycle %0d", cycle));
    end
    xfer_set(0, write, address, wdata);
    ahb_run(1, 1'b1);
    if (xfer_resp[0] != RESP_OKAY) begin
        ahb_aim_met = 1'b0;
        fail($sformatf("%s of 0x%03h aimed at core cycle %0d ended with %s", write ? "write" : "read",
                       address, cycle, response_name(xfer_resp[0])));
    end
    rdata = xfer_rdata[0];
endtask

// ----------------------------------------------------------------------------
// Core domain release
// ----------------------------------------------------------------------------

localparam int RELEASE_TIMEOUT = 400;     // hclk edges
localparam int RELEASE_BATCHES = 8;

// Returns when the next transfer is sampled at the given hclk edge after the
// core domain left reset, or later
task automatic wait_release(input int edges);
    int waited;
    waited = 0;
    while (hclk_release_edges < edges - 1 && waited < RELEASE_TIMEOUT) begin
        ahb_next_edge();
        waited = waited + 1;
    end
    if (hclk_release_edges < edges - 1)
        fail($sformatf("core domain not out of reset after %0d hclk cycles", RELEASE_TIMEOUT));
endtask

// Reads back to back from the next hclk edge on, until one is sampled
// SERVED_EDGES hclk edges after the core domain left reset. The monitor holds
// every read before the bound to ERROR. Every read served must return the
// expected word, and the first one sampled at SERVED_EDGES or later must be
// served. Called just after a rising edge.
task automatic reads_across_release(input logic [11:0] address, input logic [31:0] expected,
                                    input string what);
    for (int batch = 0; batch < RELEASE_BATCHES; batch++) begin
        for (int i = 0; i < XFER_MAX; i++)
            xfer_set(i, 1'b0, address, 32'h0);
        ahb_run(XFER_MAX, 1'b1);
        for (int i = 0; i < XFER_MAX; i++) begin
            if (xfer_resp[i] == RESP_HUNG || xfer_resp[i] == RESP_DROPPED)
                return;
            if (xfer_resp[i] == RESP_OKAY && xfer_rdata[i] != expected)
                fail($sformatf("%s: 0x%03h reads 0x%08h, sampled at hclk edge %0d after the core domain left reset, expected 0x%08h",
                               what, address, xfer_rdata[i], xfer_release[i], expected));
            if (xfer_release[i] >= SERVED_EDGES) begin
                if (xfer_resp[i] != RESP_OKAY)
                    fail($sformatf("%s: read of 0x%03h sampled at hclk edge %0d after the core domain left reset ended with %s",
                                   what, address, xfer_release[i], response_name(xfer_resp[i])));
                return;
            end
        end
    end
    fail($sformatf("%s: no read of 0x%03h reached hclk edge %0d after the core domain left reset", what,
                   address, SERVED_EDGES));
endtask

// ----------------------------------------------------------------------------
// Lane delays and release phase
// ----------------------------------------------------------------------------

// Delays in 1/32 sample, kept by the settings rule of the estimator. They are
// used only to place the bit instants, never to judge the design.
int lane_delay [4] = '{0, 0, 0, 0};

function automatic void settle_delays(input int h, input int offset);
    int leading;
    int other;
    int magnitude;
    int target_leading;
    int target_other;
    leading   = (offset >= 0) ? 2 * h : 2 * h + 1;
    other     = (offset >= 0) ? 2 * h + 1 : 2 * h;
    magnitude = (offset >= 0) ? offset : -offset;
    target_leading = lane_delay[other] + magnitude;
    target_other   = lane_delay[other];
    if (target_leading > 1023) begin
        target_other   = 1023 - magnitude;
        target_leading = 1023;
    end
    lane_delay[leading] = max_int(0, min_int(1023, target_leading));
    lane_delay[other]   = max_int(0, min_int(1023, target_other));
endfunction

function automatic void note_load(input int h);
    entry_t model;
    int     i;
    i = record_count[h] - 1;
    model = expected_entry(h, record_capture[h][i], record_nominal[h][i], record_floor[h][i]);
    if (!model.guard)
        settle_delays(h, model.offset);
endfunction

// Fraction of a sample by which the first reader's nearest bit instant
// follows the samples at sample time t
function automatic real instant_fraction(input int h, input real t);
    real u;
    real instant;
    u       = bit_time(h, 0, t);
    instant = t + ($floor(u + 0.5) - u) / rate[h];
    return instant - $floor(instant);
endfunction

// Place the first reader's bit instants so that, at the reposition after a
// gate rising in cycle gate, each lane releases its cells target sample past
// a sample boundary once its new delay is in. Cells released on the boundary
// can be numbered apart by the two lanes.
task automatic aim_release(input int h, input int gate, input real target);
    int  saved [2];
    real fraction;
    real phase;
    saved = '{lane_delay[2 * h], lane_delay[2 * h + 1]};
    settle_delays(h, int'($floor(32.0 * skew[h] + 0.5)));
    fraction = (lane_delay[2 * h] % 32) / 32.0;
    lane_delay[2 * h]     = saved[0];
    lane_delay[2 * h + 1] = saved[1];
    set_timing(h, rate[h], 0.0, dither_amp[h], dither_period[h]);
    phase = target - instant_fraction(h, 2.0 * (gate + REPOSITION_CYCLES)) - fraction;
    set_timing(h, rate[h], phase - $floor(phase), dither_amp[h], dither_period[h]);
endtask

// ----------------------------------------------------------------------------
// Reset and sectors
// ----------------------------------------------------------------------------

// Second readers repeat the first readers' samples from before the reset,
// so both lanes of a head start from the same state.
task automatic reset_all_twin();
    for (int h = 0; h < 2; h++)
        reader_mode[h][1] = READER_TWIN;
    reset_all();
endtask

task automatic reset_all();
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    wait_core(12);
    ahb_next_edge();
    hresetn = 1'b1;
    wait_core(3);
    #0.3 rst_core_n = 1'b1;
    wait_core(16);
    monitors_on = 1'b1;
    log_count(0, log_base[0]);
    log_count(1, log_base[1]);
endtask

// The bit phase is set when the sector opens, from its release target
task automatic set_head(input int h, input real new_skew, input real new_rate, input real amplitude,
                        input real period, input real sigma);
    skew[h]        = new_skew;
    noise_sigma[h] = sigma;
    set_timing(h, new_rate, 0.0, amplitude, period);
endtask

task automatic add_record(input int h, input int kind, input bit loose);
    int i;
    i = record_count[h];
    if (i >= RECORDS)
        return;
    if (!rg_gate[h])
        fail($sformatf("bench: head %0d estimate recorded before its gate reached the port", h));
    record_kind[h][i]    = kind;
    record_truth[h][i]   = skew[h];
    record_nominal[h][i] = nominal_of(nominal_raw[h]);
    record_floor[h][i]   = floor_value;
    record_capture[h][i] = 2 * longint'(gate_cycle[h] + CAPTURE_LAG);
    record_loose[h][i]   = loose;
    record_count[h]      = i + 1;
endtask

// A request made in the first half of a cycle would miss the stamp of
// gate_cycle that the caller reads one falling edge later, so it waits for
// the falling edge first. AHB tasks return at hclk edges.
task automatic raise_gate(input int h);
    if (clk_core)
        @(negedge clk_core);
    gate_request[h] = 1'b1;
endtask

// Preamble ahead of both readers, then the gate once both are inside it.
// With aim set, the gate waits up to three cycles more, until a transfer
// can reach the core aim cycles after the gate's cycle.
task automatic open_sector(input int h, input int preamble_cycles = PREAMBLE_CYCLES,
                           input real target = RELEASE_TARGET, input int aim = NO_AIM);
    int start;
    int lowest;
    int lead;
    int waited;
    start  = max_int(bit_now(h, 0), bit_now(h, 1)) + KERNEL_SPAN + 24;
    lowest = min_int(bit_now(h, 0), bit_now(h, 1));
    lead   = int'((start + 40 - lowest) / (2.0 * rate[h])) + 2;
    aim_release(h, core_cycle + lead, target);
    start  = max_int(bit_now(h, 0), bit_now(h, 1)) + KERNEL_SPAN + 24;
    lowest = min_int(bit_now(h, 0), bit_now(h, 1));
    lead   = int'((start + 40 - lowest) / (2.0 * rate[h])) + 2;
    write_preamble(h, start, 2 * (lead + preamble_cycles) + 80);
    preamble_start[h] = start;
    while (min_int(bit_now(h, 0), bit_now(h, 1)) < start + 40)
        wait_core(1);
    if (aim != NO_AIM) begin
        wait_core(1);
        waited = 0;
        while (!transfer_can_reach(core_cycle + 2 + aim) && waited < 4) begin
            wait_core(1);
            waited = waited + 1;
        end
        if (waited == 4)
            fail("bench: no gate cycle lets a transfer meet the log write");
    end
    raise_gate(h);
    wait_core(1);
endtask

task automatic close_sector(input int h);
    gate_request[h] = 1'b0;
    wait_core(1);
endtask

task automatic wait_aligned(input int h, input int rises_before, input string what);
    int waited;
    waited = 0;
    while (aligned_rises[h] == rises_before && waited < ALIGN_TIMEOUT) begin
        wait_core(1);
        waited = waited + 1;
    end
    if (aligned_rises[h] == rises_before)
        fail($sformatf("%s: rg_aligned[%0d] did not rise within %0d cycles of the gate", what, h,
                       ALIGN_TIMEOUT));
endtask

// Both loops must lock while the preamble lasts, whatever phase the
// channel had when the gate rose
task automatic wait_locked(input int h, input string what);
    while (locked_run[h] <= LOCK_SETTLE && core_cycle < gate_cycle[h] + PREAMBLE_CYCLES)
        wait_core(1);
    if (locked_run[h] <= LOCK_SETTLE)
        fail($sformatf("%s: head %0d not locked %0d cycles after its gate", what, h, PREAMBLE_CYCLES));
endtask

task automatic wait_log_count(input int h, input int count, input string what);
    int now;
    int tries;
    tries = 0;
    log_count(h, now);
    while (now != ((log_base[h] + count) & 255) && tries < 60) begin
        wait_core(10);
        log_count(h, now);
        tries = tries + 1;
    end
    if (now != ((log_base[h] + count) & 255))
        fail($sformatf("%s: LOG_COUNT of head %0d is %0d, expected %0d", what, h, now,
                       (log_base[h] + count) & 255));
endtask

// ----------------------------------------------------------------------------
// Log checks
// ----------------------------------------------------------------------------

task automatic check_entry(input int h, input int i, input string what);
    logic [31:0] entry;
    entry_t      model;
    int          offset;
    int          peak;
    real         error;
    string       where;

    where = $sformatf("%s: head %0d entry %0d", what, h, i);
    reg_read(log_address(h, log_base[h] + i), entry);
    if (entry[31:24] != 8'(log_base[h] + i))
        fail($sformatf("%s has sequence number %0d", where, entry[31:24]));

    if (record_kind[h][i] == KIND_ABORTED) begin
        if (entry[23:0] != 24'h20_0000)
            fail($sformatf("%s reads 0x%08h, expected an aborted entry", where, entry));
        return;
    end

    offset = $signed(entry[10:0]);
    peak   = entry[20:11];
    model  = expected_entry(h, record_capture[h][i], record_nominal[h][i], record_floor[h][i]);

    if (entry[21] || entry[23])
        fail($sformatf("%s has flags aborted %b clamp %b", where, entry[21], entry[23]));
    if (record_kind[h][i] != KIND_EITHER && entry[22] != (record_kind[h][i] == KIND_FLAGGED))
        fail($sformatf("%s has fit guard %b", where, entry[22]));
    if (entry[22] != model.guard)
        fail($sformatf("%s fit guard %b, the captured samples give %b", where, entry[22], model.guard));
    if (offset != model.offset || peak != model.peak)
        fail($sformatf("%s offset %0d peak %0d, the captured samples give offset %0d peak %0d",
                       where, offset, peak, model.offset, model.peak));

    if (record_kind[h][i] == KIND_NORMAL) begin
        if (offset < 32 * (record_nominal[h][i] - 2) || offset >= 32 * (record_nominal[h][i] + 2))
            fail($sformatf("%s offset %0d outside d = %0d +- 2", where, offset, record_nominal[h][i]));
        if (!record_loose[h][i]) begin
            error = offset / 32.0 - record_truth[h][i];
            error = error - 4.0 * $floor(error / 4.0 + 0.5);
            if (error > OFFSET_TOLERANCE || error < -OFFSET_TOLERANCE)
                fail($sformatf("%s offset %0.3f, true %0.3f (d %0d)", where, offset / 32.0,
                               record_truth[h][i], record_nominal[h][i]));
        end
    end
endtask

// LAST holds the entry at LOG_COUNT - 1 with bit 23 set, and reads zero
// until the head writes an entry after a core reset
task automatic check_last(input int h, input string what);
    logic [31:0] last;
    logic [31:0] entry;
    int          count;
    log_count(h, count);
    reg_read(last_address(h), last);
    last_value[h] = last;
    if (record_count[h] == 0 && log_base[h] == 0) begin
        if (last != 32'h0)
            fail($sformatf("%s: LAST%0d reads 0x%08h with no entry since the core reset", what, h, last));
        return;
    end
    reg_read(log_address(h, count - 1), entry);
    if (last != (entry | 32'h0080_0000) || last[31:24] != 8'(count - 1))
        fail($sformatf("%s: LAST%0d reads 0x%08h, log entry %0d holds 0x%08h", what, h, last,
                       (count - 1) & 255, entry));
endtask

task automatic check_entries(input int h, input string what);
    int count;
    log_count(h, count);
    if (count != ((log_base[h] + record_count[h]) & 255))
        fail($sformatf("%s: LOG_COUNT of head %0d is %0d, expected %0d", what, h, count,
                       (log_base[h] + record_count[h]) & 255));
    for (int i = 0; i < record_count[h]; i++)
        check_entry(h, i, what);
    check_last(h, what);
endtask

// ----------------------------------------------------------------------------
// Common checks
// ----------------------------------------------------------------------------

task automatic expect_state(input int h, input int state, input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[8 + 2 * h +: 2] != 2'(state))
        fail($sformatf("%s: STATUS shows head %0d in state %0d, expected %0d", what, h,
                       status[8 + 2 * h +: 2], state));
endtask

// Both heads idle. An idle lane keeps tracking the channel, so its lock bits
// are live and are held to rg_locked only when it stood still over the read.
task automatic expect_status_idle(input string what);
    logic [31:0] status;
    int          changes;
    changes = locked_changes;
    reg_read(ADDR_STATUS, status);
    if ((status & 32'hFFF0_FFF3) != 32'h0)
        fail($sformatf("%s: STATUS 0x%08h", what, status));
    if (changes == locked_changes
        && (status[3:2] != rg_locked || status[2] != &status[17:16] || status[3] != &status[19:18]))
        fail($sformatf("%s: STATUS 0x%08h with rg_locked %b", what, status, rg_locked));
endtask

task automatic expect_cells(input int h, input int minimum, input string what);
    if (checked_cells[h] < minimum)
        fail($sformatf("%s: head %0d delivered %0d checked cells, expected at least %0d", what, h,
                       checked_cells[h], minimum));
endtask

task automatic read_all_rw(output logic [31:0] values [RW_COUNT]);
    for (int i = 0; i < RW_COUNT; i++)
        reg_read(RW_ADDR[i], values[i]);
endtask

// Two heads tracking: head 1's gate follows head 0's by 100 cycles, so the
// estimates do not contend.
task automatic start_both(input string what, input real target0 = RELEASE_TARGET,
                          input real target1 = RELEASE_TARGET);
    int rises0;
    int rises1;
    rises0 = aligned_rises[0];
    rises1 = aligned_rises[1];
    open_sector(0, PREAMBLE_CYCLES, target0);
    add_record(0, KIND_NORMAL, 1'b0);
    wait_core(100);
    open_sector(1, PREAMBLE_CYCLES, target1);
    add_record(1, KIND_NORMAL, 1'b0);
    wait_aligned(0, rises0, what);
    wait_aligned(1, rises1, what);
    wait_locked(0, what);
    wait_locked(1, what);
endtask

task automatic stop_both();
    close_sector(0);
    close_sector(1);
    wait_core(8);
endtask

// ============================================================================
// workload
// ============================================================================

task automatic run_workload();
    real         figure;
    logic [31:0] status;
    int          locked_cycles [2];
    reset_all();

    // A rate just under 1.00 walks each lane's release phase across one
    // sample boundary in the window, and the dither takes it back and forth
    // there. Peak-to-peak dither stays under one sample, which the one-cell
    // backlog can absorb at this rate.
    set_head(0, 5.3, WORKLOAD_RATE, 0.15, 3000.0, 1.0);
    set_head(1, -12.6, WORKLOAD_RATE, 0.15, 3400.0, 1.0);
    set_nominal(5, -13);
    start_both("workload");

    window_start = core_cycle + 40;
    window_end   = window_start + WORKLOAD_WINDOW;
    locked_cycles = '{0, 0};
    while (core_cycle < window_end + 4) begin
        wait_core(1);
        for (int h = 0; h < 2; h++)
            locked_cycles[h] += rg_locked[h];
        if (core_cycle == window_start + 5000) begin
            reg_read(ADDR_STATUS, status);
            if (status[11:8] != 4'hF || status[1:0] != 2'b11)
                fail($sformatf("workload: STATUS 0x%08h while both heads track", status));
        end
    end

    figure = (window_words[0] + window_words[1]) / real'(WORKLOAD_WINDOW);
    $display("FIGURE lane_samples_per_cycle %0.4f", figure);
    if (figure < 1.99)
        fail($sformatf("workload: %0.4f bit-cell samples per lane per cycle, goal 1.99", figure));
    for (int h = 0; h < 2; h++)
        if (locked_cycles[h] < WORKLOAD_WINDOW - 100)
            fail($sformatf("workload: rg_locked[%0d] high for %0d cycles of %0d", h, locked_cycles[h],
                           WORKLOAD_WINDOW));

    stop_both();
    for (int h = 0; h < 2; h++)
        expect_cells(h, 2 * WORKLOAD_WINDOW, "workload");
    check_entries(0, "workload");
    check_entries(1, "workload");
    reg_expect(ADDR_ERROR, 32'h0, "workload: no error cause");
endtask

// ============================================================================
// estimate_offsets
// ============================================================================

task automatic run_estimate_offsets();
    int  nominals [6] = '{-29, -17, 0, 1, 10, 29};
    real deltas   [5] = '{1.75, -1.9, 2.0, 0.9, -1.1};
    int  raw;
    int  rises [2];
    int  cells [2];
    int  case_nominal [2];
    int  index;
    reset_all();

    // Cells released on the reposition boundary. The offset lies 0.014 from a
    // whole sample and the fit rounds it away, so the two lanes of a head
    // release 0.014 apart. Nine loads step across the boundary in steps of
    // that size with no noise, so one of them straddles it. The sign of the
    // skew decides which lane numbers the sector one cell ahead, so both
    // signs on both heads give each packer a shift in each direction. This
    // part runs first, so that the lanes' delays follow from noise-free
    // estimates alone.
    for (int sign = 1; sign >= -1; sign -= 2) begin
        set_head(0, 4.014 * sign, 1.0, 0.0, 1.0, 0.0);
        set_head(1, -4.014 * sign, 1.0, 0.0, 1.0, 0.0);
        set_nominal(4 * sign, -4 * sign);
        for (int step = -4; step <= 4; step++) begin
            start_both("estimate_offsets, cells on the release boundary", 0.014 * step, 0.014 * step);
            wait_core(60);
            stop_both();
        end
    end

    // 30 offsets around six nominals, then NOMINAL beyond both limits, which
    // acts as 29 or -29 and puts the truth 1.5 inside it
    for (int sector = 0; sector < 16; sector++) begin
        for (int h = 0; h < 2; h++) begin
            index = 2 * sector + h;
            if (index < 30) begin
                raw = nominals[index / 5];
                set_head(h, raw + deltas[index % 5], 1.0, 0.0, 1.0, 1.0);
            end else begin
                raw = (index == 30) ? 31 : -32;
                set_head(h, (index == 30) ? 27.5 : -27.5, 1.0, 0.0, 1.0, 1.0);
            end
            case_nominal[h] = raw;
        end
        set_nominal(case_nominal[0], case_nominal[1]);
        rises[0] = aligned_rises[0];
        rises[1] = aligned_rises[1];
        open_sector(0);
        add_record(0, KIND_NORMAL, 1'b0);
        wait_core(100);
        open_sector(1);
        add_record(1, KIND_NORMAL, 1'b0);
        wait_aligned(0, rises[0], "estimate_offsets");
        wait_aligned(1, rises[1], "estimate_offsets");
        stop_both();
    end

    // Cells 0.49 sample past the release boundary, and true offsets that the
    // fit reads 0.045 high, with the data checked cell by cell
    set_head(0, 3.7, 1.0, 0.0, 1.0, 1.0);
    set_head(1, -3.3, 1.0, 0.0, 1.0, 1.0);
    set_nominal(4, -3);
    cells = checked_cells;
    start_both("estimate_offsets, instants near half a sample", 0.49, 0.49);
    wait_core(600);
    stop_both();
    expect_cells(0, cells[0] + 1000, "estimate_offsets, instants near half a sample");
    expect_cells(1, cells[1] + 1000, "estimate_offsets, instants near half a sample");

    check_entries(0, "estimate_offsets");
    check_entries(1, "estimate_offsets");
endtask

// ============================================================================
// contention
// ============================================================================

// Gates in one cycle, one cycle apart in both orders, three apart, and on
// both sides of the fit's span, where the heads stop competing
task automatic run_contention();
    int  rises [2];
    int  gate;
    int  lead  [6] = '{0, 1, -3, -1, 5, -6};    // head 0's gate ahead of head 1's, cycles
    real skews [6][2] = '{'{7.4, -4.6}, '{5.2, 4.5}, '{3.0, 13.6}, '{-2.3, -9.8}, '{-6.1, 2.4},
                          '{1.7, -15.3}};
    int  contended_rounds;
    reset_all();

    contended_rounds = 0;
    for (int round = 0; round < 6; round++) begin
        set_head(0, skews[round][0], 1.0, 0.0, 1.0, 1.0);
        set_head(1, skews[round][1], 1.0, 0.0, 1.0, 1.0);
        set_nominal(nominal_for(skew[0]), nominal_for(skew[1]));
        rises[0] = aligned_rises[0];
        rises[1] = aligned_rises[1];

        // Both preambles first, then the gates in the planned order. The
        // channel timing is set before the preambles, never at the gates.
        gate = core_cycle + 60;
        aim_release(0, gate + max_int(0, -lead[round]), RELEASE_TARGET);
        aim_release(1, gate + max_int(0, lead[round]), RELEASE_TARGET);
        for (int h = 0; h < 2; h++) begin
            preamble_start[h] = max_int(bit_now(h, 0), bit_now(h, 1)) + KERNEL_SPAN + 24;
            write_preamble(h, preamble_start[h], 2 * (60 + PREAMBLE_CYCLES));
        end
        while (core_cycle < gate - 1
               || min_int(bit_now(0, 0), bit_now(0, 1)) < preamble_start[0] + 40
               || min_int(bit_now(1, 0), bit_now(1, 1)) < preamble_start[1] + 40)
            wait_core(1);
        if (lead[round] >= 0) begin
            gate_request[0] = 1'b1;
            wait_core(lead[round]);
            gate_request[1] = 1'b1;
        end else begin
            gate_request[1] = 1'b1;
            wait_core(-lead[round]);
            gate_request[0] = 1'b1;
        end
        wait_core(1);
        add_record(0, KIND_NORMAL, 1'b0);
        add_record(1, KIND_NORMAL, 1'b0);

        wait_aligned(0, rises[0], "contention");
        wait_aligned(1, rises[1], "contention");
        if (lead[round] >= 0 && aligned_cycle[0] >= aligned_cycle[1])
            fail($sformatf("contention round %0d: head 1 aligned in cycle %0d, head 0 only in %0d",
                           round, aligned_cycle[1], aligned_cycle[0]));
        if (lead[round] < 0 && aligned_cycle[1] >= aligned_cycle[0])
            fail($sformatf("contention round %0d: head 1 started first but aligned in cycle %0d, head 0 in %0d",
                           round, aligned_cycle[1], aligned_cycle[0]));
        wait_core(40);
        stop_both();
        if (lead[round] > -FIT_CYCLES && lead[round] < FIT_CYCLES)
            contended_rounds = contended_rounds + 1;
    end
    if (contended_loads != 2 * contended_rounds)
        fail($sformatf("contention: %0d loads counted as contended, expected %0d", contended_loads,
                       2 * contended_rounds));
    check_entries(0, "contention");
    check_entries(1, "contention");
endtask

// ============================================================================
// slow_rate
// ============================================================================

task automatic run_slow_rate();
    real rates  [3] = '{0.98, 0.98, 0.99};
    int  stagger[3] = '{60, 71, 83};
    int  rises  [2];
    int  cells  [2];
    int  start;
    reset_all();

    for (int round = 0; round < 3; round++) begin
        reg_write(ADDR_RATE, 32'(int'((1.0 / rates[round] - 1.0) * 16384.0 + 0.5)));
        set_head(0, 3.4, rates[round], 0.0, 1.0, 1.0);
        set_head(1, -3.4 - 10.0 * round, rates[round], 0.0, 1.0, 1.0);
        set_nominal(nominal_for(skew[0]), nominal_for(skew[1]));
        rises[0] = aligned_rises[0];
        rises[1] = aligned_rises[1];
        cells[0] = checked_cells[0];
        cells[1] = checked_cells[1];

        open_sector(0);
        add_record(0, KIND_NORMAL, 1'b1);
        wait_core(stagger[round]);
        open_sector(1);
        add_record(1, KIND_NORMAL, 1'b1);
        wait_aligned(0, rises[0], "slow_rate");
        wait_aligned(1, rises[1], "slow_rate");
        start = core_cycle;
        wait_core(900);
        stop_both();
        for (int h = 0; h < 2; h++)
            if (checked_cells[h] - cells[h] < int'(2.0 * rates[round] * (core_cycle - start - 120)))
                fail($sformatf("slow_rate round %0d: head %0d delivered %0d cells in %0d cycles at rate %0.2f",
                               round, h, checked_cells[h] - cells[h], core_cycle - start, rates[round]));
    end
    check_entries(0, "slow_rate");
    check_entries(1, "slow_rate");
    reg_expect(ADDR_ERROR, 32'h0, "slow_rate: no error cause");
endtask

// ============================================================================
// registers
// ============================================================================

function automatic logic [31:0] phase_address(input int mask, input int phase, input int tap);
    return {12'h0, 4'(mask), 6'h0, 5'(phase), 5'(tap)};
endfunction

task automatic registers_reset_values();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    for (int i = 0; i < RW_COUNT; i++)
        reg_expect(RW_ADDR[i], RW_RESET[i], "reset value");
    expect_status_idle("STATUS after reset");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after reset");
    reg_expect(ADDR_LAST0, 32'h0, "LAST0 after reset");
    reg_expect(ADDR_LAST1, 32'h0, "LAST1 after reset");
endtask

task automatic registers_access();
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0, 32'h5555_5555};
    logic [11:0] unmapped [7] = '{12'h02C, 12'h038, 12'h03C, 12'h04C, 12'h07C, 12'h100, 12'h7FC};

    // Read-only registers keep their value
    foreach (patterns[p]) begin
        reg_write(ADDR_ID, patterns[p]);
        reg_write(ADDR_STATUS, patterns[p]);
        reg_write(ADDR_LOG_COUNT, patterns[p]);
        reg_write(ADDR_LAST0, patterns[p]);
        reg_write(ADDR_LAST1, patterns[p]);
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after writes");
    expect_status_idle("STATUS after writes");
    reg_expect(ADDR_LOG_COUNT, {16'h0, 8'(log_base[1]), 8'(log_base[0])}, "LOG_COUNT after writes");
    reg_expect(ADDR_LAST0, 32'h0, "LAST0 after writes");
    reg_expect(ADDR_LAST1, 32'h0, "LAST1 after writes");

    // Read-write registers hold exactly their own bits
    for (int i = 0; i < RW_COUNT; i++) begin
        foreach (patterns[p]) begin
            reg_write(RW_ADDR[i], patterns[p]);
            reg_expect(RW_ADDR[i], patterns[p] & RW_MASK[i], "read-write bits");
        end
        reg_write(RW_ADDR[i], RW_RESET[i]);
    end

    // Nothing set, so W1C leaves ERROR clear
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after clearing nothing");

    // Unmapped addresses, other sizes and unaligned addresses
    foreach (unmapped[i]) begin
        expect_ahb_error(1'b0, unmapped[i], 3'd2, "unmapped");
        expect_ahb_error(1'b1, unmapped[i], 3'd2, "unmapped");
    end
    expect_ahb_error(1'b1, ADDR_SLICER, 3'd0, "byte write");
    expect_ahb_error(1'b1, ADDR_SLICER, 3'd1, "halfword write");
    expect_ahb_error(1'b0, ADDR_SLICER, 3'd1, "halfword read");
    expect_ahb_error(1'b1, ADDR_SLICER, 3'd3, "doubleword write");
    expect_ahb_error(1'b1, ADDR_SLICER + 12'd1, 3'd2, "unaligned write");
    expect_ahb_error(1'b0, ADDR_SLICER + 12'd2, 3'd2, "unaligned read");
    reg_expect(ADDR_SLICER, 32'd96, "SLICER after refused writes");

    // A log window ignores writes with OKAY
    reg_write(ADDR_LOG0 + 12'h10, 32'h1234_5678);
    reg_write(ADDR_LOG1 + 12'h3FC, 32'h1234_5678);

    // Deselected and IDLE transfers change nothing
    xfer_set(0, 1'b1, ADDR_SLICER, 32'h11);
    xfer_sel[0] = 1'b0;
    xfer_set(1, 1'b1, ADDR_LOCK, 32'h22);
    xfer_trans[1] = HTRANS_IDLE;
    ahb_run(2);
    if (xfer_resp[0] != RESP_OKAY || xfer_resp[1] != RESP_OKAY || xfer_waits[1] != 0)
        fail("deselected or IDLE transfer did not end with a zero-wait OKAY");
    reg_expect(ADDR_SLICER, 32'd96, "SLICER after a deselected write");
    reg_expect(ADDR_LOCK, 32'd24, "LOCK after an IDLE write");

    // Back-to-back transfers, one refused in the middle
    xfer_set(0, 1'b1, ADDR_FLOOR, 32'h1234);
    xfer_set(1, 1'b1, ADDR_LOCK, 32'h5A);
    xfer_trans[1] = HTRANS_SEQ;
    xfer_set(2, 1'b0, 12'h02C, 32'h0);
    xfer_set(3, 1'b0, ADDR_FLOOR, 32'h0);
    xfer_set(4, 1'b0, ADDR_LOCK, 32'h0);
    xfer_trans[4] = HTRANS_SEQ;
    ahb_run(5);
    if (xfer_resp[0] != RESP_OKAY || xfer_resp[1] != RESP_OKAY || xfer_resp[2] != RESP_ERROR
        || xfer_resp[3] != RESP_OKAY || xfer_resp[4] != RESP_OKAY)
        fail($sformatf("back-to-back transfers ended %s %s %s %s %s", response_name(xfer_resp[0]),
                       response_name(xfer_resp[1]), response_name(xfer_resp[2]),
                       response_name(xfer_resp[3]), response_name(xfer_resp[4])));
    if (xfer_rdata[3] != 32'h1234 || xfer_rdata[4] != 32'h5A)
        fail($sformatf("back-to-back reads gave 0x%08h 0x%08h", xfer_rdata[3], xfer_rdata[4]));
    reg_write(ADDR_FLOOR, 32'd256);
    reg_write(ADDR_LOCK, 32'd24);
endtask

task automatic registers_phase_table();
    logic [31:0] data;
    logic [7:0]  original [TAPS + 2];
    logic [7:0]  written  [TAPS + 2];

    // With no lane selected a read gives zero and still advances the index
    reg_expect(ADDR_PHASE_DATA, 32'h0, "PHASE_DATA with no lane selected");
    reg_expect(ADDR_PHASE_ADDR, 32'h1, "PHASE_ADDR after one access");

    // Lane 1's built-in coefficients across a phase boundary
    reg_write(ADDR_PHASE_ADDR, phase_address(4'b0010, 5, 0));
    for (int i = 0; i < TAPS + 2; i++) begin
        reg_read(ADDR_PHASE_DATA, data);
        if (data[31:8] != 0)
            fail($sformatf("PHASE_DATA reserved bits read 0x%08h", data));
        original[i] = data[7:0];
    end
    reg_expect(ADDR_PHASE_ADDR, phase_address(4'b0010, 6, 2), "PHASE_ADDR after reads");

    // Lanes 0 and 2 written together
    reg_write(ADDR_PHASE_ADDR, phase_address(4'b0101, 5, 0));
    for (int i = 0; i < TAPS + 2; i++) begin
        written[i] = original[i] ^ 8'(8'h5A + 17 * i);
        reg_write(ADDR_PHASE_DATA, {24'hFFFF_FF, written[i]});
    end
    reg_expect(ADDR_PHASE_ADDR, phase_address(4'b0101, 6, 2), "PHASE_ADDR after writes");

    for (int lane = 0; lane < 4; lane++) begin
        reg_write(ADDR_PHASE_ADDR, phase_address(1 << lane, 5, 0));
        for (int i = 0; i < TAPS + 2; i++)
            reg_expect(ADDR_PHASE_DATA, {24'h0, (lane % 2 == 0) ? written[i] : original[i]},
                       $sformatf("phase table of lane %0d", lane));
    end

    // The lowest selected lane answers
    reg_write(ADDR_PHASE_ADDR, phase_address(4'b0110, 5, 0));
    reg_expect(ADDR_PHASE_DATA, {24'h0, original[0]}, "lanes 1 and 2 selected");
    reg_write(ADDR_PHASE_ADDR, phase_address(4'b1100, 5, 1));
    reg_expect(ADDR_PHASE_DATA, {24'h0, written[1]}, "lanes 2 and 3 selected");

    // Restore, then the wrap from the last phase
    reg_write(ADDR_PHASE_ADDR, phase_address(4'b0101, 5, 0));
    for (int i = 0; i < TAPS + 2; i++)
        reg_write(ADDR_PHASE_DATA, {24'h0, original[i]});
    reg_write(ADDR_PHASE_ADDR, phase_address(4'b0001, 31, TAPS - 1));
    reg_read(ADDR_PHASE_DATA, data);
    reg_expect(ADDR_PHASE_ADDR, phase_address(4'b0001, 0, 0), "PHASE_ADDR wrap");
    reg_write(ADDR_PHASE_ADDR, 32'h0);
endtask

// A log read aimed at the cycle of the entry's RAM write, one cycle either
// side, and at the neighbouring word in that cycle. The write goes first, so
// the read in its cycle and after it returns the new entry, the one before
// it the old word, and the neighbour read its stored word. The gate then
// stays high until the preamble decisions end, because the stream check
// expects a settled loop and would judge a sector cut short in acquisition.
int log_collisions = 0;

task automatic registers_log_collision(input int round, input int aim, input bit neighbour);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [31:0] acquire;
    logic [11:0] address;
    int          rises;
    bit          met;

    reg_read(ADDR_ACQUIRE, acquire);
    address = log_address(0, log_base[0] + record_count[0] + (neighbour ? 1 : 0));
    reg_read(address, old_word);
    rises = aligned_rises[0];
    set_head(0, 2.3 + 1.1 * round, 1.0, 0.0, 1.0, 1.0);
    set_nominal(nominal_for(skew[0]), nominal_for(skew[1]));
    open_sector(0, PREAMBLE_CYCLES, RELEASE_TARGET, aligned_cycle_of(0) + aim);
    add_record(0, KIND_NORMAL, 1'b0);
    wait_core(120);

    ahb_at_cycle(aligned_cycle_of(gate_cycle[0]) + aim, 1'b0, address, 32'h0, data);
    met = ahb_aim_met;
    wait_aligned(0, rises, "log collision");
    if (aligned_cycle[0] != aligned_cycle_of(gate_cycle[0]))
        fail($sformatf("log collision round %0d: rg_aligned rose in cycle %0d, expected %0d", round,
                       aligned_cycle[0], aligned_cycle_of(gate_cycle[0])));
    reg_read(address, new_word);

    if (neighbour) begin
        if (data != old_word || new_word != old_word)
            fail($sformatf("log collision round %0d: neighbour word read 0x%08h, then 0x%08h, stored 0x%08h",
                           round, data, new_word, old_word));
    end else begin
        if (new_word == old_word)
            fail($sformatf("log collision round %0d: the new entry 0x%08h equals the old word", round,
                           new_word));
        if (aim < 0 && data != old_word)
            fail($sformatf("log collision round %0d: read %0d cycle(s) before the write gave 0x%08h, old word 0x%08h",
                           round, -aim, data, old_word));
        if (aim >= 0 && data != new_word)
            fail($sformatf("log collision round %0d: read %0d cycle(s) after the write's cycle gave 0x%08h, new entry 0x%08h",
                           round, aim, data, new_word));
        if (aim == 0 && met && aligned_cycle[0] == aligned_cycle_of(gate_cycle[0]))
            log_collisions = log_collisions + 1;
    end

    while (core_cycle < gate_cycle[0] + int'(acquire[11:0]) + 16)
        wait_core(1);
    close_sector(0);
    wait_core(8);
endtask

// An estimate uses NOMINAL as it stands in its est_start cycle and FLOOR as
// it stands FLOOR_TAKEN_CYCLES later. Each write is aimed at the last cycle
// that it still reaches and at the first one that it misses. The gate falls
// in the estimate, so a wrong d would load but never track.
task automatic registers_running_estimate();
    int          i;
    int          cycle;
    logic [31:0] data;

    for (int late = 0; late < 2; late++) begin
        set_head(0, 3.6, 1.0, 0.0, 1.0, 1.0);
        set_nominal((late == 0) ? -8 : 4, 0);
        open_sector(0, PREAMBLE_CYCLES, RELEASE_TARGET, EST_START_CYCLES + late);
        add_record(0, KIND_NORMAL, 1'b0);
        i = record_count[0] - 1;
        record_nominal[0][i] = 4;
        wait_core(100);
        ahb_at_cycle(gate_cycle[0] + EST_START_CYCLES + late, 1'b1, ADDR_NOMINAL,
                     {18'h0, 6'd0, 2'b00, (late == 0) ? 6'd4 : 6'(-8)}, data);
        nominal_raw[0] = (late == 0) ? 6'd4 : 6'(-8);
        while (core_cycle < gate_cycle[0] + CAPTURE_LAG + CAPTURE_PAIRS + 10)
            wait_core(1);
        close_sector(0);
        wait_log_count(0, record_count[0], "NOMINAL written in an estimate");
        note_load(0);
    end

    set_nominal(4, 0);
    for (int late = 0; late < 2; late++) begin
        set_floor(256);
        open_sector(0, PREAMBLE_CYCLES, RELEASE_TARGET, EST_START_CYCLES + FLOOR_TAKEN_CYCLES + late);
        add_record(0, (late == 0) ? KIND_FLAGGED : KIND_NORMAL, late == 0);
        i = record_count[0] - 1;
        record_floor[0][i] = (late == 0) ? 4000 : 256;
        while (core_cycle < gate_cycle[0] + CAPTURE_LAG + CAPTURE_PAIRS + 10)
            wait_core(1);
        close_sector(0);
        cycle = gate_cycle[0] + EST_START_CYCLES + FLOOR_TAKEN_CYCLES + late;
        ahb_at_cycle(cycle, 1'b1, ADDR_FLOOR, 32'd4000, data);
        floor_value = 4000;
        wait_log_count(0, record_count[0], "FLOOR written in an estimate");
        note_load(0);
    end
    set_floor(256);
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
endtask

task automatic run_registers();
    logic [31:0] data;
    reset_all();

    registers_reset_values();
    registers_access();
    registers_phase_table();

    // Head 1 with a constant second reader gives a flagged estimate
    set_head(1, 0.0, 1.0, 0.0, 1.0, 1.0);
    reader_mode[1][1]  = READER_CONSTANT;
    reader_value[1][1] = 5;
    open_sector(1);
    add_record(1, KIND_FLAGGED, 1'b1);
    wait_core(250);
    close_sector(1);
    wait_core(20);
    reader_mode[1][1] = READER_NORMAL;
    reg_read(ADDR_ERROR, data);
    if (!data[10] || rg_error != 2'b10)
        fail($sformatf("flagged estimate on head 1: ERROR 0x%08h rg_error %b", data, rg_error));

    // W1C: zeros and other bits keep the cause
    reg_write(ADDR_ERROR, 32'h0);
    reg_write(ADDR_ERROR, ~(32'h1 << 10));
    reg_read(ADDR_ERROR, data);
    if (data != (32'h1 << 10) || rg_error != 2'b10)
        fail($sformatf("ERROR 0x%08h rg_error %b after writing other bits", data, rg_error));
    reg_read(ADDR_STATUS, data);
    if (data[5:4] != 2'b10)
        fail($sformatf("STATUS 0x%08h does not show rg_error of head 1", data));
    reg_write(ADDR_ERROR, 32'h1 << 10);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after W1C");
    wait_core(4);
    if (rg_error != 2'b00)
        fail($sformatf("rg_error %b after the cause was cleared", rg_error));

    // Log reads meeting hardware writes
    registers_log_collision(0, 0, 1'b0);
    registers_log_collision(1, -1, 1'b0);
    registers_log_collision(2, 1, 1'b0);
    registers_log_collision(3, 0, 1'b1);
    registers_log_collision(4, 0, 1'b0);
    if (log_collisions == 0)
        fail("no log read met a hardware write in its cycle");

    registers_running_estimate();
    check_entries(0, "registers");
    check_entries(1, "registers");
endtask

// ============================================================================
// core_reset
// ============================================================================

// rg_gate around the release of rst_core_n. rise_after < 0 holds the gate
// high through the release; otherwise the gate reaches the port rise_after
// cycles after the release's first edge. The port register must sample it
// low at the third edge after the release and high at the fourth for the
// sequencer to take the rise.
task automatic core_reset_gate(input int rise_after);
    int    rises;
    int    gate;
    bit    taken;
    string what;

    taken = (rise_after >= 2);
    what  = (rise_after < 0) ? "gate held through core reset"
          : $sformatf("gate %0d cycle(s) after core reset", rise_after);
    rises = aligned_rises[0];
    set_head(0, 0.6, 1.0, 0.0, 1.0, 1.0);
    gate = core_cycle + 60;
    aim_release(0, gate, RELEASE_TARGET);
    preamble_start[0] = max_int(bit_now(0, 0), bit_now(0, 1)) + KERNEL_SPAN + 24;
    write_preamble(0, preamble_start[0], 2 * (60 + PREAMBLE_CYCLES));
    while (core_cycle < gate - 20 || min_int(bit_now(0, 0), bit_now(0, 1)) < preamble_start[0] + 40)
        wait_core(1);

    #0.1 rst_core_n = 1'b0;
    wait_core(12);
    if (rise_after < 0)
        gate_request[0] = 1'b1;
    wait_core(4);
    #0.1 rst_core_n = 1'b1;
    log_base     = '{0, 0};
    record_count = '{0, 0};
    nominal_raw  = '{6'd0, 6'd0};
    floor_value  = 256;
    if (rise_after >= 0) begin
        wait_core(rise_after);
        gate_request[0] = 1'b1;
    end
    wait_core(1);

    if (taken) begin
        add_record(0, KIND_NORMAL, 1'b0);
        wait_aligned(0, rises, what);
    end else begin
        wait_core(300);
        expect_state(0, 0, what);
        wait_log_count(0, 0, what);
        if (aligned_rises[0] != rises)
            fail($sformatf("%s: rg_aligned rose", what));
    end
    close_sector(0);
    wait_core(8);

    // The head takes the next rise
    if (rise_after < 0) begin
        rises = aligned_rises[0];
        open_sector(0);
        add_record(0, KIND_NORMAL, 1'b0);
        wait_aligned(0, rises, "rise after a gate held through core reset");
        close_sector(0);
        wait_core(8);
    end
    check_entries(0, what);
endtask

task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] entries [2];
    logic [7:0]  coefficient;
    int          response;
    int          write_response;
    logic [31:0] counts;
    reset_all();

    // Programmed state that reset must undo
    set_floor(300);
    reg_write(ADDR_ACQUIRE, 32'd330);
    reg_write(ADDR_LOCK, 32'd20);
    reg_write(ADDR_PHASE_ADDR, phase_address(4'b1000, 31, 0));
    reg_read(ADDR_PHASE_DATA, data);
    coefficient = data[7:0];
    reg_write(ADDR_PHASE_ADDR, phase_address(4'b1000, 31, 0));
    reg_write(ADDR_PHASE_DATA, {24'h0, coefficient + 8'd1});

    set_head(0, 6.3, 1.0, 0.2, 5000.0, 1.0);
    set_head(1, -9.6, 1.0, 0.2, 5200.0, 1.0);
    set_nominal(6, -10);
    start_both("core_reset");
    wait_core(500);
    reg_read(ADDR_LOG_COUNT, counts);
    reg_read(log_address(0, 0), entries[0]);
    reg_read(log_address(1, 0), entries[1]);

    // Reset in the data phase of a read, with both heads tracking
    fork
        ahb_read(ADDR_SLICER, data, response);
        begin
            do
                @(posedge hclk);
            while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ));
            @(posedge hclk);
            #0.7 rst_core_n = 1'b0;
        end
    join
    if (response != RESP_ERROR)
        fail($sformatf("read in flight at core reset ended with %s", response_name(response)));
    wait_core(10);
    gate_request = 2'b00;

    // Transfers while the core is in reset
    ahb_write(ADDR_SLICER, 32'd50, response);
    if (response != RESP_ERROR)
        fail($sformatf("write during core reset ended with %s", response_name(response)));
    ahb_read(ADDR_ID, data, response);
    if (response != RESP_ERROR)
        fail($sformatf("read during core reset ended with %s", response_name(response)));
    wait_core(30);

    // An access in the first hclk cycle after the release still meets the
    // slave's reset flag, so it must end with ERROR and change nothing.
    @(posedge hclk);
    #0.5 rst_core_n = 1'b1;
    xfer_set(0, 1'b0, ADDR_SLICER, 32'h0);
    ahb_run(1, 1'b1);
    if (xfer_resp[0] != RESP_ERROR)
        fail($sformatf("read in the first hclk cycle after core reset ended with %s",
                       response_name(xfer_resp[0])));
    ahb_write(ADDR_FLOOR, 32'h155, write_response);
    wait_core(20);

    // Registers and counts back at reset values, logs kept
    for (int i = 0; i < RW_COUNT; i++)
        if (RW_ADDR[i] == ADDR_FLOOR)
            reg_expect(ADDR_FLOOR, (write_response == RESP_OKAY) ? 32'h155 : 32'd256,
                       $sformatf("FLOOR written with %s after reset", response_name(write_response)));
        else
            reg_expect(RW_ADDR[i], RW_RESET[i], "register after core reset");
    expect_status_idle("STATUS after core reset");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after core reset");
    reg_expect(ADDR_LOG_COUNT, 32'h0, "LOG_COUNT after core reset");
    log_base     = '{0, 0};
    record_count = '{0, 0};
    reg_expect(log_address(0, 0), entries[0], "log 0 kept through core reset");
    reg_expect(log_address(1, 0), entries[1], "log 1 kept through core reset");
    reg_write(ADDR_PHASE_ADDR, phase_address(4'b1000, 31, 0));
    reg_expect(ADDR_PHASE_DATA, {24'h0, coefficient}, "phase table after core reset");
    reg_write(ADDR_PHASE_ADDR, 32'h0);
    set_floor(256);
    nominal_raw = '{6'd0, 6'd0};

    // The heads start again from reset
    set_nominal(6, -10);
    start_both("core_reset after reset");
    wait_core(500);
    stop_both();
    check_entries(0, "core_reset");
    check_entries(1, "core_reset");

    // A two-cycle pulse while a read waits for the core
    reg_write(ADDR_SLICER, 32'd100);
    fork
        ahb_read(ADDR_SLICER, data, response);
        begin
            do
                @(posedge hclk);
            while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ));
            @(posedge hclk);
            #0.3 rst_core_n = 1'b0;
            #(2.0 * core_period_ns) rst_core_n = 1'b1;
        end
    join
    if (response != RESP_ERROR)
        fail($sformatf("read during a two-cycle core reset ended with %s", response_name(response)));
    wait_hclk(8);
    reg_expect(ADDR_SLICER, 32'd96, "SLICER after a two-cycle core reset");
    nominal_raw = '{6'd0, 6'd0};

    // Reads from the first and from the second hclk edge after the release
    // between them meet every edge up to the bound
    for (int first_edge = 1; first_edge <= 2; first_edge++) begin
        @(posedge hclk);
        #0.5 rst_core_n = 1'b0;
        wait_core(10);
        @(posedge hclk);
        #0.5 rst_core_n = 1'b1;
        repeat (first_edge - 1) @(posedge hclk);
        #(DRIVE_SKEW);
        reads_across_release(ADDR_SLICER, 32'd96,
                             $sformatf("reads from hclk edge %0d after core reset", first_edge));
        wait_hclk(4);
    end

    for (int rise_after = -1; rise_after <= 2; rise_after++)
        core_reset_gate(rise_after);
endtask

// ============================================================================
// ahb_reset
// ============================================================================

task automatic run_ahb_reset();
    logic [11:0] targets [4] = '{ADDR_NOMINAL, ADDR_FLOOR, ADDR_ACQUIRE, ADDR_PHASE_ADDR};
    real         delays  [9] = '{0.3, 1.4, 2.6, 3.3, 4.9, 6.1, 7.7, 9.4, 12.2};
    logic [31:0] expected [RW_COUNT];
    logic [31:0] values   [RW_COUNT];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] target;
    int          slot;
    int          rises [2];
    int          write_response;
    reset_all();

    set_head(0, 8.2, 1.0, 0.3, 4000.0, 1.0);
    set_head(1, -2.7, 1.0, 0.3, 4400.0, 1.0);
    set_nominal(8, -3);
    start_both("ahb_reset");
    rises[0] = aligned_rises[0];
    rises[1] = aligned_rises[1];
    reg_write(ADDR_ACQUIRE, 32'd321);
    reg_write(ADDR_PHASE_ADDR, phase_address(4'b0000, 3, 1));
    read_all_rw(expected);

    for (int trial = 0; trial < 9; trial++) begin
        target = targets[trial % 4];
        slot   = 0;
        for (int i = 0; i < RW_COUNT; i++)
            if (RW_ADDR[i] == target)
                slot = i;
        old_value = expected[slot];
        new_value = (target == ADDR_NOMINAL) ? {18'h0, 6'(trial - 4), 2'b00, 6'(trial + 1)}
                  : (target == ADDR_PHASE_ADDR) ? phase_address(0, trial + 7, trial % TAPS)
                  : old_value + 32'(trial + 1);

        // Every delay falls after the address phase and before the data
        // phase can end, so the write must land and its response be dropped.
        fork
            ahb_write(target, new_value, write_response);
            begin
                do
                    @(posedge hclk);
                while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ));
                #(delays[trial]) hresetn = 1'b0;
            end
        join
        if (write_response != RESP_DROPPED)
            fail($sformatf("ahb_reset trial %0d: write cut by hresetn %0.1f ns into its data phase ended with %s",
                           trial, delays[trial], response_name(write_response)));
        wait_hclk(3);

        // Release and a read in the first cycle after it
        ahb_next_edge();
        hresetn = 1'b1;
        xfer_set(0, 1'b0, target, 32'h0);
        ahb_run(1, 1'b1);
        if (xfer_resp[0] != RESP_OKAY)
            fail($sformatf("ahb_reset trial %0d: read in the first cycle after hresetn ended with %s",
                           trial, response_name(xfer_resp[0])));
        else if (xfer_rdata[0] != new_value)
            fail($sformatf("ahb_reset trial %0d: 0x%03h reads 0x%08h, the write of 0x%08h over 0x%08h did not land",
                           trial, target, xfer_rdata[0], new_value, old_value));
        expected[slot] = new_value;

        read_all_rw(values);
        for (int i = 0; i < RW_COUNT; i++)
            if (values[i] != expected[i])
                fail($sformatf("ahb_reset trial %0d (hresetn %0.1f ns into a write of 0x%03h): 0x%03h reads 0x%08h, expected 0x%08h",
                               trial, delays[trial], target, RW_ADDR[i], values[i], expected[i]));
        expected = values;
    end

    // The core kept tracking through every hresetn
    if (aligned_rises[0] != rises[0] || aligned_rises[1] != rises[1] || rg_aligned != 2'b11)
        fail($sformatf("heads left track during hresetn: rg_aligned %b", rg_aligned));
    stop_both();
    expect_cells(0, 2000, "ahb_reset");
    expect_cells(1, 2000, "ahb_reset");
endtask

// ============================================================================
// gates
// ============================================================================

task automatic run_gates();
    int rises;
    reset_all();

    set_head(0, 4.6, 1.0, 0.0, 1.0, 1.0);
    set_head(1, -6.2, 1.0, 0.0, 1.0, 1.0);
    set_nominal(5, -6);

    // Gate falls in capture: no estimate and no entry
    open_sector(0);
    wait_core(30);
    expect_state(0, 1, "gate in capture");
    wait_core(20);
    close_sector(0);
    wait_core(200);
    expect_state(0, 0, "gate fell in capture");
    wait_log_count(0, 0, "gate fell in capture");
    if (aligned_rises[0] != 0)
        fail("rg_aligned rose after the gate fell in capture");

    // Gate rises again in an estimate: aborted entry, then a new capture
    rises = aligned_rises[0];
    open_sector(0, 800);
    wait_core(CAPTURE_LAG + CAPTURE_PAIRS + 6);
    gate_request[0] = 1'b0;
    wait_core(4);
    gate_request[0] = 1'b1;
    wait_core(1);
    record_kind[0][record_count[0]] = KIND_ABORTED;
    record_count[0] = record_count[0] + 1;
    add_record(0, KIND_NORMAL, 1'b0);
    wait_aligned(0, rises, "gate rose in an estimate");
    if (aligned_rises[0] != rises + 1)
        fail($sformatf("rg_aligned rose %0d times for an aborted and a full estimate",
                       aligned_rises[0] - rises));
    wait_core(50);
    expect_state(0, 3, "after the new estimate");
    close_sector(0);

    // Gate falls in an estimate: the estimate finishes and loads
    open_sector(1);
    add_record(1, KIND_NORMAL, 1'b0);
    wait_core(CAPTURE_LAG + CAPTURE_PAIRS + 10);
    expect_state(1, 2, "gate in estimate");
    close_sector(1);
    wait_log_count(1, 1, "gate fell in an estimate");
    note_load(1);
    wait_core(20);
    expect_state(1, 0, "gate fell in an estimate");

    // A disabled head ignores its gate
    reg_write(ADDR_CONTROL, 32'h1);
    open_sector(1);
    wait_core(300);
    expect_state(1, 0, "disabled head");
    wait_log_count(1, 1, "disabled head");
    close_sector(1);
    reg_write(ADDR_CONTROL, 32'h3);

    // Disabling a tracking head drops it to idle, and enabling it again
    // with the gate still high waits for the next rise
    rises = aligned_rises[1];
    open_sector(1, 900);
    add_record(1, KIND_NORMAL, 1'b0);
    wait_aligned(1, rises, "head 1 before it is disabled");
    wait_core(40);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_core(8);
    if (rg_aligned[1] || eq_act1_valid)
        fail($sformatf("disabled head 1 still has rg_aligned %b eq_act1_valid %b", rg_aligned[1],
                       eq_act1_valid));
    expect_state(1, 0, "head disabled while tracking");
    reg_write(ADDR_CONTROL, 32'h3);
    wait_core(200);
    expect_state(1, 0, "head enabled with its gate high");
    wait_log_count(1, 2, "head enabled with its gate high");
    close_sector(1);

    check_entries(0, "gates");
    check_entries(1, "gates");
endtask

// ============================================================================
// bad_reader
// ============================================================================

task automatic run_bad_reader();
    logic [31:0] data;
    int          rises [2];
    reset_all();

    // Constant second reader on head 0, noise alone on head 1. The first
    // reader of head 0 carries a DC offset, so every correlation sum is
    // negative and the log's peak field holds its upper bits too.
    set_head(0, 2.5, 1.0, 0.0, 1.0, 1.0);
    set_head(1, -5.5, 1.0, 0.0, 1.0, 1.0);
    set_nominal(2, -5);
    reader_offset[0][0] = 10;
    reader_mode[0][1]   = READER_CONSTANT;
    reader_value[0][1]  = -7;
    reader_mode[1][1]   = READER_NOISE;
    open_sector(0);
    add_record(0, KIND_FLAGGED, 1'b1);
    wait_core(100);
    open_sector(1);
    add_record(1, KIND_FLAGGED, 1'b1);
    wait_core(400);
    if (aligned_rises[0] != 0 || aligned_rises[1] != 0 || rg_aligned != 2'b00)
        fail($sformatf("rg_aligned rose after flagged estimates (%0d, %0d)", aligned_rises[0],
                       aligned_rises[1]));
    if (rg_error != 2'b11)
        fail($sformatf("rg_error %b after flagged estimates on both heads", rg_error));
    reg_read(ADDR_ERROR, data);
    if (!data[2] || !data[10])
        fail($sformatf("ERROR 0x%08h after flagged estimates on both heads", data));
    reg_read(ADDR_STATUS, data);
    if (data[5:4] != 2'b11)
        fail($sformatf("STATUS 0x%08h after flagged estimates on both heads", data));
    stop_both();
    reader_offset[0][0] = 0;
    reader_mode[0][1]   = READER_NORMAL;
    reader_mode[1][1]   = READER_NORMAL;
    // A lane that tracked noise may still overrun until its next restart, so
    // only the estimate causes are held to the clear here
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    reg_read(ADDR_ERROR, data);
    if (data[2] || data[10])
        fail($sformatf("ERROR 0x%08h after the flagged-estimate causes were cleared", data));

    // A good signal under a high floor is flagged too, and passes a lower one
    set_head(0, 4.0, 1.0, 0.0, 1.0, 1.0);
    set_head(1, -7.0, 1.0, 0.0, 1.0, 1.0);
    set_nominal(4, -7);
    set_floor(4000);
    rises[0] = aligned_rises[0];
    rises[1] = aligned_rises[1];
    open_sector(0);
    add_record(0, KIND_FLAGGED, 1'b1);
    wait_core(100);
    open_sector(1);
    add_record(1, KIND_FLAGGED, 1'b1);
    wait_core(300);
    if (aligned_rises[0] != rises[0] || aligned_rises[1] != rises[1])
        fail("rg_aligned rose for a peak below FLOOR");
    stop_both();
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);

    set_floor(2000);
    start_both("bad_reader, peak above FLOOR");
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    wait_core(500);
    stop_both();
    reg_expect(ADDR_ERROR, 32'h0, "no error cause once both readers are good");
    if (rg_error != 2'b00)
        fail($sformatf("rg_error %b with no cause set", rg_error));

    // An inverted second reader at the skew of the last load, with the peak
    // below FLOOR, leaves head 0 tracking at the delays that match it. Its
    // packer scores -16 for the pairing and 0 for both shifts on the
    // preamble, a tie that keeps the pairing, and every B decision must
    // then be the negation of the A decision.
    set_head(0, 4.0, 1.0, 0.0, 1.0, 1.0);
    set_nominal(4, -7);
    set_floor(4000);
    reader_gain[0][1] = -1.0;
    pair_mode[0]      = PAIR_OPPOSITE;
    open_sector(0);
    add_record(0, KIND_FLAGGED, 1'b1);
    wait_core(500);
    close_sector(0);
    wait_core(8);
    pair_mode[0]      = PAIR_OFF;
    reader_gain[0][1] = 1.0;
    if (pair_words[0] < 200)
        fail($sformatf("bad_reader: head 0 delivered %0d words from an inverted reader, expected 200",
                       pair_words[0]));
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);

    // Readers at 1/24 and 1/64 of the nominal level with no floor give
    // divisors from a few hundred down to tens, where every quotient bit of
    // the fit counts. The gates fall in the estimate, so the heads never
    // track a signal this weak.
    set_floor(0);
    for (int round = 0; round < 6; round++) begin
        for (int h = 0; h < 2; h++) begin
            set_head(h, (h == 0 ? 3.3 : -8.6) + 0.37 * round, 1.0, 0.0, 1.0, 0.0);
            reader_gain[h][0] = (round % 2 == 0) ? 1.0 / 24.0 : 1.0 / 64.0;
            reader_gain[h][1] = reader_gain[h][0];
        end
        set_nominal(nominal_for(skew[0]), nominal_for(skew[1]));
        open_sector(0);
        add_record(0, KIND_EITHER, 1'b1);
        wait_core(60);
        open_sector(1);
        add_record(1, KIND_EITHER, 1'b1);
        for (int h = 0; h < 2; h++) begin
            while (core_cycle < gate_cycle[h] + CAPTURE_LAG + CAPTURE_PAIRS + 10)
                wait_core(1);
            close_sector(h);
        end
        wait_core(120);
        note_load(0);
        note_load(1);
    end
    for (int h = 0; h < 2; h++) begin
        reader_gain[h][0] = 1.0;
        reader_gain[h][1] = 1.0;
    end

    // A unit pulse on the first reader makes each correlation point one
    // sample of the second reader. Points (4, 5, 5, 0) and (5, 4, 0, 5) give
    // a divisor of 1 and numerators of +1 and -1, so the dividend 33 leaves
    // a remainder of 1 after the first quotient bit, and any wrong
    // remainder bit above bit 0 changes the quotient of 16.
    for (int h = 0; h < 2; h++)
        for (int r = 0; r < 2; r++) begin
            reader_mode[h][r] = READER_PATTERN;
            for (int n = 0; n < 256; n++)
                capture_pattern[h][r][n] = 0;
        end
    for (int round = 0; round < 2; round++) begin
        set_nominal(round - 1, 2 - round);
        for (int h = 0; h < 2; h++) begin
            int d;
            d = (h == 0) ? round - 1 : 2 - round;
            capture_pattern[h][0][PULSE_SAMPLE] = 1;
            for (int j = 0; j < 5; j++)
                capture_pattern[h][1][PULSE_SAMPLE + d - 2 + j] = (h == round) ? PULSE_PLUS[j] : PULSE_MINUS[j];
            raise_gate(h);
            wait_core(1);
            add_record(h, KIND_NORMAL, 1'b1);
            pattern_start[h] = record_capture[h][record_count[h] - 1];
            wait_core(60);
        end
        for (int h = 0; h < 2; h++) begin
            while (core_cycle < gate_cycle[h] + CAPTURE_LAG + CAPTURE_PAIRS + 10)
                wait_core(1);
            close_sector(h);
        end
        wait_core(120);
        note_load(0);
        note_load(1);
        for (int h = 0; h < 2; h++)
            for (int n = 0; n < 256; n++)
                capture_pattern[h][1][n] = 0;
    end

    // Small random samples on all four readers keep every correlation sum
    // within a few tens, so divisors are small and the quotients spread.
    // About half of these estimates are flagged.
    for (int round = 0; round < 8; round++) begin
        for (int h = 0; h < 2; h++)
            for (int r = 0; r < 2; r++) begin
                reader_mode[h][r]  = READER_RANDOM;
                reader_value[h][r] = 1 + round % 3;
            end
        set_nominal(round % 5 - 2, 2 - round % 5);
        for (int h = 0; h < 2; h++) begin
            raise_gate(h);
            wait_core(1);
            add_record(h, KIND_EITHER, 1'b1);
            wait_core(60);
        end
        for (int h = 0; h < 2; h++) begin
            while (core_cycle < gate_cycle[h] + CAPTURE_LAG + CAPTURE_PAIRS + 10)
                wait_core(1);
            close_sector(h);
        end
        wait_core(120);
        note_load(0);
        note_load(1);
    end
    for (int h = 0; h < 2; h++)
        for (int r = 0; r < 2; r++)
            reader_mode[h][r] = READER_NORMAL;

    set_floor(256);
    check_entries(0, "bad_reader");
    check_entries(1, "bad_reader");
endtask

// ============================================================================
// delay_range
// ============================================================================

task automatic run_delay_range();
    int cells [2];
    reset_all();

    // Bit instants a quarter sample after the samples, no skew on head 0.
    // Head 1's second reader leads by half a sample, which leaves lane 3 at
    // a delay of 0.5 for the next round.
    set_head(0, 0.0, 1.0, 0.0, 1.0, 1.0);
    set_head(1, -0.5, 1.0, 0.0, 1.0, 1.0);
    set_nominal(0, 0);
    cells = checked_cells;
    start_both("delay_range round 0", 0.25, RELEASE_TARGET);
    wait_core(600);
    stop_both();
    expect_cells(0, cells[0] + 1000, "delay_range round 0");
    expect_cells(1, cells[1] + 1000, "delay_range round 0");

    // Three quarters on head 0. Head 1 at +30.9 puts lane 2 at 31.4 samples,
    // and dither moves it toward the top of the range.
    set_head(0, 0.0, 1.0, 0.0, 1.0, 1.0);
    set_head(1, 30.9, 1.0, 0.3, 3000.0, 1.0);
    set_nominal(0, 29);
    cells = checked_cells;
    start_both("delay_range round 1", 0.75, RELEASE_TARGET);
    wait_core(600);
    stop_both();
    expect_cells(0, cells[0] + 1000, "delay_range round 1");
    expect_cells(1, cells[1] + 1000, "delay_range round 1");

    // Bottom end of the offset range on head 0, back near zero on head 1
    set_head(0, -30.9, 1.0, 0.3, 3200.0, 1.0);
    set_head(1, 1.2, 1.0, 0.0, 1.0, 1.0);
    set_nominal(-29, 1);
    cells = checked_cells;
    start_both("delay_range round 2");
    wait_core(600);
    stop_both();
    expect_cells(0, cells[0] + 1000, "delay_range round 2");
    expect_cells(1, cells[1] + 1000, "delay_range round 2");

    // Lane 1 holds about 30.9 samples, so an offset of +20.3 would take lane 0
    // past the top of the range. Lane 0 stops at 1023 and lane 1 gives way.
    set_head(0, 20.3, 1.0, 0.0, 1.0, 1.0);
    set_head(1, -25.6, 1.0, 0.0, 1.0, 1.0);
    set_nominal(20, -26);
    cells = checked_cells;
    start_both("delay_range round 3");
    wait_core(600);
    stop_both();
    expect_cells(0, cells[0] + 1000, "delay_range round 3");
    expect_cells(1, cells[1] + 1000, "delay_range round 3");

    check_entries(0, "delay_range");
    check_entries(1, "delay_range");
    reg_expect(ADDR_ERROR, 32'h0, "delay_range: no error cause");
endtask

// ============================================================================
// exact_cells
// ============================================================================

task automatic run_exact_cells();
    logic [31:0] data;
    int          rises;
    int          unlocked;
    reset_all_twin();

    // Twin readers from reset: the two lanes of a head see the same samples,
    // load the same zero increment and must deliver equal cells. The rate
    // walks the release phase across a sample boundary.
    set_head(0, 0.0, 0.9995, 0.1, 2600.0, 1.0);
    set_head(1, 0.0, 0.9995, 0.1, 2900.0, 1.0);
    set_nominal(0, 0);
    pair_mode = '{PAIR_EQUAL, PAIR_EQUAL};
    start_both("exact_cells, twin readers");
    wait_core(2500);
    stop_both();
    pair_mode = '{PAIR_OFF, PAIR_OFF};
    for (int h = 0; h < 2; h++) begin
        reader_mode[h][1] = READER_NORMAL;
        if (pair_words[h] < 2000)
            fail($sformatf("exact_cells: head %0d delivered %0d words from twin readers, expected 2000",
                           h, pair_words[h]));
    end

    // A skew of -1.4 samples leaves lane 3 at a delay of 45/32. The bit rate
    // then rises to 1.8 per sample, beyond the 1.5 cells that a lane issues
    // per sample at its shortest period, so cells are dropped, positions are
    // clamped, and late backlog cells read the oldest samples of the window.
    // Every drop is a packer slip, so no word leaves. A constant input then
    // gives equal cells and a timing error of zero, and with LOCK at 1 any
    // cell that is not exactly twice the input unlocks its lane.
    reg_write(ADDR_LOOP, 32'h302);
    segment_off[1] = 1'b1;
    set_head(1, -1.4, 1.0, 0.0, 1.0, 0.5);
    set_nominal(0, -1);
    rises = aligned_rises[1];
    open_sector(1, FAST_PREAMBLE);
    add_record(1, KIND_NORMAL, 1'b0);
    wait_aligned(1, rises, "exact_cells, fast channel");
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    for (int step = 1; step <= RAMP_CYCLES; step++) begin
        slide_rate(1, 1.0 / (1.0 - 0.45 * step / RAMP_CYCLES));
        wait_core(1);
    end
    reg_read(ADDR_ERROR, data);
    if (data[9:8] != 2'b11)
        fail($sformatf("exact_cells: ERROR 0x%08h, the fast channel must drop cells and clamp on head 1",
                       data));
    reg_write(ADDR_LOCK, 32'd1);
    for (int r = 0; r < 2; r++) begin
        reader_mode[1][r]  = READER_CONSTANT;
        reader_value[1][r] = HOLD_INPUT;
    end
    wait_core(HOLD_SETTLE);
    unlocked = 0;
    for (int i = 0; i < HOLD_CYCLES; i++) begin
        unlocked += !rg_locked[1];
        wait_core(1);
    end
    if (unlocked > 0)
        fail($sformatf("exact_cells: head 1 unlocked in %0d of %0d cycles of a constant input",
                       unlocked, HOLD_CYCLES));
    close_sector(1);
    wait_core(8);
    for (int r = 0; r < 2; r++)
        reader_mode[1][r] = READER_NORMAL;
    segment_off[1] = 1'b0;
    reg_write(ADDR_LOOP, 32'h803);
    reg_write(ADDR_LOCK, 32'd24);

    check_entries(0, "exact_cells");
    check_entries(1, "exact_cells");
endtask

// ============================================================================
// last_entry
// ============================================================================

localparam int LAST_WRAP_ENTRIES = 258;
localparam int ABORT_SETTLE      = 10;      // gate rise to a read after the aborted entry
localparam int ACQUIRE_CYCLES    = 320;     // ACQUIRE at reset

// The gate stays high until the preamble decisions end, so the stream check
// judges a settled loop
task automatic finish_sector(input int h);
    while (core_cycle < gate_cycle[h] + ACQUIRE_CYCLES + 16)
        wait_core(1);
    close_sector(h);
    wait_core(8);
endtask

task automatic expect_last_kept(input int h, input string what);
    reg_expect(last_address(h), last_value[h], $sformatf("%s: LAST%0d of the other head", what, h));
endtask

// Writes to LAST end OKAY and change nothing
task automatic last_writes(input string what);
    for (int h = 0; h < 2; h++) begin
        reg_write(last_address(h), 32'hFFFF_FFFF);
        reg_write(last_address(h), ~last_value[h]);
        reg_write(last_address(h), 32'h0);
        reg_expect(last_address(h), last_value[h], $sformatf("%s: LAST%0d after writes", what, h));
    end
endtask

// One estimate of head h from a fresh preamble, gate held until the entry
task automatic last_estimate(input int h, input int kind, input string what);
    int rises;
    rises = aligned_rises[h];
    open_sector(h);
    add_record(h, kind, kind != KIND_NORMAL);
    if (kind == KIND_NORMAL)
        wait_aligned(h, rises, what);
    else
        wait_log_count(h, record_count[h], what);
    check_last(h, what);
    expect_last_kept(1 - h, what);
    if (kind == KIND_FLAGGED && !last_value[h][22])
        fail($sformatf("%s: LAST%0d 0x%08h without the fit guard", what, h, last_value[h]));
    if (kind == KIND_NORMAL && last_value[h][22:21] != 2'b00)
        fail($sformatf("%s: LAST%0d 0x%08h flagged", what, h, last_value[h]));
    finish_sector(h);
endtask

// A LAST read aimed at the cycle of the log write, one cycle either side,
// and at the other head's LAST in that cycle. LAST loads at the end of the
// write's cycle, yet a read that reaches the core in it returns the new
// entry.
int last_collisions = 0;
int last_collisions_aimed = 0;

task automatic last_collision(input int round, input int h, input int aim, input bit other);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [11:0] address;
    int          rises;
    int          write_cycle;
    bit          met;
    string       what;

    what    = $sformatf("LAST collision round %0d", round);
    address = last_address(other ? 1 - h : h);
    reg_read(address, old_word);
    rises = aligned_rises[h];
    set_head(h, ((h == 0) ? 2.4 : -3.3) + 1.2 * round, 1.0, 0.0, 1.0, 1.0);
    set_nominal(nominal_for(skew[0]), nominal_for(skew[1]));
    open_sector(h, PREAMBLE_CYCLES, RELEASE_TARGET, aligned_cycle_of(0) + aim);
    add_record(h, KIND_NORMAL, 1'b0);
    wait_core(120);

    write_cycle = aligned_cycle_of(gate_cycle[h]);
    ahb_at_cycle(write_cycle + aim, 1'b0, address, 32'h0, data);
    met = ahb_aim_met;
    wait_aligned(h, rises, what);
    if (aligned_cycle[h] != write_cycle) begin
        met = 1'b0;
        fail($sformatf("%s: rg_aligned[%0d] rose in cycle %0d, expected %0d", what, h, aligned_cycle[h],
                       write_cycle));
    end
    reg_read(address, new_word);

    if (other) begin
        if (data != old_word || new_word != old_word)
            fail($sformatf("%s: LAST%0d read 0x%08h in head %0d's write, then 0x%08h, held 0x%08h",
                           what, 1 - h, data, h, new_word, old_word));
    end else begin
        if (new_word == old_word)
            fail($sformatf("%s: LAST%0d still 0x%08h after the entry", what, h, new_word));
        if (aim < 0 && data != old_word)
            fail($sformatf("%s: read %0d cycle(s) before the write gave 0x%08h, old LAST%0d 0x%08h",
                           what, -aim, data, h, old_word));
        if (aim >= 0 && data != new_word)
            fail($sformatf("%s: read %0d cycle(s) after the write's cycle gave 0x%08h, new LAST%0d 0x%08h",
                           what, aim, data, h, new_word));
        if (aim == 0) begin
            last_collisions_aimed = last_collisions_aimed + 1;
            if (met)
                last_collisions = last_collisions + 1;
        end
    end
    check_last(h, what);
    expect_last_kept(1 - h, what);
    finish_sector(h);
endtask

task automatic run_last_entry();
    logic [31:0] data;
    logic [31:0] expected;
    int          response;
    int          rises;
    int          count;
    reset_all();

    // Reset values and writes
    reg_expect(ADDR_LAST0, 32'h0, "LAST0 after reset");
    reg_expect(ADDR_LAST1, 32'h0, "LAST1 after reset");
    last_writes("LAST at reset");

    // Normal estimates, one head at a time
    set_head(0, 3.4, 1.0, 0.0, 1.0, 1.0);
    set_head(1, -6.7, 1.0, 0.0, 1.0, 1.0);
    set_nominal(3, -7);
    last_estimate(0, KIND_NORMAL, "LAST0 after a normal estimate");
    last_estimate(1, KIND_NORMAL, "LAST1 after a normal estimate");
    last_writes("LAST after estimates");

    // Flagged by the floor on head 1, by the fit guard on head 0
    set_floor(4000);
    last_estimate(1, KIND_FLAGGED, "LAST1 after a peak below FLOOR");
    set_floor(256);
    reader_mode[0][1]  = READER_CONSTANT;
    reader_value[0][1] = 5;
    last_estimate(0, KIND_FLAGGED, "LAST0 after a fit guard");
    reader_mode[0][1] = READER_NORMAL;
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);

    // Gate rises again in an estimate: the aborted entry, then the new one
    rises = aligned_rises[0];
    open_sector(0, 800);
    wait_core(CAPTURE_LAG + CAPTURE_PAIRS + 6);
    gate_request[0] = 1'b0;
    wait_core(4);
    gate_request[0] = 1'b1;
    wait_core(1);
    record_kind[0][record_count[0]] = KIND_ABORTED;
    record_count[0] = record_count[0] + 1;
    add_record(0, KIND_NORMAL, 1'b0);
    wait_core(ABORT_SETTLE);
    check_last(0, "LAST0 after an aborted estimate");
    if (last_value[0][23:0] != 24'hA0_0000)
        fail($sformatf("LAST0 0x%08h after an aborted estimate", last_value[0]));
    expect_last_kept(1, "aborted estimate on head 0");
    wait_aligned(0, rises, "estimate after the abort");
    check_last(0, "LAST0 after the estimate that followed the abort");
    finish_sector(0);

    // Reads meeting the log write
    last_collision(0, 0, 0, 1'b0);
    last_collision(1, 0, -1, 1'b0);
    last_collision(2, 0, 1, 1'b0);
    last_collision(3, 1, 0, 1'b0);
    last_collision(4, 1, -1, 1'b0);
    last_collision(5, 0, 0, 1'b1);
    last_collision(6, 1, 0, 1'b1);
    if (last_collisions == 0 || last_collisions != last_collisions_aimed)
        fail($sformatf("%0d of %0d LAST reads aimed at a log write met it in its cycle", last_collisions,
                       last_collisions_aimed));
    check_entries(0, "last_entry before core reset");
    check_entries(1, "last_entry before core reset");

    // Core reset alone with both heads tracking and a LAST read in flight
    set_head(0, 5.1, 1.0, 0.2, 4600.0, 1.0);
    set_head(1, -8.4, 1.0, 0.2, 4800.0, 1.0);
    set_nominal(5, -8);
    start_both("last_entry before core reset");
    check_last(0, "LAST0 while tracking");
    check_last(1, "LAST1 while tracking");
    fork
        ahb_read(ADDR_LAST0, data, response);
        begin
            do
                @(posedge hclk);
            while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ));
            @(posedge hclk);
            #0.7 rst_core_n = 1'b0;
        end
    join
    if (response != RESP_ERROR)
        fail($sformatf("LAST0 read in flight at core reset ended with %s", response_name(response)));
    wait_core(10);
    gate_request = 2'b00;
    wait_core(30);

    // LAST reads across the release, from its second hclk edge on, so that
    // they meet the fourth hclk edge after the rise of rst_core_n
    @(posedge hclk);
    #0.5 rst_core_n = 1'b1;
    log_base     = '{0, 0};
    record_count = '{0, 0};
    nominal_raw  = '{6'd0, 6'd0};
    floor_value  = 256;
    last_value   = '{32'h0, 32'h0};
    ahb_next_edge();
    reads_across_release(ADDR_LAST0, 32'h0, "LAST0 after core reset");
    reg_expect(ADDR_LAST1, 32'h0, "LAST1 after core reset");
    reg_expect(ADDR_LOG_COUNT, 32'h0, "LOG_COUNT after core reset");

    // A head that writes again sets bit 23, the other still reads zero
    set_head(1, -4.2, 1.0, 0.0, 1.0, 1.0);
    set_nominal(0, -4);
    last_estimate(1, KIND_NORMAL, "LAST1 after core reset");
    if (last_value[1][31:23] != 9'h001)
        fail($sformatf("LAST1 0x%08h for the first entry after core reset", last_value[1]));
    check_last(0, "LAST0 with no entry since core reset");

    // hresetn alone: a write to LAST cut by it, then an entry written while
    // the slave is held in reset
    set_head(0, 2.2, 1.0, 0.2, 3900.0, 1.0);
    set_head(1, -1.6, 1.0, 0.2, 4100.0, 1.0);
    set_nominal(2, -2);
    start_both("last_entry before hresetn");
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    check_last(0, "LAST0 before hresetn");
    check_last(1, "LAST1 before hresetn");
    fork
        ahb_write(ADDR_LAST0, ~last_value[0], response);
        begin
            do
                @(posedge hclk);
            while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ));
            #2.9 hresetn = 1'b0;
        end
    join
    if (response != RESP_DROPPED)
        fail($sformatf("LAST0 write cut by hresetn ended with %s", response_name(response)));
    wait_hclk(3);
    ahb_next_edge();
    hresetn = 1'b1;
    xfer_set(0, 1'b0, ADDR_LAST0, 32'h0);
    ahb_run(1, 1'b1);
    if (xfer_resp[0] != RESP_OKAY || xfer_rdata[0] != last_value[0])
        fail($sformatf("LAST0 read in the first cycle after hresetn ended with %s, data 0x%08h, held 0x%08h",
                       response_name(xfer_resp[0]), xfer_rdata[0], last_value[0]));
    expect_last_kept(1, "hresetn");

    close_sector(1);
    wait_core(8);
    rises = aligned_rises[1];
    open_sector(1);
    add_record(1, KIND_NORMAL, 1'b0);
    @(posedge hclk);
    #0.9 hresetn = 1'b0;
    wait_aligned(1, rises, "estimate under hresetn");
    wait_core(10);
    ahb_next_edge();
    hresetn = 1'b1;
    xfer_set(0, 1'b0, ADDR_LAST1, 32'h0);
    ahb_run(1, 1'b1);
    expected = last_value[1];
    expected[31:24] = expected[31:24] + 8'd1;
    if (xfer_resp[0] != RESP_OKAY || xfer_rdata[0][31:23] != expected[31:23])
        fail($sformatf("LAST1 read in the first cycle after hresetn ended with %s, data 0x%08h, expected the entry after 0x%08h",
                       response_name(xfer_resp[0]), xfer_rdata[0], last_value[1]));
    check_last(1, "LAST1 after an entry under hresetn");
    expect_last_kept(0, "entry under hresetn");
    finish_sector(1);
    stop_both();

    check_entries(0, "last_entry");
    check_entries(1, "last_entry");
    reg_expect(ADDR_ERROR, 32'h0, "last_entry: no error cause");

    // Aborted entries until head 0's sequence number wraps. Random readers
    // keep the run short, because the estimates are aborted anyway. This
    // comes last, since it outlasts the channel's bit sequence.
    log_count(0, count);
    log_base[0]        = count;
    record_count[0]    = 0;
    reader_mode[0][0]  = READER_RANDOM;
    reader_mode[0][1]  = READER_RANDOM;
    reader_value[0][0] = 3;
    reader_value[0][1] = 3;
    raise_gate(0);
    wait_core(1);
    for (int i = 0; i < LAST_WRAP_ENTRIES; i++) begin
        while (core_cycle < gate_cycle[0] + CAPTURE_LAG + CAPTURE_PAIRS + 6)
            wait_core(1);
        gate_request[0] = 1'b0;
        wait_core(4);
        gate_request[0] = 1'b1;
        wait_core(1 + ABORT_SETTLE);
        expected = {8'(log_base[0] + i), 24'hA0_0000};
        reg_read(ADDR_LAST0, data);
        if (data != expected)
            fail($sformatf("LAST0 0x%08h after aborted entry %0d, expected 0x%08h", data, i, expected));
    end
    close_sector(0);
    wait_core(20);
    reader_mode[0][0] = READER_NORMAL;
    reader_mode[0][1] = READER_NORMAL;
    log_count(0, count);
    if (count != ((log_base[0] + LAST_WRAP_ENTRIES) & 255))
        fail($sformatf("LOG_COUNT of head 0 is %0d after %0d more entries", count, LAST_WRAP_ENTRIES));
    check_last(0, "LAST0 after the sequence number wrapped");
    expect_last_kept(1, "head 0 aborting");
endtask

// ============================================================================
// AHB bridge across resets: shared steps
// ============================================================================

localparam real PULSE_WIDTH_NS [2] = '{0.08, 0.3};
localparam real PULSE_STEP_NS      = 0.02;
localparam real PULSE_FIRST_NS     = 0.01;    // clear of the hclk edge itself
localparam int  PULSE_POINTS       = 32;      // 640 ps after an hclk edge
localparam real SLOW_HCLK_NS       = 10.0;
localparam int  SLOW_PULSE_POINTS  = 500;     // the whole slow hclk cycle

int saved_reader_mode  [2][2];
int saved_reader_value [2][2];

// Constant converter samples keep the AHB sweeps short
task automatic quiet_readers();
    saved_reader_mode  = reader_mode;
    saved_reader_value = reader_value;
    for (int h = 0; h < 2; h++)
        for (int r = 0; r < 2; r++) begin
            reader_mode[h][r]  = READER_CONSTANT;
            reader_value[h][r] = 0;
        end
endtask

task automatic restore_readers();
    reader_mode  = saved_reader_mode;
    reader_value = saved_reader_value;
endtask

function automatic real core_phase(input real time_ns);
    real phase;
    phase = (time_ns - core_edge_ns) / core_step_ns;
    return phase - $floor(phase);
endfunction

// Waits for an hclk rising edge and lengthens the low phase after it, so
// that the next rising edge falls the given fraction of a clk_core period
// after a clk_core rising edge. clk_core must run.
task automatic align_hclk(input real fraction);
    real shift;
    @(posedge hclk);
    shift = fraction - core_phase($realtime + hclk_period_ns);
    hclk_pause_ns = (shift - $floor(shift)) * core_step_ns;
endtask

// Returns at the falling hclk edge before H, the edge that samples an
// address phase to address
task automatic wait_address_cycle(input logic [11:0] address, output bit found);
    int waited;
    waited = 0;
    do begin
        @(negedge hclk);
        waited = waited + 1;
    end while (!(ahb_hsel && ahb_htrans[1] && ahb_haddr == address && ahb_hreadyout) && waited <= AHB_TIMEOUT);
    found = (waited <= AHB_TIMEOUT);
    if (!found)
        fail($sformatf("bench: no address phase to 0x%03h was sampled", address));
endtask

// Returns at H
task automatic wait_address_phase(input logic [11:0] address, output bit found);
    wait_address_cycle(address, found);
    if (found)
        @(posedge hclk);
endtask

// rst_core_n pulse start_ns after hclk edge H + cycle, where H samples the
// address phase to address
task automatic pulse_after(input logic [11:0] address, input int cycle, input real start_ns,
                           input real width_ns, output real edge_phase, output real fall_ns);
    bit found;
    fall_ns = -1.0;
    wait_address_phase(address, found);
    if (!found)
        return;
    edge_phase = core_phase($realtime);
    repeat (cycle) @(posedge hclk);
    #(start_ns);
    fall_ns    = $realtime;
    rst_core_n = 1'b0;
    #(width_ns);
    rst_core_n = 1'b1;
endtask

// Outcome of a write, kept apart from the transfer list that reads reuse
typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    int          response;
    real         end_ns;
} write_t;

function automatic write_t write_outcome(input int i);
    write_t outcome;
    outcome.address  = xfer_addr[i];
    outcome.data     = xfer_wdata[i];
    outcome.response = xfer_resp[i];
    outcome.end_ns   = xfer_end_ns[i];
    return outcome;
endfunction

// A write answered with ERROR must leave its register at the reset value,
// and one answered OKAY must have landed. A write that ended by the first
// hclk edge after the pulse began took effect before the reset cleared it.
task automatic check_landed(input write_t write, input logic [31:0] reset_value, input real fall_ns,
                            input real period_ns, input string where);
    logic [31:0] data;
    bit          ended_first;
    reg_read(write.address, data);
    ended_first = (write.end_ns < fall_ns + period_ns);
    if (write.response == RESP_ERROR && data != reset_value)
        fail($sformatf("write of 0x%08h to 0x%03h answered ERROR took effect, reads 0x%08h, reset value 0x%08h (%s)",
                       write.data, write.address, data, reset_value, where));
    if (write.response == RESP_OKAY && ended_first && data != reset_value)
        fail($sformatf("write of 0x%08h to 0x%03h ended OKAY before the core reset, yet reads 0x%08h after it (%s)",
                       write.data, write.address, data, where));
    if (write.response == RESP_OKAY && !ended_first && data != write.data)
        fail($sformatf("write of 0x%08h to 0x%03h answered OKAY did not land, reads 0x%08h (%s)",
                       write.data, write.address, data, where));
endtask

// ============================================================================
// core_reset_error
// ============================================================================

// FLOOR then RATE back to back, so the RATE write waits in its data phase for
// the FLOOR handshake, with a core reset pulse after hclk edge H + cycle
task automatic error_trial_queued(input int trial, input real fraction, input int cycle,
                                  input real start_ns, input real width_ns);
    real    edge_phase;
    real    fall_ns;
    write_t writes [2];
    align_hclk(fraction);
    #(DRIVE_SKEW);
    xfer_set(0, 1'b1, ADDR_FLOOR, 32'h1000 + 32'(trial));
    xfer_set(1, 1'b1, ADDR_RATE, 32'h800 + 32'(trial % 2048));
    fork
        ahb_run(2, 1'b1);
        pulse_after(ADDR_RATE, cycle, start_ns, width_ns, edge_phase, fall_ns);
    join
    if (fall_ns < 0.0)
        return;
    writes[0] = write_outcome(0);
    writes[1] = write_outcome(1);
    wait_release(SERVED_EDGES);
    for (int i = 0; i < 2; i++)
        check_landed(writes[i], (i == 0) ? 32'd256 : 32'd0, fall_ns, hclk_period_ns,
                     $sformatf("FLOOR then RATE, %0.0f ps pulse %0.0f ps after H + %0d, H at clk_core phase %0.2f",
                               1000.0 * width_ns, 1000.0 * start_ns, cycle, edge_phase));
endtask

// An isolated ACQUIRE write at the slow hclk with a core reset pulse in the
// cycle after its address phase. hclk returns to nominal for the recovery.
task automatic error_trial_single(input int trial, input real fraction, input real start_ns,
                                  input real width_ns);
    real    edge_phase;
    real    fall_ns;
    write_t write;
    hclk_period_ns = SLOW_HCLK_NS;
    align_hclk(fraction);
    #(DRIVE_SKEW);
    xfer_set(0, 1'b1, ADDR_ACQUIRE, 32'hF00 + 32'(trial % 256));
    fork
        ahb_run(1, 1'b1);
        pulse_after(ADDR_ACQUIRE, 0, start_ns, width_ns, edge_phase, fall_ns);
    join
    hclk_period_ns = HCLK_NOMINAL_NS;
    if (fall_ns < 0.0)
        return;
    write = write_outcome(0);
    wait_release(SERVED_EDGES);
    check_landed(write, 32'd320, fall_ns, SLOW_HCLK_NS,
                 $sformatf("ACQUIRE at hclk %0.1f ns, %0.0f ps pulse %0.0f ps after H, H at clk_core phase %0.2f",
                           SLOW_HCLK_NS, 1000.0 * width_ns, 1000.0 * start_ns, edge_phase));
endtask

task automatic run_core_reset_error();
    real queued_phases [5] = '{0.0, 0.2, 0.4, 0.6, 0.8};
    real single_phases [2] = '{0.2, 0.7};
    int  trial;
    reset_all();
    quiet_readers();

    // Queued write at nominal clocks, pulse after H + 1 and after H + 2
    trial = 0;
    foreach (queued_phases[p])
        for (int cycle = 1; cycle <= 2; cycle++)
            for (int w = 0; w < 2; w++)
                for (int k = 0; k < PULSE_POINTS; k++) begin
                    error_trial_queued(trial, queued_phases[p], cycle, PULSE_FIRST_NS + k * PULSE_STEP_NS,
                                       PULSE_WIDTH_NS[w]);
                    trial = trial + 1;
                end

    // Isolated write with hclk at 100 MHz, pulse across the cycle after H
    foreach (single_phases[p])
        for (int w = 0; w < 2; w++)
            for (int k = 0; k < SLOW_PULSE_POINTS; k++) begin
                error_trial_single(trial, single_phases[p], PULSE_FIRST_NS + k * PULSE_STEP_NS,
                                   PULSE_WIDTH_NS[w]);
                trial = trial + 1;
            end

    restore_readers();
endtask

// ============================================================================
// core_reset_stopped
// ============================================================================

localparam int  STOPPED_CYCLES        = 40;     // hclk cycles with clk_core stopped
localparam real STOPPED_PULSE_NS [2]  = '{5.0, 0.1};

task automatic stop_core_clock();
    core_clock_on = 1'b0;
    #(2.0 * core_period_ns);
endtask

// Transfers after a core reset with clk_core still stopped
task automatic stopped_transfers(input string what);
    xfer_set(0, 1'b1, ADDR_SLICER, 32'h77);
    xfer_set(1, 1'b0, ADDR_ID, 32'h0);
    xfer_set(2, 1'b1, ADDR_LOOP, 32'h405);
    xfer_set(3, 1'b0, ADDR_SLICER, 32'h0);
    ahb_run(4);
    for (int i = 0; i < 4; i++)
        if (xfer_resp[i] == RESP_OKAY)
            fail($sformatf("%s: %s of 0x%03h ended OKAY", what, xfer_write[i] ? "write" : "read", xfer_addr[i]));
endtask

// ID reads across the restart of clk_core. Called just after an hclk edge.
task automatic restart_reads(input string what);
    fork
        reads_across_release(ADDR_ID, ID_VALUE, what);
        begin
            wait_hclk(STOPPED_CYCLES / 4);
            core_clock_on = 1'b1;
        end
    join
endtask

task automatic run_core_reset_stopped();
    logic [31:0] data;
    int          response;
    string       what;

    // Power-up with both resets released before clk_core first runs. At
    // the start of a run the core flip-flops hold their power-up values.
    core_clock_on = 1'b0;
    rst_core_n    = 1'b0;
    hresetn       = 1'b0;
    quiet_readers();
    wait_hclk(8);
    ahb_next_edge();
    hresetn = 1'b1;
    #0.4 rst_core_n = 1'b1;
    monitors_on = 1'b1;
    wait_hclk(4);
    fork
        ahb_write(ADDR_LOOP, 32'h405, response);
        begin
            wait_hclk(STOPPED_CYCLES);
            core_clock_on = 1'b1;
        end
    join
    if (response == RESP_OKAY)
        fail("LOOP write before clk_core first ran ended OKAY");
    ahb_next_edge();
    reads_across_release(ADDR_LOOP, 32'h803, "LOOP after clk_core first ran");

    // Core reset with clk_core stopped: a read waiting on the stopped
    // clock, transfers after the pulse, then clk_core restarts
    reg_write(ADDR_SLICER, 32'd50);
    for (int w = 0; w < 2; w++) begin
        what = $sformatf("%0.1f ns core reset with clk_core stopped", STOPPED_PULSE_NS[w]);
        stop_core_clock();
        fork
            ahb_read(ADDR_ID, data, response);
            begin
                wait_hclk(STOPPED_CYCLES / 2);
                #0.3 rst_core_n = 1'b0;
                #(STOPPED_PULSE_NS[w]) rst_core_n = 1'b1;
            end
        join
        if (response != RESP_ERROR && response != RESP_HUNG)
            fail($sformatf("%s: read waiting on clk_core ended with %s", what, response_name(response)));
        stopped_transfers(what);
        wait_hclk(STOPPED_CYCLES);
        ahb_next_edge();
        restart_reads($sformatf("%s, reads across the restart", what));
        reg_expect(ADDR_SLICER, 32'd96, $sformatf("SLICER after the %s", what));
        reg_expect(ADDR_LOOP, 32'h803, $sformatf("LOOP after the %s", what));
        reg_write(ADDR_SLICER, 32'd50);
    end

    restore_readers();
endtask

// ============================================================================
// ahb_reset_queued
// ============================================================================

localparam logic [31:0] QUEUED_RATE   = 32'h808;
localparam logic [31:0] RESET_HWDATA  = ~QUEUED_RATE;
localparam int          RESTART_EDGES = 6;        // hclk edges of the LOCK read before clk_core runs

// hresetn holds the slave in reset at hclk edges H + reset_from and the one
// after, where H samples the RATE address phase. Called at H. hresetn
// changes after the master's drive point, as a synchronous reset would, so
// the master still drives the RATE write data in the first data-phase
// cycle. From the first edge in reset the master drives other HWDATA.
task automatic reset_behind_rate(input int reset_from);
    repeat (reset_from - 1) @(posedge hclk);
    #(DRIVE_SKEW + 0.1) hresetn = 1'b0;
    ahb_next_edge();
    ahb_hwdata = RESET_HWDATA;
    @(posedge hclk);
    #(DRIVE_SKEW + 0.1) hresetn = 1'b1;
endtask

// ACQUIRE then RATE back to back, with hresetn from H + reset_from when
// reset_from is above zero, and a read of ACQUIRE in the first cycle after
// hresetn. RATE may still wait in the queue through both, and must keep its
// own address and data. At both clock settings the queue is launched by the
// edge after the read is sampled at the latest, so only the HWDATA driven in
// reset can reach a queue that loads out of turn here.
task automatic queued_pair(input real fraction, input logic [31:0] acquire, input int reset_from);
    bit found;
    reg_write(ADDR_RATE, 32'h0);
    align_hclk(fraction);
    #(DRIVE_SKEW);
    xfer_set(0, 1'b1, ADDR_ACQUIRE, acquire);
    xfer_set(1, 1'b1, ADDR_RATE, QUEUED_RATE);
    fork
        ahb_run(2, 1'b1);
        if (reset_from > 0) begin
            wait_address_phase(ADDR_RATE, found);
            if (found)
                reset_behind_rate(reset_from);
        end
    join

    // read in the first cycle after hresetn
    if (found) begin
        xfer_set(0, 1'b0, ADDR_ACQUIRE, 32'h0);
        ahb_run(1, 1'b1);
    end
endtask

// The same pair with clk_core stopped half an hclk period before H, just
// after the ACQUIRE request falls. The core side needs three clk_core edges
// to drop its acknowledge, more than fit in half an hclk period at these
// clocks, so RATE stays queued. The master reads LOCK in the first cycle
// after hresetn, and clk_core runs again RESTART_EDGES hclk edges later. A
// queue that took the LOCK address would write RATE's data to LOCK.
task automatic stopped_pair(input real fraction, input logic [31:0] acquire, input logic [31:0] lock,
                            input int reset_from, output bit found, output real restart_ns);
    reg_write(ADDR_RATE, 32'h0);
    reg_write(ADDR_LOCK, lock);
    align_hclk(fraction);
    #(DRIVE_SKEW);
    xfer_set(0, 1'b1, ADDR_ACQUIRE, acquire);
    xfer_set(1, 1'b1, ADDR_RATE, QUEUED_RATE);
    fork
        ahb_run(2, 1'b1);
        begin
            wait_address_cycle(ADDR_RATE, found);
            if (found) begin
                core_clock_on = 1'b0;
                @(posedge hclk);
                reset_behind_rate(reset_from);
            end
        end
    join
    if (!found)
        return;

    // LOCK read behind the queue, then clk_core restarts
    xfer_set(0, 1'b0, ADDR_LOCK, 32'h0);
    fork
        ahb_run(1, 1'b1);
        begin
            wait_hclk(RESTART_EDGES);
            restart_ns    = $realtime;
            core_clock_on = 1'b1;
        end
    join
endtask

task automatic run_ahb_reset_queued();
    real         phases [3] = '{0.1, 0.45, 0.8};
    logic [31:0] acquire;
    logic [31:0] lock;
    int          waits;
    int          trial;
    bit          found;
    real         restart_ns;
    string       where;
    reset_all();
    quiet_readers();

    // Nominal clocks, then hclk at the clk_core frequency
    trial = 0;
    for (int fast = 0; fast < 2; fast++) begin
        hclk_period_ns = fast ? core_period_ns : HCLK_NOMINAL_NS;
        foreach (phases[p]) begin
            queued_pair(phases[p], 32'd330, 0);
            waits = xfer_waits[1];
            for (int from = 1; from <= waits; from++) begin
                acquire = 32'h200 + 32'(trial);
                trial   = trial + 1;
                queued_pair(phases[p], acquire, from);
                where = $sformatf("hresetn from H + %0d of %0d wait states at hclk %0.3f ns",
                                  from, waits, hclk_period_ns);
                if (xfer_resp[0] != RESP_OKAY || xfer_rdata[0] !== acquire)
                    fail($sformatf("ACQUIRE read after hresetn ended with %s and 0x%08h, expected OKAY and 0x%08h, %s",
                                   response_name(xfer_resp[0]), xfer_rdata[0], acquire, where));
                reg_expect(ADDR_ACQUIRE, acquire, $sformatf("ACQUIRE written before hresetn, %s", where));
                reg_expect(ADDR_RATE, QUEUED_RATE, $sformatf("RATE written behind ACQUIRE, %s", where));
            end

            // RATE held in the queue while LOCK is sampled
            for (int from = 1; from <= 3; from++) begin
                acquire = 32'h200 + 32'(trial);
                lock    = 32'h40 + 32'(trial);
                trial   = trial + 1;
                stopped_pair(phases[p], acquire, lock, from, found, restart_ns);
                if (!found)
                    continue;
                where = $sformatf("clk_core stopped before H, hresetn from H + %0d, hclk %0.3f ns, clk_core phase %0.2f",
                                  from, hclk_period_ns, phases[p]);
                if (xfer_resp[0] != RESP_OKAY || xfer_rdata[0] !== lock)
                    fail($sformatf("LOCK read behind the queued RATE write ended with %s and 0x%08h, expected OKAY and 0x%08h, %s",
                                   response_name(xfer_resp[0]), xfer_rdata[0], lock, where));
                if (xfer_end_ns[0] < restart_ns)
                    fail($sformatf("LOCK read ended at %0.3f ns, before clk_core restarted at %0.3f ns, %s",
                                   xfer_end_ns[0], restart_ns, where));
                reg_expect(ADDR_ACQUIRE, acquire, $sformatf("ACQUIRE written before hresetn, %s", where));
                reg_expect(ADDR_RATE, QUEUED_RATE, $sformatf("RATE queued through hresetn, %s", where));
                reg_expect(ADDR_LOCK, lock, $sformatf("LOCK read behind the queue, %s", where));
            end
        end
    end

    hclk_period_ns = HCLK_NOMINAL_NS;
    restore_readers();
endtask

// ============================================================================
// hresetn bound: shared steps
// ============================================================================

// A plan lists transfers in the xfer_ slots and hresetn pulses placed at
// data-phase edges of those transfers. Edges are numbered from the call.
localparam int PLAN_PULSES      = 8;
localparam int PLAN_EDGE_LIMIT  = 600;
localparam int BOUND_SETTLE     = 120;    // hclk cycles of running clk_core between rounds
localparam logic [31:0] DROPPED_HWDATA = 32'hDEAD_BEEF;

int  plan_count    = 0;
int  plan_releases [XFER_MAX];            // hresetn releases before transfer i is presented
int  pulse_count   = 0;
int  pulse_owner   [PLAN_PULSES];         // transfer whose data phase places the pulse
int  pulse_edge    [PLAN_PULSES];         // data-phase edge of its first reset edge, 1 for the first
int  pulse_width   [PLAN_PULSES];         // edges in reset
int  plan_stop     = -1;                  // clk_core stops once this transfer is sampled
int  plan_restart  = -1;                  // clk_core runs again this many edges after the last pulse

int  presented_edge [XFER_MAX];
int  sampled_edge   [XFER_MAX];
int  ended_edge     [XFER_MAX];
int  pulse_first    [PLAN_PULSES];        // edge numbers actually held in reset
int  restart_edge   = -1;

function automatic void plan_clear();
    plan_count   = 0;
    pulse_count  = 0;
    plan_stop    = -1;
    plan_restart = -1;
endfunction

function automatic void plan_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                      input int releases);
    xfer_set(plan_count, write, address, data);
    plan_releases[plan_count] = releases;
    plan_count = plan_count + 1;
endfunction

function automatic void plan_pulse(input int owner, input int data_edge, input int width);
    pulse_owner[pulse_count] = owner;
    pulse_edge[pulse_count]  = data_edge;
    pulse_width[pulse_count] = width;
    pulse_count = pulse_count + 1;
endfunction

// Runs the plan one hclk edge at a time. The master drives HWDATA
// DRIVE_SKEW after each edge, and hresetn and the next address phase change
// 0.1 ns later, so a one-edge pulse holds the slave in reset at exactly one
// rising edge and a transfer presented with the release is sampled at the
// next. A transfer cut by hresetn keeps
// RESP_DROPPED, and the master then drives other HWDATA, so that only the
// data of the first data-phase cycle can reach the bridge. Called just
// after an hclk edge with the bus idle and hresetn high.
task automatic plan_run(input string where);
    int   edge_number;
    int   next;
    int   presented;
    int   active;
    int   releases;
    int   pulse;
    int   reset_left;
    int   last_reset;
    int   waits;
    bit   in_reset;
    bit   going_low;
    logic ready;
    logic response;
    logic [31:0] data;

    for (int i = 0; i < plan_count; i++) begin
        presented_edge[i] = -1;
        sampled_edge[i]   = -1;
        ended_edge[i]     = -1;
    end
    for (int p = 0; p < pulse_count; p++)
        pulse_first[p] = -1;
    restart_edge = -1;
    edge_number  = 0;
    next         = 0;
    presented    = -1;
    active       = -1;
    releases     = 0;
    pulse        = 0;
    reset_left   = 0;
    last_reset   = -1;
    waits        = 0;
    going_low    = 1'b0;

    forever begin
        // Present the next transfer once its releases have passed
        if (presented < 0 && next < plan_count && !going_low && releases >= plan_releases[next]
            && (next == 0 || sampled_edge[next - 1] >= 0)) begin
            ahb_present(next);
            presented = next;
            presented_edge[next] = edge_number;
            next = next + 1;
        end else if (presented < 0)
            ahb_idle();

        if (next == plan_count && presented < 0 && active < 0 && pulse == pulse_count && reset_left == 0
            && !going_low && core_clock_on)
            break;
        if (edge_number >= PLAN_EDGE_LIMIT) begin
            fail($sformatf("%s: bus not idle after %0d hclk edges, transfer %0d in its data phase, %0d presented",
                           where, edge_number, active, presented));
            break;
        end

        // Edge
        @(negedge hclk);
        ready    = ahb_hreadyout;
        response = ahb_hresp;
        data     = ahb_hrdata;
        in_reset = !hresetn;
        ahb_next_edge();
        edge_number = edge_number + 1;

        if (in_reset) begin
            last_reset = edge_number;
            if (active >= 0)
                ahb_hwdata = DROPPED_HWDATA;
            active = -1;
            if (presented >= 0) begin
                next      = presented;
                presented = -1;
            end
        end else if (ready) begin
            if (active >= 0) begin
                xfer_resp[active]  = response ? RESP_ERROR : RESP_OKAY;
                xfer_rdata[active] = data;
                xfer_waits[active] = waits;
                ended_edge[active] = edge_number;
            end
            active    = presented;
            presented = -1;
            if (active >= 0) begin
                sampled_edge[active] = edge_number;
                ahb_hwdata = xfer_wdata[active];
                if (plan_releases[active] > 0 && presented_edge[active] != edge_number - 1)
                    fail($sformatf("%s: transfer %0d to 0x%03h presented after hresetn was sampled %0d edges later",
                                   where, active, xfer_addr[active], edge_number - presented_edge[active]));
            end
            waits = 0;
        end else
            waits = waits + 1;

        // clk_core
        if (plan_stop >= 0 && sampled_edge[plan_stop] == edge_number)
            core_clock_on = 1'b0;
        if (plan_restart >= 0 && !core_clock_on && pulse == pulse_count && reset_left == 0
            && edge_number == last_reset + plan_restart) begin
            core_clock_on = 1'b1;
            restart_edge  = edge_number;
        end

        // hresetn for the next edge
        if (reset_left == 0 && pulse < pulse_count && sampled_edge[pulse_owner[pulse]] >= 0
            && sampled_edge[pulse_owner[pulse]] + pulse_edge[pulse] == edge_number + 1) begin
            reset_left = pulse_width[pulse];
            pulse_first[pulse] = edge_number + 1;
            pulse = pulse + 1;
        end
        going_low = (reset_left > 0);
        if (going_low)
            reset_left = reset_left - 1;
        if (in_reset && !going_low)
            releases = releases + 1;
        if (going_low && presented >= 0) begin
            next      = presented;
            presented = -1;
            ahb_idle();
        end
        #0.1 hresetn = !going_low;
    end
    ahb_idle();
    #0.1;
endtask

// Expected register file after the plan's writes, in order
function automatic void plan_apply(inout logic [31:0] expected [RW_COUNT]);
    for (int t = 0; t < plan_count; t++)
        if (xfer_write[t])
            for (int i = 0; i < RW_COUNT; i++)
                if (RW_ADDR[i] == xfer_addr[t])
                    expected[i] = xfer_wdata[t] & RW_MASK[i];
endfunction

function automatic string edge_name(input int offset);
    return (offset < 0) ? $sformatf("H%0d", offset) : $sformatf("H+%0d", offset);
endfunction

// Edge of every transfer and pulse against H, the edge that samples transfer 1
function automatic string plan_story();
    string story;
    string kind;
    int    h;
    h     = sampled_edge[(plan_count > 1) ? 1 : 0];
    story = "";
    for (int t = 0; t < plan_count; t++) begin
        kind  = xfer_write[t] ? "write" : "read";
        story = {story, $sformatf(" %s 0x%03h at %s", kind, xfer_addr[t], edge_name(sampled_edge[t] - h))};
    end
    for (int p = 0; p < pulse_count; p++)
        story = {story, $sformatf(" hresetn at %s x%0d", edge_name(pulse_first[p] - h), pulse_width[p])};
    if (restart_edge >= 0)
        story = {story, $sformatf(" clk_core at %s", edge_name(restart_edge - h))};
    return story;
endfunction

// Register file against the expected words once the bridge has drained.
// The words read become the expectation, so one lost write fails one round.
task automatic plan_check(inout logic [31:0] expected [RW_COUNT], input string where);
    logic [31:0] values [RW_COUNT];
    string       story;
    story = plan_story();
    wait_hclk(BOUND_SETTLE);
    ahb_next_edge();
    read_all_rw(values);
    for (int i = 0; i < RW_COUNT; i++)
        if (values[i] !== expected[i])
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h;%s", where, RW_ADDR[i], values[i],
                           expected[i], story));
    expected = values;
endtask

// Start of each bound test, with the bound clear of the long reset
task automatic bound_start();
    reset_all();
    quiet_readers();
    wait_hclk(BOUND_SETTLE);
endtask

// ============================================================================
// ahb_reset_three
// ============================================================================

// Four writes at nominal clocks with three hresetn assertions. ACQUIRE and
// RATE go back to back, RATE is sampled at H and queued at H + 1 in reset,
// then SLICER and FLOOR each follow a release and are cut by the next pulse.
// Some rounds add a read after the last release, which waits behind the
// queue and must return its own register.
task automatic run_ahb_reset_three();
    logic [31:0] expected [RW_COUNT];
    logic [31:0] lock;
    logic [31:0] read_expected;
    logic [11:0] read_address;
    int          round;
    bit          with_read;
    string       where;
    bound_start();
    read_all_rw(expected);

    round = 0;
    for (int width = 1; width <= 2; width++)
        for (int last = 1; last <= 4; last++)
            for (int read = 0; read < 2; read++) begin
                with_read = (read == 1);
                lock = 32'h30 + 32'(round);
                reg_write(ADDR_LOCK, lock);
                expected[7] = lock;

                plan_clear();
                plan_transfer(1'b1, ADDR_ACQUIRE, 32'h300 + 32'(round), 0);
                plan_transfer(1'b1, ADDR_RATE, 32'h700 + 32'(round), 0);
                plan_transfer(1'b1, ADDR_SLICER, 32'd236 - 32'(round), 1);
                plan_transfer(1'b1, ADDR_FLOOR, 32'd60130 + 32'(round), 2);
                plan_pulse(1, 1, 1);
                plan_pulse(2, 1, width);
                plan_pulse(3, last, width);
                read_address  = (round % 4 == 1) ? ADDR_RATE : ADDR_LOCK;
                read_expected = (round % 4 == 1) ? 32'h700 + 32'(round) : lock;
                if (with_read)
                    plan_transfer(1'b0, read_address, 32'h0, 3);

                where = $sformatf("ahb_reset_three round %0d, pulses of %0d edges, last from FLOOR's data-phase edge %0d",
                                  round, width, last);
                align_hclk(0.1 + 0.27 * (round % 4));
                #(DRIVE_SKEW);
                plan_run(where);
                plan_apply(expected);

                if (xfer_resp[0] != RESP_OKAY)
                    fail($sformatf("%s: ACQUIRE write ended with %s", where, response_name(xfer_resp[0])));
                if (sampled_edge[1] != ended_edge[0])
                    fail($sformatf("bench: %s, RATE not sampled at the edge that ends ACQUIRE;%s", where,
                                   plan_story()));
                if (with_read && (xfer_resp[4] != RESP_OKAY || xfer_rdata[4] !== read_expected))
                    fail($sformatf("%s: read of 0x%03h after the last release ended with %s and 0x%08h, expected OKAY and 0x%08h;%s",
                                   where, read_address, response_name(xfer_resp[4]), xfer_rdata[4],
                                   read_expected, plan_story()));
                plan_check(expected, where);
                round = round + 1;
            end

    restore_readers();
endtask

// ============================================================================
// ahb_reset_clocks
// ============================================================================

// ACQUIRE and RATE back to back, RATE queued at H + 1 in reset, then SLICER
// after the release with hresetn from its first data-phase edge, at clock
// ratios from clk_core at twice hclk down to both at 1.1 GHz
task automatic run_ahb_reset_clocks();
    real         core_periods [6] = '{1.25, 0.909, 0.909, 0.909, 0.909, 0.909};
    real         hclk_periods [6] = '{2.5, 2.0, 1.6, 1.25, 1.0, 0.909};
    real         phases       [3] = '{0.15, 0.5, 0.85};
    logic [31:0] expected [RW_COUNT];
    int          round;
    string       where;
    bound_start();
    read_all_rw(expected);

    round = 0;
    foreach (core_periods[c]) begin
        core_period_ns = core_periods[c];
        hclk_period_ns = hclk_periods[c];
        wait_hclk(BOUND_SETTLE);
        foreach (phases[p])
            for (int width = 1; width <= 2; width++) begin
                plan_clear();
                plan_transfer(1'b1, ADDR_ACQUIRE, 32'h400 + 32'(round), 0);
                plan_transfer(1'b1, ADDR_RATE, 32'd3463 - 32'(round), 0);
                plan_transfer(1'b1, ADDR_SLICER, 32'd69 + 32'(round), 1);
                plan_pulse(1, 1, 1);
                plan_pulse(2, 1, width);

                where = $sformatf("ahb_reset_clocks round %0d, clk_core %0.3f ns, hclk %0.3f ns, phase %0.2f, second pulse %0d edges",
                                  round, core_period_ns, hclk_period_ns, phases[p], width);
                align_hclk(phases[p]);
                #(DRIVE_SKEW);
                plan_run(where);
                plan_apply(expected);
                if (xfer_resp[0] != RESP_OKAY)
                    fail($sformatf("%s: ACQUIRE write ended with %s", where, response_name(xfer_resp[0])));
                if (sampled_edge[1] != ended_edge[0])
                    fail($sformatf("bench: %s, RATE not sampled at the edge that ends ACQUIRE;%s", where,
                                   plan_story()));
                plan_check(expected, where);
                round = round + 1;
            end
    end

    core_period_ns = 0.909;
    hclk_period_ns = HCLK_NOMINAL_NS;
    wait_hclk(8);
    restore_readers();
endtask

// ============================================================================
// ahb_reset_stopped
// ============================================================================

// clk_core stops once the first write is sampled. A one-edge pulse, a
// write after its release, a second pulse two to five edges into that
// write, a third write, and a third pulse from one of its first four
// data-phase edges. clk_core runs again ten edges after the last pulse.
// Odd rounds write PHASE_ADDR and then two PHASE_DATA words, so that any
// other order puts a coefficient at another tap or in no lane at all.
task automatic run_ahb_reset_stopped();
    logic [31:0] expected [RW_COUNT];
    logic [31:0] data;
    logic [7:0]  original [2];
    logic [7:0]  coefficient [2];
    int          round;
    int          phase;
    bit          ordered;
    string       where;
    string       story;
    bound_start();
    read_all_rw(expected);

    round = 0;
    for (int second = 2; second <= 5; second++)
        for (int third = 1; third <= 4; third++) begin
            ordered = (round % 2 == 1);
            phase = 3 + round;
            plan_clear();
            if (ordered) begin
                reg_write(ADDR_PHASE_ADDR, phase_address(4'b0001, phase, 0));
                reg_read(ADDR_PHASE_DATA, data);
                original[0] = data[7:0];
                reg_read(ADDR_PHASE_DATA, data);
                original[1] = data[7:0];
                reg_write(ADDR_PHASE_ADDR, phase_address(4'b0000, 0, 0));
                coefficient[0] = original[0] ^ 8'h5A;
                coefficient[1] = original[1] ^ 8'hA5;
                plan_transfer(1'b1, ADDR_PHASE_ADDR, phase_address(4'b0001, phase, 0), 0);
                plan_transfer(1'b1, ADDR_PHASE_DATA, {24'h0, coefficient[0]}, 1);
                plan_transfer(1'b1, ADDR_PHASE_DATA, {24'h0, coefficient[1]}, 2);
            end else begin
                plan_transfer(1'b1, ADDR_ACQUIRE, 32'h500 + 32'(round), 0);
                plan_transfer(1'b1, ADDR_RATE, 32'h900 + 32'(round), 1);
                plan_transfer(1'b1, ADDR_SLICER, 32'd150 + 32'(round), 2);
            end
            plan_pulse(0, 2, 1);
            plan_pulse(1, second, 1);
            plan_pulse(2, third, 1);
            plan_stop    = 0;
            plan_restart = 10;

            where = $sformatf("ahb_reset_stopped round %0d, second pulse at edge %0d and third at edge %0d of the data phase",
                              round, second, third);
            if (ordered)
                where = {where, ", phase table"};
            align_hclk(0.2 + 0.3 * (round % 3));
            #(DRIVE_SKEW);
            plan_run(where);
            story = plan_story();
            if (ordered)
                expected[8] = phase_address(4'b0001, phase, 2);
            else
                plan_apply(expected);
            plan_check(expected, where);

            // Coefficients in order, then the originals back
            if (ordered) begin
                reg_write(ADDR_PHASE_ADDR, phase_address(4'b0001, phase, 0));
                for (int i = 0; i < 2; i++) begin
                    reg_read(ADDR_PHASE_DATA, data);
                    if (data !== {24'h0, coefficient[i]})
                        fail($sformatf("%s: lane 0 phase %0d tap %0d reads 0x%02h, expected 0x%02h from PHASE_DATA write %0d;%s",
                                       where, phase, i, data, coefficient[i], i + 1, story));
                end
                reg_write(ADDR_PHASE_ADDR, phase_address(4'b0001, phase, 0));
                reg_write(ADDR_PHASE_DATA, {24'h0, original[0]});
                reg_write(ADDR_PHASE_DATA, {24'h0, original[1]});
                reg_write(ADDR_PHASE_ADDR, 32'h0);
                expected[8] = 32'h0;
            end
            round = round + 1;
        end

    restore_readers();
endtask

// ============================================================================
// ahb_reset_full
// ============================================================================

// Beyond the bound. clk_core stops with one write in the handshake, and
// four one-edge pulses, each followed by a write, fill the four queue
// places. A fifth pulse and a sixth write find the queue full, so that write
// waits in its data phase until clk_core runs again, with no further hresetn.
localparam int FULL_WAIT_EDGES = 30;

task automatic run_ahb_reset_full();
    logic [11:0] targets [6] = '{ADDR_ACQUIRE, ADDR_RATE, ADDR_SLICER, ADDR_FLOOR, ADDR_LOCK, ADDR_LOOP};
    logic [31:0] expected [RW_COUNT];
    string       where;
    bound_start();
    read_all_rw(expected);

    for (int round = 0; round < 2; round++) begin
        plan_clear();
        foreach (targets[t])
            plan_transfer(1'b1, targets[t], 32'h101 * 32'(t + 1) + 32'(round), t);
        for (int t = 0; t < 5; t++)
            plan_pulse(t, 2 + round, 1);
        plan_stop    = 0;
        plan_restart = FULL_WAIT_EDGES;

        where = $sformatf("ahb_reset_full round %0d, five pulses at data-phase edge %0d", round, 2 + round);
        align_hclk(0.3 + 0.4 * round);
        #(DRIVE_SKEW);
        plan_run(where);
        plan_apply(expected);
        if (xfer_resp[5] != RESP_OKAY)
            fail($sformatf("%s: write behind the full queue ended with %s;%s", where, response_name(xfer_resp[5]),
                           plan_story()));
        else if (ended_edge[5] <= restart_edge)
            fail($sformatf("%s: write behind the full queue ended at edge %0d, before clk_core ran again at %0d;%s",
                           where, ended_edge[5], restart_edge, plan_story()));
        plan_check(expected, where);
    end

    restore_readers();
endtask
