// ============================================================================
// tsa_reset_sync.v : reset synchronizer with scan bypass
// ============================================================================

module tsa_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire data_in,
    input  wire scan_mode,
    output wire reset_n_out
);

    wire stage1_qn;
    wire stage2_qn;
    wire stage1_q;
    wire synced_n;

    // Asynchronous assertion, so a reset shorter than a clock period is
    // still seen. No scan flop has an asynchronous reset, so these stay
    // out of the chains and scan_mode bypasses them. The release follows
    // data_in, which is tied high where nothing else holds the reset.
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK    (clk),
        .D      (data_in),
        .RESETN (reset_n_in),
        .SETN   (1'b1),
        .QN     (stage1_qn)
    );

    assign stage1_q = ~stage1_qn;

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .CLK    (clk),
        .D      (stage1_q),
        .RESETN (reset_n_in),
        .SETN   (1'b1),
        .QN     (stage2_qn)
    );

    assign synced_n = ~stage2_qn;

    assign reset_n_out = scan_mode ? reset_n_in : synced_n;

endmodule
