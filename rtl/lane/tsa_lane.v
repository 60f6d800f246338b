// ============================================================================
// tsa_lane.v : reader lane partition
// ============================================================================

module tsa_lane (
    input  wire        clk_core,
    input  wire        core_rst_n,

    // converter
    input  wire [13:0] adc_sample,

    // sequencer
    input  wire        seq_capture,
    input  wire        seq_acquire,

    // capture buffer read port
    input  wire        cap_read,
    input  wire [5:0]  cap_addr,
    output wire [27:0] cap_rdata,

    // settings
    input  wire        set_load,
    input  wire [11:0] set_delta,

    // bit-cell output
    output wire [7:0]  out_data0,
    output wire [7:0]  out_data1,
    output wire [1:0]  out_valid,
    output wire [2:0]  out_index0,
    output wire [2:0]  out_index1,
    output wire [9:0]  out_delay,
    output wire        out_locked,
    output wire        out_overrun,
    output wire        out_clamp,

    // configuration
    input  wire        cfg_select,
    input  wire        cfg_write,
    input  wire        cfg_read,
    input  wire [9:0]  cfg_index,
    input  wire [7:0]  cfg_wdata,
    output wire [7:0]  cfg_rdata,
    input  wire [3:0]  cfg_gain_p,
    input  wire [3:0]  cfg_gain_i,
    input  wire [7:0]  cfg_slice,
    input  wire [11:0] cfg_rate,
    input  wire [7:0]  cfg_lock,

    // scan
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    localparam TAPS = 6;

    wire         reset_n;
    wire [13:0]  pair;
    wire         capture;
    wire         acquire;
    wire         read_pending;
    wire         load;
    wire [11:0]  delta;
    wire         table_write;
    wire         table_read;
    wire [9:0]   table_index;
    wire [7:0]   table_wdata;
    wire [3:0]   gain_p;
    wire [3:0]   gain_i;
    wire [7:0]   slice;
    wire [11:0]  rate;
    wire [7:0]   lock;

    wire [6:0]   newest;
    wire [447:0] samples;

    wire [1:0]   slot_valid;
    wire [2:0]   slot_index0;
    wire [2:0]   slot_index1;
    wire [5:0]   slot_whole0;
    wire [5:0]   slot_whole1;
    wire [4:0]   slot_phase0;
    wire [4:0]   slot_phase1;
    wire         flush;
    wire [9:0]   delay;

    wire [TAPS*8-1:0] row0;
    wire [TAPS*8-1:0] row1;
    wire [TAPS*7-1:0] window0;
    wire [TAPS*7-1:0] window1;

    wire [1:0]   cell_valid;
    wire [2:0]   cell_index0;
    wire [2:0]   cell_index1;
    wire [7:0]   cell0;
    wire [7:0]   cell1;
    wire [1:0]   sliced0;
    wire [1:0]   sliced1;

    wire [10:0]  error;
    wire [14:0]  period;
    wire [20:0]  step0;
    wire [20:0]  step1;
    wire [20:0]  step2;
    wire [20:0]  step3;
    wire [20:0]  ready_step0;
    wire [20:0]  ready_step1;
    wire [20:0]  ready_step2;

    // Scan flip-flops are inserted after synthesis
    assign scan_out  = 4'b0000;
    assign out_delay = delay;

    // ------------------------------------------------------------------------
    // Port registers and capture
    // ------------------------------------------------------------------------

    tsa_lane_input u_input (
        .clk          (clk_core),
        .core_rst_n   (core_rst_n),
        .adc_sample   (adc_sample),
        .seq_capture  (seq_capture),
        .seq_acquire  (seq_acquire),
        .cap_read     (cap_read),
        .set_load     (set_load),
        .set_delta    (set_delta),
        .cfg_select   (cfg_select),
        .cfg_write    (cfg_write),
        .cfg_read     (cfg_read),
        .cfg_index    (cfg_index),
        .cfg_wdata    (cfg_wdata),
        .cfg_gain_p   (cfg_gain_p),
        .cfg_gain_i   (cfg_gain_i),
        .cfg_slice    (cfg_slice),
        .cfg_rate     (cfg_rate),
        .cfg_lock     (cfg_lock),
        .reset_n      (reset_n),
        .pair         (pair),
        .capture      (capture),
        .acquire      (acquire),
        .read_pending (read_pending),
        .load         (load),
        .delta        (delta),
        .table_write  (table_write),
        .table_read   (table_read),
        .table_index  (table_index),
        .table_wdata  (table_wdata),
        .gain_p       (gain_p),
        .gain_i       (gain_i),
        .slice        (slice),
        .rate         (rate),
        .lock         (lock)
    );

    tsa_lane_capture u_capture (
        .clk          (clk_core),
        .reset_n      (reset_n),
        .capture      (capture),
        .pair         (pair),
        .cap_read     (cap_read),
        .cap_addr     (cap_addr),
        .read_pending (read_pending),
        .cap_rdata    (cap_rdata)
    );

    // ------------------------------------------------------------------------
    // Delay line, phase table and phase accumulator
    // ------------------------------------------------------------------------

    tsa_lane_ring u_ring (
        .clk     (clk_core),
        .reset_n (reset_n),
        .pair    (pair),
        .newest  (newest),
        .samples (samples)
    );

    tsa_lane_table #(
        .TAPS (TAPS)
    ) u_table (
        .clk         (clk_core),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .table_write (table_write),
        .table_read  (table_read),
        .table_index (table_index),
        .table_wdata (table_wdata),
        .cfg_rdata   (cfg_rdata),
        .phase0      (slot_phase0),
        .phase1      (slot_phase1),
        .row0        (row0),
        .row1        (row1)
    );

    tsa_lane_phase #(
        .TAPS (TAPS)
    ) u_phase (
        .clk              (clk_core),
        .reset_n          (reset_n),
        .load             (load),
        .delta            (delta),
        .newest           (newest),
        .period           (period),
        .step0            (step0),
        .step1            (step1),
        .step2            (step2),
        .step3            (step3),
        .ready_step0      (ready_step0),
        .ready_step1      (ready_step1),
        .ready_step2      (ready_step2),
        .slot_valid       (slot_valid),
        .slot_index0      (slot_index0),
        .slot_index1      (slot_index1),
        .slot_whole0      (slot_whole0),
        .slot_whole1      (slot_whole1),
        .slot_phase0      (slot_phase0),
        .slot_phase1      (slot_phase1),
        .start            (flush),
        .delay            (delay),
        .overrun          (out_overrun),
        .clamp            (out_clamp)
    );

    tsa_lane_window #(
        .TAPS (TAPS)
    ) u_window (
        .clk         (clk_core),
        .samples     (samples),
        .newest      (newest),
        .delay       (delay),
        .slot_whole0 (slot_whole0),
        .slot_whole1 (slot_whole1),
        .window0     (window0),
        .window1     (window1)
    );

    // ------------------------------------------------------------------------
    // Interpolator, detector and loop filter
    // ------------------------------------------------------------------------

    tsa_lane_interpolator #(
        .TAPS (TAPS)
    ) u_interpolator (
        .clk         (clk_core),
        .reset_n     (reset_n),
        .flush       (flush),
        .slice       (slice),
        .slot_valid  (slot_valid),
        .slot_index0 (slot_index0),
        .slot_index1 (slot_index1),
        .window0     (window0),
        .window1     (window1),
        .row0        (row0),
        .row1        (row1),
        .cell_valid  (cell_valid),
        .cell_index0 (cell_index0),
        .cell_index1 (cell_index1),
        .cell0       (cell0),
        .cell1       (cell1),
        .sliced0     (sliced0),
        .sliced1     (sliced1)
    );

    tsa_lane_detector u_detector (
        .clk         (clk_core),
        .reset_n     (reset_n),
        .restart     (capture),
        .flush       (flush),
        .acquire     (acquire),
        .cell_valid  (cell_valid),
        .cell_index0 (cell_index0),
        .cell_index1 (cell_index1),
        .cell0       (cell0),
        .cell1       (cell1),
        .sliced0     (sliced0),
        .sliced1     (sliced1),
        .error       (error)
    );

    tsa_lane_loop #(
        .TAPS (TAPS)
    ) u_loop (
        .clk         (clk_core),
        .reset_n     (reset_n),
        .restart     (capture),
        .flush       (flush),
        .error       (error),
        .gain_p      (gain_p),
        .gain_i      (gain_i),
        .rate        (rate),
        .lock        (lock),
        .newest      (newest),
        .delay       (delay),
        .period      (period),
        .step0       (step0),
        .step1       (step1),
        .step2       (step2),
        .step3       (step3),
        .ready_step0 (ready_step0),
        .ready_step1 (ready_step1),
        .ready_step2 (ready_step2),
        .locked      (out_locked)
    );

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    tsa_lane_output u_output (
        .clk         (clk_core),
        .reset_n     (reset_n),
        .flush       (flush),
        .cell_valid  (cell_valid),
        .cell_index0 (cell_index0),
        .cell_index1 (cell_index1),
        .cell0       (cell0),
        .cell1       (cell1),
        .out_data0   (out_data0),
        .out_data1   (out_data1),
        .out_valid   (out_valid),
        .out_index0  (out_index0),
        .out_index1  (out_index1)
    );

endmodule
