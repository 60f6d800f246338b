// ============================================================================
// tsa_register_file.v : core register file and read response
// ============================================================================

module tsa_register_file (
    input  wire        clk_core,
    input  wire        core_rst_n,

    // bridge command
    input  wire        command_valid,
    input  wire [9:0]  command_address,
    input  wire        command_write,
    input  wire [31:0] command_wdata,
    output reg         response_valid,
    output reg  [31:0] response_data,

    // settings
    output reg  [1:0]  head_enable,
    output reg  [5:0]  nominal0,
    output reg  [5:0]  nominal1,
    output reg  [3:0]  gain_p,
    output reg  [3:0]  gain_i,
    output reg  [7:0]  slice_level,
    output reg  [11:0] rate,
    output reg  [15:0] peak_floor,
    output reg  [11:0] acquire_time,
    output reg  [7:0]  lock_level,

    // phase table access
    output wire        table_address_write,
    output wire        table_access,
    input  wire [31:0] table_address,
    input  wire        table_done,
    input  wire [7:0]  table_rdata,

    // skew logs
    output wire [1:0]  log_read,
    input  wire [1:0]  log_done,
    input  wire [31:0] log_rdata0,
    input  wire [31:0] log_rdata1,
    input  wire [7:0]  log_count0,
    input  wire [7:0]  log_count1,
    input  wire [31:0] last_entry0,
    input  wire [31:0] last_entry1,

    // head status
    input  wire [1:0]  head_state0,
    input  wire [1:0]  head_state1,
    input  wire [1:0]  rg_aligned,
    input  wire [1:0]  rg_locked,
    output reg  [1:0]  rg_error,

    // error causes
    input  wire [3:0]  lane_locked,
    input  wire [3:0]  lane_overrun,
    input  wire [3:0]  lane_clamp,
    input  wire [1:0]  fit_guard,
    input  wire [1:0]  packer_slip
);

    localparam WORD_ID         = 5'd0;
    localparam WORD_CONTROL    = 5'd1;
    localparam WORD_STATUS     = 5'd2;
    localparam WORD_ERROR      = 5'd3;
    localparam WORD_NOMINAL    = 5'd4;
    localparam WORD_LOOP       = 5'd5;
    localparam WORD_SLICER     = 5'd6;
    localparam WORD_RATE       = 5'd7;
    localparam WORD_FLOOR      = 5'd8;
    localparam WORD_ACQUIRE    = 5'd9;
    localparam WORD_LOCK       = 5'd10;
    localparam WORD_PHASE_ADDR = 5'd12;
    localparam WORD_PHASE_DATA = 5'd13;
    localparam WORD_LOG_COUNT  = 5'd16;
    localparam WORD_LAST0      = 5'd17;
    localparam WORD_LAST1      = 5'd18;

    localparam IDENTITY        = 32'h5453_4101;

    wire        log_window;
    wire        register_access;
    wire        register_write;
    wire [4:0]  word;
    wire        plain_access;
    wire [1:0]  last_read;
    reg  [1:0]  last_pending;
    reg  [1:0]  last_done;

    reg  [3:0]  lane_locked_q;
    reg  [3:0]  lane_overrun_q;
    reg  [3:0]  lane_clamp_q;
    reg  [3:0]  error0;
    reg  [3:0]  error1;
    wire [3:0]  error_set0;
    wire [3:0]  error_set1;
    wire [3:0]  error_clear0;
    wire [3:0]  error_clear1;

    reg  [31:0] register_rdata;

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------

    assign log_window = command_address[9];
    assign word = command_address[4:0];
    assign register_access = command_valid & ~log_window & (command_address[8:5] == 4'd0);
    assign register_write = register_access & command_write;

    assign table_address_write = register_write & (word == WORD_PHASE_ADDR);
    assign table_access = register_access & (word == WORD_PHASE_DATA);

    assign log_read[0] = command_valid & log_window & ~command_write & ~command_address[8];
    assign log_read[1] = command_valid & log_window & ~command_write & command_address[8];

    assign last_read[0] = register_access & ~command_write & (word == WORD_LAST0);
    assign last_read[1] = register_access & ~command_write & (word == WORD_LAST1);

    // log window writes are answered here and change nothing
    assign plain_access = (register_access & (word != WORD_PHASE_DATA) & ~(|last_read))
                        | (command_valid & log_window & command_write);

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    // nominal offset, stored saturated to -29 .. 29
    function [5:0] saturate_nominal;
        input [5:0] value;
        begin
            if (!value[5] && (value > 6'd29)) begin
                saturate_nominal = 6'd29;
            end else if (value[5] && (value < 6'd35)) begin
                saturate_nominal = 6'd35;
            end else begin
                saturate_nominal = value;
            end
        end
    endfunction

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            head_enable <= 2'b11;
            nominal0 <= 6'd0;
            nominal1 <= 6'd0;
            gain_p <= 4'd3;
            gain_i <= 4'd8;
            slice_level <= 8'd96;
            rate <= 12'd0;
            peak_floor <= 16'd256;
            acquire_time <= 12'd320;
            lock_level <= 8'd24;
        end else if (register_write) begin
            case (word)
                WORD_CONTROL: begin
                    head_enable <= command_wdata[1:0];
                end
                WORD_NOMINAL: begin
                    nominal0 <= saturate_nominal(command_wdata[5:0]);
                    nominal1 <= saturate_nominal(command_wdata[13:8]);
                end
                WORD_LOOP: begin
                    gain_p <= command_wdata[3:0];
                    gain_i <= command_wdata[11:8];
                end
                WORD_SLICER: begin
                    slice_level <= command_wdata[7:0];
                end
                WORD_RATE: begin
                    rate <= command_wdata[11:0];
                end
                WORD_FLOOR: begin
                    peak_floor <= command_wdata[15:0];
                end
                WORD_ACQUIRE: begin
                    acquire_time <= command_wdata[11:0];
                end
                WORD_LOCK: begin
                    lock_level <= command_wdata[7:0];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Error causes
    // ------------------------------------------------------------------------

    // lane outputs registered at the top's edge
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            lane_locked_q <= 4'd0;
            lane_overrun_q <= 4'd0;
            lane_clamp_q <= 4'd0;
        end else begin
            lane_locked_q <= lane_locked;
            lane_overrun_q <= lane_overrun;
            lane_clamp_q <= lane_clamp;
        end
    end

    assign error_set0[0] = lane_overrun_q[0] | lane_overrun_q[1];
    assign error_set0[1] = lane_clamp_q[0] | lane_clamp_q[1];
    assign error_set0[2] = fit_guard[0];
    assign error_set0[3] = packer_slip[0];

    assign error_set1[0] = lane_overrun_q[2] | lane_overrun_q[3];
    assign error_set1[1] = lane_clamp_q[2] | lane_clamp_q[3];
    assign error_set1[2] = fit_guard[1];
    assign error_set1[3] = packer_slip[1];

    assign error_clear0 = (register_write && (word == WORD_ERROR)) ? command_wdata[3:0] : 4'd0;
    assign error_clear1 = (register_write && (word == WORD_ERROR)) ? command_wdata[11:8] : 4'd0;

    // a cause set in the cycle of its clear stays set
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            error0 <= 4'd0;
            error1 <= 4'd0;
            rg_error <= 2'b00;
        end else begin
            error0 <= error_set0 | (error0 & ~error_clear0);
            error1 <= error_set1 | (error1 & ~error_clear1);
            rg_error[0] <= |error0;
            rg_error[1] <= |error1;
        end
    end

    // ------------------------------------------------------------------------
    // Read response
    // ------------------------------------------------------------------------

    always @(*) begin
        case (word)
            WORD_ID: begin
                register_rdata = IDENTITY;
            end
            WORD_CONTROL: begin
                register_rdata = {30'd0, head_enable};
            end
            WORD_STATUS: begin
                register_rdata = {12'd0, lane_locked_q, 4'd0, head_state1, head_state0,
                                  2'd0, rg_error, rg_locked, rg_aligned};
            end
            WORD_ERROR: begin
                register_rdata = {20'd0, error1, 4'd0, error0};
            end
            WORD_NOMINAL: begin
                register_rdata = {18'd0, nominal1, 2'd0, nominal0};
            end
            WORD_LOOP: begin
                register_rdata = {20'd0, gain_i, 4'd0, gain_p};
            end
            WORD_SLICER: begin
                register_rdata = {24'd0, slice_level};
            end
            WORD_RATE: begin
                register_rdata = {20'd0, rate};
            end
            WORD_FLOOR: begin
                register_rdata = {16'd0, peak_floor};
            end
            WORD_ACQUIRE: begin
                register_rdata = {20'd0, acquire_time};
            end
            WORD_LOCK: begin
                register_rdata = {24'd0, lock_level};
            end
            WORD_PHASE_ADDR: begin
                register_rdata = table_address;
            end
            WORD_LOG_COUNT: begin
                register_rdata = {16'd0, log_count1, log_count0};
            end
            default: begin
                register_rdata = 32'd0;
            end
        endcase
    end

    // A read of LAST samples the register two cycles after the command, so
    // it sees every log write up to the cycle in which it reaches the core,
    // as a log read does. The register's own decode stays off the read mux.
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            last_pending <= 2'b00;
            last_done <= 2'b00;
        end else begin
            last_pending <= last_read;
            last_done <= last_pending;
        end
    end

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= plain_access | table_done | log_done[0] | log_done[1]
                            | last_done[0] | last_done[1];
        end
    end

    always @(posedge clk_core) begin
        if (log_done[0]) begin
            response_data <= log_rdata0;
        end else if (log_done[1]) begin
            response_data <= log_rdata1;
        end else if (last_done[0]) begin
            response_data <= last_entry0;
        end else if (last_done[1]) begin
            response_data <= last_entry1;
        end else if (table_done) begin
            response_data <= {24'd0, table_rdata};
        end else begin
            response_data <= register_rdata;
        end
    end

endmodule
