// ============================================================================
// tsa_lane_phase.v : phase accumulator, cell release and reposition
// ============================================================================

module tsa_lane_phase #(
    parameter TAPS = 8
) (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        load,
    input  wire [11:0] delta,

    input  wire [6:0]  newest,
    input  wire [14:0] period,
    input  wire [20:0] step0,
    input  wire [20:0] step1,
    input  wire [20:0] step2,
    input  wire [20:0] step3,
    input  wire [20:0] ready_step0,
    input  wire [20:0] ready_step1,
    input  wire [20:0] ready_step2,

    output reg  [1:0]  slot_valid,
    output reg  [2:0]  slot_index0,
    output reg  [2:0]  slot_index1,
    output reg  [5:0]  slot_whole0,
    output reg  [5:0]  slot_whole1,
    output reg  [4:0]  slot_phase0,
    output reg  [4:0]  slot_phase1,

    output wire        start,
    output reg  [9:0]  delay,
    output reg         overrun,
    output reg         clamp
);

    // Positions are kept TAPS - 2 samples early, so that the whole part of a
    // position is the ring address of its oldest tap.
    localparam [20:0] OFFSET = (TAPS - 2) << 14;
    localparam [20:0] SAMPLE = 21'd1 << 14;

    // A next cell more than this many samples past its release point is
    // behind and clamped, which bounds how far back any window reaches
    localparam [6:0]  BEHIND = 7'd4;

    reg         filling;
    reg  [4:0]  fill_count;
    reg  [2:0]  reposition;
    reg         startup;
    reg  [20:0] position;
    reg  [20:0] behind_limit;
    reg         backlog;
    reg  [20:0] backlog_position;
    reg  [2:0]  backlog_index;
    reg  [2:0]  count;
    reg  [14:0] divisor;
    reg  [22:0] single;
    reg  [23:0] triple;
    reg  [22:0] remainder;
    reg  [20:0] distance;
    // The reposition base above its nine low bits, which are always 1,
    // since the target is a multiple of 512
    reg  [11:0] base;

    wire        halted;
    wire        issue;
    wire [20:0] candidate0;
    wire [20:0] candidate1;
    wire [20:0] candidate2;
    wire [20:0] candidate3;
    wire [20:0] readiness0;
    wire [20:0] readiness1;
    wire [20:0] readiness2;
    wire        ready0;
    wire        ready1;
    wire        ready2;
    wire [20:0] age;
    wire        behind;
    wire [20:0] next_position;
    wire [2:0]  ready_count;
    wire [12:0] delay_sum;
    wire [20:0] target;
    wire [16:0] period_triple;
    wire [24:0] less_single;
    wire [24:0] less_double;
    wire [24:0] less_triple;
    wire [22:0] after_pair;
    wire [22:0] last_remainder;
    wire [6:0]  clamp_whole;
    wire [1:0]  issued;
    wire [20:0] issued_position0;
    wire [20:0] issued_position1;

    // Halted while filling, in the cycle after a load and while repositioning
    assign halted = filling | (reposition != 3'd0) | load;
    assign start  = reset_n & ((load & ~filling) | (filling & (fill_count == 5'd0)));

    // Candidates and their readiness
    assign candidate0 = position + step0;
    assign candidate1 = position + step1;
    assign candidate2 = position + step2;
    assign candidate3 = position + step3;

    assign readiness0 = position + ready_step0;
    assign readiness1 = position + ready_step1;
    assign readiness2 = position + ready_step2;

    assign ready0 = readiness0[20];
    assign ready1 = readiness1[20];
    assign ready2 = readiness2[20];

    assign ready_count = {2'b00, ready0} + {2'b00, ready1} + {2'b00, ready2};

    assign age    = position - behind_limit;
    assign behind = age[20];
    assign issue  = ~halted & ~behind;

    // A clamped position moves to BEHIND samples short of the release point
    // of the next cycle, keeping its fraction
    assign clamp_whole = newest - {2'b00, delay[9:5]} - BEHIND - (TAPS - 2);

    assign next_position = ready2 ? candidate3 :
                           ready1 ? candidate2 :
                           ready0 ? candidate1 :
                                    candidate0;

    // Slots, registered for the window and coefficient selection
    assign issued[0]        = ~halted & (backlog | (~behind & ready0));
    assign issued[1]        = issue & (backlog ? ready0 : ready1);
    assign issued_position0 = backlog ? backlog_position : candidate0;
    assign issued_position1 = backlog ? candidate0 : candidate1;

    always @(posedge clk) begin
        if (!reset_n) begin
            slot_valid <= 2'b00;
        end else begin
            slot_valid <= issued;
        end
    end

    always @(posedge clk) begin
        slot_index0 <= backlog ? backlog_index : count;
        slot_index1 <= backlog ? count : count + 3'd1;
        slot_whole0 <= issued_position0[19:14];
        slot_whole1 <= issued_position1[19:14];
        slot_phase0 <= issued_position0[13:9];
        slot_phase1 <= issued_position1[13:9];
    end

    // Fill after reset
    always @(posedge clk) begin
        if (!reset_n) begin
            filling    <= 1'b1;
            fill_count <= 5'd31;
        end else if (filling) begin
            if (fill_count == 5'd0) begin
                filling <= 1'b0;
            end else begin
                fill_count <= fill_count - 5'd1;
            end
        end
    end

    // Next cell, index and backlog
    always @(posedge clk) begin
        if (reposition == 3'd7) begin
            position <= {base, 9'd1} + last_remainder[20:0];
        end else if (issue) begin
            position <= next_position;
        end else if (!halted) begin
            position <= {clamp_whole, position[13:0]};
        end
    end

    // Behind limit of the next cycle, whose newest sample index is two higher
    always @(posedge clk) begin
        behind_limit <= {newest - BEHIND, 14'd0} - {2'b00, delay, 9'd0} - OFFSET;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            count <= 3'd0;
        end else if (reposition == 3'd7) begin
            count <= 3'd0;
        end else if (issue) begin
            count <= count + ready_count;
        end
    end

    always @(posedge clk) begin
        if (!reset_n || start || (!halted && behind)) begin
            backlog <= 1'b0;
        end else if (issue) begin
            backlog <= backlog ? ready1 : ready2;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            backlog_position <= backlog ? candidate1 : candidate2;
            backlog_index    <= backlog ? count + 3'd1 : count + 3'd2;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            overrun <= 1'b0;
            clamp   <= 1'b0;
        end else begin
            overrun <= issue & backlog & ready2;
            clamp   <= ~halted & behind;
        end
    end

    // Delay
    assign delay_sum = {3'b000, delay} + {delta[11], delta};

    always @(posedge clk) begin
        if (!reset_n) begin
            delay <= 10'd0;
        end else if (load) begin
            if (delay_sum[12]) begin
                delay <= 10'd0;
            end else if (delay_sum[11:10] != 2'b00) begin
                delay <= 10'd1023;
            end else begin
                delay <= delay_sum[9:0];
            end
        end
    end

    // Reposition sequence
    always @(posedge clk) begin
        if (!reset_n) begin
            reposition <= 3'd0;
            startup    <= 1'b0;
        end else if (start) begin
            reposition <= 3'd1;
            startup    <= filling;
        end else if (reposition == 3'd7) begin
            reposition <= 3'd0;
        end else if (reposition != 3'd0) begin
            reposition <= reposition + 3'd1;
        end
    end

    // Remainder of the pointer's distance to the threshold of the first
    // issue cycle, by restoring division. The first cycle adds the delay, the
    // second the offset of 256 periods that keeps the remainder positive, and
    // four more take two quotient bits each from parallel trials.
    assign target        = {newest + 7'd12, 14'd0} - {2'b00, delay, 9'd0} - OFFSET;
    assign period_triple = {2'b00, period} + {1'b0, period, 1'b0};

    assign less_single    = {2'b00, remainder} - {2'b00, single};
    assign less_double    = {2'b00, remainder} - {1'b0, single, 1'b0};
    assign less_triple    = {2'b00, remainder} - {1'b0, triple};
    assign after_pair     = !less_triple[24] ? less_triple[22:0] :
                            !less_double[24] ? less_double[22:0] :
                            !less_single[24] ? less_single[22:0] :
                                               remainder;
    assign last_remainder = (remainder >= {8'd0, divisor}) ? remainder - {8'd0, divisor} : remainder;

    always @(posedge clk) begin
        if (reposition == 3'd1) begin
            divisor  <= period;
            single   <= {1'b0, period, 7'd0};
            triple   <= {period_triple, 7'd0};
            distance <= position - target + (SAMPLE << 1);
            base     <= target[20:9] - 12'd64;
        end else if (reposition != 3'd2) begin
            single   <= single >> 2;
            triple   <= triple >> 2;
        end
    end

    always @(posedge clk) begin
        if (reposition == 3'd2) begin
            remainder <= startup ? 23'd0 :
                         {{2{distance[20]}}, distance} - 23'd1 + {divisor, 8'd0};
        end else if (reposition != 3'd0) begin
            remainder <= after_pair;
        end
    end

endmodule
