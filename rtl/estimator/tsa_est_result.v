// ============================================================================
// tsa_est_result.v : lane loads, log entry and aborted entries
// ============================================================================

module tsa_est_result (
    input  wire               clk,
    input  wire               reset_n,
    input  wire [1:0]         abort_now,

    input  wire               valid,
    input  wire               head,
    input  wire [10:0]        offset,
    input  wire               guard,
    input  wire [9:0]         peak,
    input  wire               first_leads,
    input  wire [9:0]         leading,
    input  wire [9:0]         other,
    input  wire [9:0]         target_leading,
    input  wire [9:0]         target_other,

    output wire [1:0]         done,

    output reg  [3:0]         set_load,
    output reg  [11:0]        set0_delta,
    output reg  [11:0]        set1_delta,
    output reg  [11:0]        set2_delta,
    output reg  [11:0]        set3_delta,
    output reg  [1:0]         loaded,
    output reg  [1:0]         log_valid,
    output reg  [22:0]        log_data
);

    // ------------------------------------------------------------------------
    // Increments
    // ------------------------------------------------------------------------

    // Target and delay both lie in 0 to 1023, so the difference lies in
    // -1023 to 1023. A missing carry out marks a negative one.
    wire [9:0] leading_sum;
    wire       leading_carry;
    wire [9:0] other_sum;
    wire       other_carry;

    tsa_est_adder #(.WIDTH(10)) u_leading (
        .a         (target_leading),
        .b         (~leading),
        .carry_in  (1'b1),
        .sum       (leading_sum),
        .carry_out (leading_carry)
    );

    tsa_est_adder #(.WIDTH(10)) u_other (
        .a         (target_other),
        .b         (~other),
        .carry_in  (1'b1),
        .sum       (other_sum),
        .carry_out (other_carry)
    );

    wire [11:0] leading_delta = {{2{~leading_carry}}, leading_sum};
    wire [11:0] other_delta   = {{2{~other_carry}}, other_sum};
    wire [11:0] first_delta   = first_leads ? leading_delta : other_delta;
    wire [11:0] second_delta  = first_leads ? other_delta : leading_delta;

    // ------------------------------------------------------------------------
    // Arbitration: a completion first, then head 0's aborted entry
    // ------------------------------------------------------------------------

    reg  [1:0] pending;
    wire [1:0] aborted  = pending | abort_now;
    wire       kill     = head ? abort_now[1] : abort_now[0];
    wire       complete = valid & ~kill;
    wire       apply    = complete & ~guard;
    wire [1:0] write_aborted;

    assign done[0] = complete & ~head;
    assign done[1] = complete & head;

    assign write_aborted[0] = ~complete & aborted[0];
    assign write_aborted[1] = ~complete & ~aborted[0] & aborted[1];

    always @(posedge clk) begin
        if (!reset_n) begin
            pending   <= 2'b00;
            set_load  <= 4'b0000;
            loaded    <= 2'b00;
            log_valid <= 2'b00;
        end else begin
            pending   <= aborted & ~write_aborted;
            set_load  <= {apply & head, apply & head, apply & ~head, apply & ~head};
            loaded    <= {apply & head, apply & ~head};
            log_valid <= done | write_aborted;
        end
    end

    always @(posedge clk) begin
        if (apply & ~head) begin
            set0_delta <= first_delta;
            set1_delta <= second_delta;
        end
        if (apply & head) begin
            set2_delta <= first_delta;
            set3_delta <= second_delta;
        end
        if (complete) begin
            log_data <= {guard, 1'b0, peak, offset};
        end else if (write_aborted != 2'b00) begin
            log_data <= 23'h200000;
        end
    end

endmodule
