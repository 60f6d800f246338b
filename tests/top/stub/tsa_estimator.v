// ============================================================================
// tsa_estimator.v : bench stand-in for the estimator partition
// ============================================================================

module tsa_estimator (
    input  wire        clk_core,
    input  wire        core_rst_n,

    // capture buffer reads
    output wire        cap0_read,
    output wire [5:0]  cap0_addr,
    input  wire [27:0] cap0_rdata,
    output wire        cap1_read,
    output wire [5:0]  cap1_addr,
    input  wire [27:0] cap1_rdata,
    output wire        cap2_read,
    output wire [5:0]  cap2_addr,
    input  wire [27:0] cap2_rdata,
    output wire        cap3_read,
    output wire [5:0]  cap3_addr,
    input  wire [27:0] cap3_rdata,

    // settings to the lanes
    output wire        set0_load,
    output wire [11:0] set0_delta,
    output wire        set1_load,
    output wire [11:0] set1_delta,
    output wire        set2_load,
    output wire [11:0] set2_delta,
    output wire        set3_load,
    output wire [11:0] set3_delta,

    // lane delays
    input  wire [9:0]  dly0_delay,
    input  wire [9:0]  dly1_delay,
    input  wire [9:0]  dly2_delay,
    input  wire [9:0]  dly3_delay,

    // sequencer and log
    input  wire [1:0]  est_start,
    input  wire [1:0]  est_abort,
    output wire [1:0]  est_busy,
    output wire [1:0]  est_loaded,
    output wire [1:0]  est_log_valid,
    output wire [31:0] est_log_data,

    // configuration
    input  wire [5:0]  cfg_nominal0,
    input  wire [5:0]  cfg_nominal1,
    input  wire [15:0] cfg_floor,

    // scan
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // bench-driven outputs
    reg  [1:0]  busy_drive;
    reg  [1:0]  loaded_drive;
    reg  [1:0]  log_valid_drive;
    reg  [31:0] log_data_drive;
    integer     start_count [0:1];
    integer     abort_count [0:1];

    initial begin
        busy_drive = 2'd0;
        loaded_drive = 2'd0;
        log_valid_drive = 2'd0;
        log_data_drive = 32'd0;
        start_count[0] = 0;
        start_count[1] = 0;
        abort_count[0] = 0;
        abort_count[1] = 0;
    end

    always @(posedge clk_core) begin
        if (est_start[0]) begin
            start_count[0] <= start_count[0] + 1;
        end
        if (est_start[1]) begin
            start_count[1] <= start_count[1] + 1;
        end
        if (est_abort[0]) begin
            abort_count[0] <= abort_count[0] + 1;
        end
        if (est_abort[1]) begin
            abort_count[1] <= abort_count[1] + 1;
        end
    end

    assign cap0_read = 1'b0;
    assign cap0_addr = 6'd0;
    assign cap1_read = 1'b0;
    assign cap1_addr = 6'd0;
    assign cap2_read = 1'b0;
    assign cap2_addr = 6'd0;
    assign cap3_read = 1'b0;
    assign cap3_addr = 6'd0;
    assign set0_load = 1'b0;
    assign set0_delta = 12'd0;
    assign set1_load = 1'b0;
    assign set1_delta = 12'd0;
    assign set2_load = 1'b0;
    assign set2_delta = 12'd0;
    assign set3_load = 1'b0;
    assign set3_delta = 12'd0;
    assign est_busy = busy_drive;
    assign est_loaded = loaded_drive;
    assign est_log_valid = log_valid_drive;
    assign est_log_data = log_data_drive;
    assign scan_out = scan_in;

endmodule
