// ============================================================================
// tsa_lane_input.v : lane port registers
// ============================================================================

module tsa_lane_input (
    input  wire        clk,
    input  wire        core_rst_n,

    input  wire [13:0] adc_sample,
    input  wire        seq_capture,
    input  wire        seq_acquire,
    input  wire        cap_read,
    input  wire        set_load,
    input  wire [11:0] set_delta,
    input  wire        cfg_select,
    input  wire        cfg_write,
    input  wire        cfg_read,
    input  wire [9:0]  cfg_index,
    input  wire [7:0]  cfg_wdata,
    input  wire [3:0]  cfg_gain_p,
    input  wire [3:0]  cfg_gain_i,
    input  wire [7:0]  cfg_slice,
    input  wire [11:0] cfg_rate,
    input  wire [7:0]  cfg_lock,

    output reg         reset_n,
    output reg  [13:0] pair,
    output reg         capture,
    output reg         acquire,
    output reg         read_pending,
    output reg         load,
    output reg  [11:0] delta,
    output reg         table_write,
    output reg         table_read,
    output reg  [9:0]  table_index,
    output reg  [7:0]  table_wdata,
    output reg  [3:0]  gain_p,
    output reg  [3:0]  gain_i,
    output reg  [7:0]  slice,
    output reg  [11:0] rate,
    output reg  [7:0]  lock
);

    // Partition reset stage
    always @(posedge clk) begin
        reset_n <= core_rst_n;
    end

    // Pulses, dropped while the lane is in reset
    always @(posedge clk) begin
        if (!reset_n) begin
            capture      <= 1'b0;
            read_pending <= 1'b0;
            load         <= 1'b0;
            table_write  <= 1'b0;
            table_read   <= 1'b0;
        end else begin
            capture      <= seq_capture;
            read_pending <= cap_read;
            load         <= set_load;
            table_write  <= cfg_write & cfg_select;
            table_read   <= cfg_read & cfg_select;
        end
    end

    // Converter pair, taken on the falling edge. The converter launches
    // beside clk_core at the top's west pins, while this register's clock
    // arrives a full tree's latency later, so a rising-edge register here
    // would miss hold by about that latency. The falling edge sits in the
    // middle of the data's valid window at every corner, and the rising-edge
    // register below takes the pair in the same cycle as before.
    reg [13:0] sample_fall;
    always @(negedge clk) begin
        sample_fall <= adc_sample;
    end

    // Data and settings
    always @(posedge clk) begin
        pair        <= sample_fall;
        acquire     <= seq_acquire;
        delta       <= set_delta;
        table_index <= cfg_index;
        table_wdata <= cfg_wdata;
        gain_p      <= cfg_gain_p;
        gain_i      <= cfg_gain_i;
        slice       <= cfg_slice;
        rate        <= cfg_rate;
        lock        <= cfg_lock;
    end

endmodule
