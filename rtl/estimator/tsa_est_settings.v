// ============================================================================
// tsa_est_settings.v : target delays of the head's two lanes
// ============================================================================

module tsa_est_settings (
    input  wire               clk,
    input  wire               reset_n,
    input  wire [1:0]         abort_now,

    input  wire               fit_valid,
    input  wire               fit_head,
    input  wire [4:0]         fit_quotient,
    input  wire               fit_negative,
    input  wire               fit_guard,
    input  wire signed [6:0]  fit_lag,
    input  wire               fit_end,
    input  wire [9:0]         fit_peak,

    input  wire [9:0]         delay0,
    input  wire [9:0]         delay1,
    input  wire [9:0]         delay2,
    input  wire [9:0]         delay3,

    output reg                valid,
    output reg                head,
    output reg  [10:0]        offset,
    output reg                guard,
    output reg  [9:0]         peak,
    output reg                first_leads,
    output reg  [9:0]         leading,
    output reg  [9:0]         other,
    output reg  [9:0]         target_leading,
    output reg  [9:0]         target_other
);

    // ------------------------------------------------------------------------
    // Offset, wrapped into d-2 to d+2
    // ------------------------------------------------------------------------

    // |f| is at most 16, so the fraction only ever borrows one sample from
    // the lag. An end point fitted below d-2 moves up by four samples.
    wire        fraction_negative = ~fit_guard & fit_negative & (fit_quotient != 5'd0);
    wire [4:0]  fraction_minus    = ~fit_quotient + 5'd1;
    wire [4:0]  fraction_low      = fit_guard         ? 5'd0 :
                                    fraction_negative ? fraction_minus :
                                    fit_quotient;
    wire [6:0]  lag_wrapped       = fit_lag + (fit_end ? 7'd3 : 7'h7F);
    wire [6:0]  offset_high       = fraction_negative ? lag_wrapped : fit_lag;
    wire [10:0] fit_offset        = {offset_high[5:0], fraction_low};

    // ------------------------------------------------------------------------
    // Leading lane, |offset| and current delays
    // ------------------------------------------------------------------------

    wire        fit_kill     = fit_head ? abort_now[1] : abort_now[0];
    wire [9:0]  delay_first  = fit_head ? delay2 : delay0;
    wire [9:0]  delay_second = fit_head ? delay3 : delay1;
    wire        lead_in      = ~fit_offset[10];
    wire [9:0]  magnitude_next;

    // The offset lies from -992 to 991, so |offset| fits in 10 bits.
    tsa_est_adder #(.WIDTH(10)) u_magnitude (
        .a         (fit_offset[9:0] ^ {10{fit_offset[10]}}),
        .b         (10'd0),
        .carry_in  (fit_offset[10]),
        .sum       (magnitude_next),
        .carry_out ()
    );

    reg        split_valid;
    reg        split_head;
    reg [10:0] split_offset;
    reg        split_guard;
    reg [9:0]  split_peak;
    reg        split_first_leads;
    reg [9:0]  magnitude;
    reg [9:0]  split_leading;
    reg [9:0]  split_other;

    always @(posedge clk) begin
        if (!reset_n) begin
            split_valid <= 1'b0;
        end else begin
            split_valid <= fit_valid & ~fit_kill;
        end
    end

    always @(posedge clk) begin
        split_head        <= fit_head;
        split_offset      <= fit_offset;
        split_guard       <= fit_guard;
        split_peak        <= fit_peak;
        split_first_leads <= lead_in;
        magnitude         <= magnitude_next;
        split_leading     <= lead_in ? delay_first : delay_second;
        split_other       <= lead_in ? delay_second : delay_first;
    end

    // ------------------------------------------------------------------------
    // Targets, the excess moved to the other lane
    // ------------------------------------------------------------------------

    wire       split_kill = split_head ? abort_now[1] : abort_now[0];
    wire [9:0] reach;
    wire       over;

    // A sum beyond 1023 carries out. The leading lane then stops at 1023 and
    // the other lane gives way by the excess, to 1023 - |offset| (~magnitude).
    tsa_est_adder #(.WIDTH(10)) u_reach (
        .a         (split_other),
        .b         (magnitude),
        .carry_in  (1'b0),
        .sum       (reach),
        .carry_out (over)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            valid <= 1'b0;
        end else begin
            valid <= split_valid & ~split_kill;
        end
    end

    always @(posedge clk) begin
        head           <= split_head;
        offset         <= split_offset;
        guard          <= split_guard;
        peak           <= split_peak;
        first_leads    <= split_first_leads;
        leading        <= split_leading;
        other          <= split_other;
        target_leading <= over ? 10'd1023 : reach;
        target_other   <= over ? ~magnitude : split_other;
    end

endmodule
