// ============================================================================
// history_checks.sv : lane properties for the detector history proof
// ============================================================================

module history_checks (
    input wire        clk,
    input wire        reset_n,
    input wire        flush,
    input wire        clear,
    input wire        halted,
    input wire        behind,
    input wire        backlog,
    input wire [1:0]  issued,
    input wire [20:0] readiness0,
    input wire [1:0]  slot_valid,
    input wire [1:0]  issue_valid,
    input wire [1:0]  product_valid,
    input wire [1:0]  tree_valid,
    input wire [1:0]  cell_valid,
    input wire        history_valid,
    input wire        follows0
);

    // ------------------------------------------------------------------------
    // Start and ghost state
    // ------------------------------------------------------------------------

    // The first state of every trace holds the registered reset, so the
    // checks start from a state that the reset has acted on
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (!reset_n);
        end
    end

    // live: a cell has been issued since the last reset or flush
    reg live;
    reg idle;

    wire [20:0] lowered = readiness0 - 21'd2048;

    always @(posedge clk) begin
        live <= reset_n && !flush && (live || issued[0]);
        idle <= (cell_valid == 2'b00);
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (started) begin
            // Nothing in flight and no predecessor before the first cell
            if (!live) begin
                quiet: assert (slot_valid == 2'b00 && issue_valid == 2'b00 &&
                               product_valid == 2'b00 && tree_valid == 2'b00 &&
                               cell_valid == 2'b00 && !history_valid && !backlog);
            end

            // Once issue has begun, every cycle that is not halted issues
            // slot 0: the next cell is ready within 8 samples, or it is
            // behind and the backlog leaves
            if (live && !halted && !behind) begin
                ready: assert (readiness0[20:18] == 3'b111);
            end
            if (live && !halted && behind) begin
                behind_backlog: assert (backlog);
            end

            // Every cycle that is not halted or behind is ready, also before
            // the first issue, and stays ready 2048 lower. Bit 11 of the
            // loop's negative_limit reaches nothing but readiness0, which it
            // can only lower by 2048, and ready0 is read only in these
            // cycles, so a negative_limit[11] stuck at 0 changes no output.
            if (!halted && !behind) begin
                ready_margin: assert (readiness0[20:18] == 3'b111 && lowered[20]);
            end

            // A detector cycle without cells has no predecessor
            if (reset_n && !clear && cell_valid == 2'b00) begin
                idle_without_history: assert (!history_valid);
            end

            // history_decision is never read in the cycle after one
            // without cells
            if (reset_n && !clear && cell_valid[0] && follows0) begin
                paired_after_cell: assert (!idle);
            end
        end
    end

endmodule

bind tsa_lane history_checks u_history_checks (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .flush         (flush),
    .clear         (u_detector.clear),
    .halted        (u_phase.halted),
    .behind        (u_phase.behind),
    .backlog       (u_phase.backlog),
    .issued        (u_phase.issued),
    .readiness0    (u_phase.readiness0),
    .slot_valid    (slot_valid),
    .issue_valid   (u_interpolator.issue_valid),
    .product_valid (u_interpolator.product_valid),
    .tree_valid    (u_interpolator.tree_valid),
    .cell_valid    (cell_valid),
    .history_valid (u_detector.history_valid),
    .follows0      (u_detector.follows0)
);
