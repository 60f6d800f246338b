// ============================================================================
// tsa_reset_control.v : core reset synchronizers and partition reset pipeline
// ============================================================================

module tsa_reset_control (
    input  wire clk_core,
    input  wire hclk,
    input  wire rst_core_n,
    input  wire scan_mode,
    input  wire reset_seen,
    output reg  core_rst_n,
    output wire core_open,
    output wire core_ready_hclk
);

    wire core_reset_synced_n;
    reg  core_reset_stage_n;
    wire reset_seen_core;
    wire core_left_reset;
    wire core_open_qn;
    wire core_open_q;

    // ------------------------------------------------------------------------
    // clk_core
    // ------------------------------------------------------------------------

    tsa_reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .reset_n_in  (rst_core_n),
        .data_in     (1'b1),
        .scan_mode   (scan_mode),
        .reset_n_out (core_reset_synced_n)
    );

    // Two plain stages follow the synchronizer. The last one is placed
    // centrally and buffered out to the partitions within a cycle.
    always @(posedge clk_core) begin
        core_reset_stage_n <= core_reset_synced_n;
        core_rst_n <= core_reset_stage_n;
    end

    // ------------------------------------------------------------------------
    // Core open
    // ------------------------------------------------------------------------

    tsa_sync u_reset_seen_sync (
        .clk      (clk_core),
        .data_in  (reset_seen),
        .data_out (reset_seen_core)
    );

    // The pipeline is all high only once core_rst_n has been low and has
    // risen again, since the two plain stages may still hold the level of
    // a clock that stopped before the reset.
    assign core_left_reset = core_reset_synced_n & core_reset_stage_n & core_rst_n;

    // The core side opens once it has left reset and the hclk side has
    // taken the reset with its request low. Waiting for the hclk side
    // keeps a request raised as the reset began from being armed and
    // served after the slave has answered it with ERROR. The clear comes
    // from the synchronizer, so it is asserted at once even with clk_core
    // stopped.
    DFFASRHQNx1_ASAP7_75t_R u_core_open (
        .CLK    (clk_core),
        .D      (core_open_q | (core_left_reset & reset_seen_core)),
        .RESETN (core_reset_synced_n),
        .SETN   (1'b1),
        .QN     (core_open_qn)
    );

    assign core_open_q = ~core_open_qn;

    assign core_open = scan_mode ? rst_core_n : core_open_q;

    // ------------------------------------------------------------------------
    // hclk flag
    // ------------------------------------------------------------------------

    // Asserted with rst_core_n and released only after the core side has
    // opened, so the slave never accepts a transfer while the core domain
    // is in reset, even with clk_core stopped.
    tsa_reset_sync u_core_flag_sync (
        .clk         (hclk),
        .reset_n_in  (rst_core_n),
        .data_in     (core_open_q),
        .scan_mode   (scan_mode),
        .reset_n_out (core_ready_hclk)
    );

endmodule
