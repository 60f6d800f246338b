// ============================================================================
// tsa_lane.v : bench stand-in for the lane partition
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

    // bench-driven outputs
    reg  [7:0]  data0_drive;
    reg  [7:0]  data1_drive;
    reg  [1:0]  valid_drive;
    reg  [2:0]  index0_drive;
    reg  [2:0]  index1_drive;
    reg         locked_drive;
    reg         overrun_drive;
    reg         clamp_drive;
    reg  [3:0]  scan_fault;

    // phase table, {phase, tap}
    reg  [7:0]  coefficient [0:1023];
    reg  [7:0]  read_stage;
    reg  [7:0]  read_data;
    integer     write_count;

    initial begin
        data0_drive = 8'd0;
        data1_drive = 8'd0;
        valid_drive = 2'd0;
        index0_drive = 3'd0;
        index1_drive = 3'd0;
        locked_drive = 1'b0;
        overrun_drive = 1'b0;
        clamp_drive = 1'b0;
        scan_fault = 4'd0;
        write_count = 0;
    end

    always @(posedge clk_core) begin
        if (cfg_select && cfg_write) begin
            coefficient[cfg_index] <= cfg_wdata;
            write_count <= write_count + 1;
        end
        if (cfg_select && cfg_read) begin
            read_stage <= coefficient[cfg_index];
        end else begin
            read_stage <= 8'hee;
        end
        read_data <= read_stage;
    end

    assign cfg_rdata = read_data;
    assign cap_rdata = 28'd0;
    assign out_data0 = data0_drive;
    assign out_data1 = data1_drive;
    assign out_valid = valid_drive;
    assign out_index0 = index0_drive;
    assign out_index1 = index1_drive;
    assign out_delay = 10'd0;
    assign out_locked = locked_drive;
    assign out_overrun = overrun_drive;
    assign out_clamp = clamp_drive;
    assign scan_out = scan_in ^ scan_fault;

endmodule
