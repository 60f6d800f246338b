// ============================================================================
// tsa_estimator.v : skew estimator partition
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

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg [5:0]  nominal0;
    reg [5:0]  nominal1;
    reg [15:0] floor_level;
    reg [9:0]  delay0;
    reg [9:0]  delay1;
    reg [9:0]  delay2;
    reg [9:0]  delay3;
    reg        reset_n;
    reg [1:0]  start_request;
    reg [1:0]  abort_request;

    always @(posedge clk_core) begin
        nominal0    <= cfg_nominal0;
        nominal1    <= cfg_nominal1;
        floor_level <= cfg_floor;
        delay0      <= dly0_delay;
        delay1      <= dly1_delay;
        delay2      <= dly2_delay;
        delay3      <= dly3_delay;
    end

    // The partition resets one cycle after core_rst_n, from its own register.
    // The request registers take core_rst_n directly, so that no request is
    // taken in a reset cycle and one in the first cycle after is.
    always @(posedge clk_core) begin
        reset_n <= core_rst_n;
    end

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            start_request <= 2'b00;
            abort_request <= 2'b00;
        end else begin
            start_request <= est_start;
            abort_request <= est_abort;
        end
    end

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    wire [1:0]         busy;
    wire [1:0]         request;
    wire [1:0]         grant;
    wire [1:0]         done;
    wire [1:0]         abort_now = abort_request & busy;
    wire signed [5:0]  head0_nominal;
    wire signed [21:0] head0_centre;
    wire signed [21:0] head0_lower;
    wire signed [21:0] head0_upper;
    wire [1:0]         head0_winner;
    wire signed [5:0]  head1_nominal;
    wire signed [21:0] head1_centre;
    wire signed [21:0] head1_lower;
    wire signed [21:0] head1_upper;
    wire [1:0]         head1_winner;

    tsa_est_engine u_engine0 (
        .clk            (clk_core),
        .reset_n        (reset_n),
        .start          (start_request[0]),
        .nominal        (nominal0),
        .abort_now      (abort_now[0]),
        .grant          (grant[0]),
        .done           (done[0]),
        .first_read     (cap0_read),
        .first_addr     (cap0_addr),
        .first_rdata    (cap0_rdata),
        .second_read    (cap1_read),
        .second_addr    (cap1_addr),
        .second_rdata   (cap1_rdata),
        .busy           (busy[0]),
        .request        (request[0]),
        .offset_nominal (head0_nominal),
        .centre         (head0_centre),
        .lower          (head0_lower),
        .upper          (head0_upper),
        .winner         (head0_winner)
    );

    tsa_est_engine u_engine1 (
        .clk            (clk_core),
        .reset_n        (reset_n),
        .start          (start_request[1]),
        .nominal        (nominal1),
        .abort_now      (abort_now[1]),
        .grant          (grant[1]),
        .done           (done[1]),
        .first_read     (cap2_read),
        .first_addr     (cap2_addr),
        .first_rdata    (cap2_rdata),
        .second_read    (cap3_read),
        .second_addr    (cap3_addr),
        .second_rdata   (cap3_rdata),
        .busy           (busy[1]),
        .request        (request[1]),
        .offset_nominal (head1_nominal),
        .centre         (head1_centre),
        .lower          (head1_lower),
        .upper          (head1_upper),
        .winner         (head1_winner)
    );

    assign est_busy = busy;

    // ------------------------------------------------------------------------
    // Shared fit and settings
    // ------------------------------------------------------------------------

    tsa_est_arbiter u_arbiter (
        .clk       (clk_core),
        .reset_n   (reset_n),
        .request   (request),
        .abort_now (abort_now),
        .grant     (grant)
    );

    wire              fit_valid;
    wire              fit_head;
    wire [4:0]        fit_quotient;
    wire              fit_negative;
    wire              fit_guard;
    wire signed [6:0] fit_lag;
    wire              fit_end;
    wire [9:0]        fit_peak;

    tsa_est_fit u_fit (
        .clk       (clk_core),
        .reset_n   (reset_n),
        .request   (request),
        .grant     (grant),
        .abort_now (abort_now),
        .floor     (floor_level),
        .nominal0  (head0_nominal),
        .centre0   (head0_centre),
        .lower0    (head0_lower),
        .upper0    (head0_upper),
        .winner0   (head0_winner),
        .nominal1  (head1_nominal),
        .centre1   (head1_centre),
        .lower1    (head1_lower),
        .upper1    (head1_upper),
        .winner1   (head1_winner),
        .valid     (fit_valid),
        .head      (fit_head),
        .quotient  (fit_quotient),
        .negative  (fit_negative),
        .guard     (fit_guard),
        .lag       (fit_lag),
        .end_point (fit_end),
        .peak      (fit_peak)
    );

    wire               target_valid;
    wire               target_head;
    wire [10:0]        target_offset;
    wire               target_guard;
    wire [9:0]         target_peak;
    wire               first_leads;
    wire [9:0]         leading;
    wire [9:0]         other;
    wire [9:0]         target_leading;
    wire [9:0]         target_other;

    tsa_est_settings u_settings (
        .clk            (clk_core),
        .reset_n        (reset_n),
        .abort_now      (abort_now),
        .fit_valid      (fit_valid),
        .fit_head       (fit_head),
        .fit_quotient   (fit_quotient),
        .fit_negative   (fit_negative),
        .fit_guard      (fit_guard),
        .fit_lag        (fit_lag),
        .fit_end        (fit_end),
        .fit_peak       (fit_peak),
        .delay0         (delay0),
        .delay1         (delay1),
        .delay2         (delay2),
        .delay3         (delay3),
        .valid          (target_valid),
        .head           (target_head),
        .offset         (target_offset),
        .guard          (target_guard),
        .peak           (target_peak),
        .first_leads    (first_leads),
        .leading        (leading),
        .other          (other),
        .target_leading (target_leading),
        .target_other   (target_other)
    );

    // ------------------------------------------------------------------------
    // Loads and log
    // ------------------------------------------------------------------------

    wire [3:0]  set_load;
    wire [22:0] log_data;

    tsa_est_result u_result (
        .clk            (clk_core),
        .reset_n        (reset_n),
        .abort_now      (abort_now),
        .valid          (target_valid),
        .head           (target_head),
        .offset         (target_offset),
        .guard          (target_guard),
        .peak           (target_peak),
        .first_leads    (first_leads),
        .leading        (leading),
        .other          (other),
        .target_leading (target_leading),
        .target_other   (target_other),
        .done           (done),
        .set_load       (set_load),
        .set0_delta     (set0_delta),
        .set1_delta     (set1_delta),
        .set2_delta     (set2_delta),
        .set3_delta     (set3_delta),
        .loaded         (est_loaded),
        .log_valid      (est_log_valid),
        .log_data       (log_data)
    );

    assign set0_load    = set_load[0];
    assign set1_load    = set_load[1];
    assign set2_load    = set_load[2];
    assign set3_load    = set_load[3];
    assign est_log_data = {9'h000, log_data};

    // Scan flops are swapped in after synthesis.
    assign scan_out = 4'b0000;

endmodule
