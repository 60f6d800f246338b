// ============================================================================
// spare_unchained.v : lane chains with a tied spare flop out of them (passes)
// ============================================================================

module tsa_lane (clk_core, scan_en, scan_mode, sample, scan_in, scan_out);
    input        clk_core;
    input        scan_en;
    input        scan_mode;
    input  [3:0] sample;
    input  [3:0] scan_in;
    output [3:0] scan_out;

    wire clock;
    wire clock_gated;
    wire [3:0] chain_end;
    wire q0_0, q0_1, q0_2, q0_3;
    wire q1_0, q1_1, q1_2;
    wire q2_0, q2_1, q2_2, q2_buffered;
    wire q3_0, q3_1, q3_inverted;
    wire spare_low, spare_high, spare_open;

    // Clock tree
    BUFx4_ASAP7_75t_R clock_buffer (.A(clk_core), .Y(clock));
    ICGx1_ASAP7_75t_R clock_gate (.CLK(clock), .ENA(1'b0), .SE(scan_en), .GCLK(clock_gated));

    // Chain 0, two falling-edge flops ahead of two rising-edge ones
    SDFLx1_ASAP7_75t_R flop0_0 (.CLK(clock), .D(sample[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
    SDFLx2_ASAP7_75t_L flop0_1 (.CLK(clock_gated), .D(sample[1]), .SE(scan_en), .SI(q0_0), .QN(q0_1));
    SDFHx1_ASAP7_75t_R flop0_2 (.CLK(clock), .D(sample[2]), .SE(scan_en), .SI(q0_1), .QN(q0_2));
    SDFHx1_ASAP7_75t_L flop0_3 (.CLK(clock_gated), .D(sample[3]), .SE(scan_en), .SI(q0_2), .QN(q0_3));
    AND2x2_ASAP7_75t_R scan_gate0 (.A(q0_3), .B(scan_mode), .Y(scan_out[0]));

    // Chain 1, one falling-edge flop leading
    SDFLx1_ASAP7_75t_SL flop1_0 (.CLK(clock), .D(sample[0]), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
    SDFHx1_ASAP7_75t_R flop1_1 (.CLK(clock), .D(sample[1]), .SE(scan_en), .SI(q1_0), .QN(q1_1));
    SDFHx2_ASAP7_75t_R flop1_2 (.CLK(clock), .D(sample[2]), .SE(scan_en), .SI(q1_1), .QN(q1_2));
    AND2x2_ASAP7_75t_R scan_gate1 (.A(q1_2), .B(scan_mode), .Y(scan_out[1]));

    // Chain 2, rising-edge flops only
    SDFHx1_ASAP7_75t_R flop2_0 (.CLK(clock), .D(sample[0]), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
    SDFHx1_ASAP7_75t_R flop2_1 (.CLK(clock), .D(sample[1]), .SE(scan_en), .SI(q2_0), .QN(q2_1));
    SDFHx1_ASAP7_75t_R flop2_2 (.CLK(clock), .D(sample[2]), .SE(scan_en), .SI(q2_1), .QN(q2_2));
    BUFx2_ASAP7_75t_R chain_buffer2 (.A(q2_2), .Y(q2_buffered));
    AND2x2_ASAP7_75t_R scan_gate2 (.A(scan_mode), .B(q2_buffered), .Y(scan_out[2]));

    // Chain 3, falling-edge flops only, with an inverter between them
    SDFLx1_ASAP7_75t_R flop3_0 (.CLK(clock), .D(sample[0]), .SE(scan_en), .SI(scan_in[3]), .QN(q3_0));
    INVx1_ASAP7_75t_R chain_inverter3 (.A(q3_0), .Y(q3_inverted));
    SDFLx1_ASAP7_75t_R flop3_1 (.CLK(clock), .D(sample[1]), .SE(scan_en), .SI(q3_inverted), .QN(q3_1));
    AND2x2_ASAP7_75t_R scan_gate3 (.A(q3_1), .B(scan_mode), .Y(scan_out[3]));

    // A spare flop out of the chains: clock, scan enable and data held by its
    // cluster's tie cells, output left open
    TIELOx1_ASAP7_75t_R spare_c0_tielo (.L(spare_low));
    TIEHIx1_ASAP7_75t_R spare_c0_tiehi (.H(spare_high));
    SDFHx1_ASAP7_75t_R spare_c0_flop0 (.CLK(spare_low), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN(spare_open));
endmodule
