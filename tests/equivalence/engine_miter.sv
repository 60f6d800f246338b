// ============================================================================
// engine_miter.sv : tsa_est_engine against its sum_centre enable mutant
// ============================================================================

`define SAME(name) (original.name == mutant.name)

module engine_miter (
    input wire        clk,
    input wire        reset_n,
    input wire        start,
    input wire [5:0]  nominal,
    input wire        abort_now,
    input wire        grant,
    input wire        done,
    input wire [27:0] first_rdata,
    input wire [27:0] second_rdata,
    input wire [47:0] partial0,
    input wire [47:0] partial1,
    input wire [47:0] partial2,
    input wire [47:0] partial3,
    input wire [47:0] partial4
);

    wire               original_first_read;
    wire [5:0]         original_first_addr;
    wire               original_second_read;
    wire [5:0]         original_second_addr;
    wire               original_busy;
    wire               original_request;
    wire signed [5:0]  original_offset_nominal;
    wire signed [21:0] original_centre;
    wire signed [21:0] original_lower;
    wire signed [21:0] original_upper;
    wire [1:0]         original_winner;

    wire               mutant_first_read;
    wire [5:0]         mutant_first_addr;
    wire               mutant_second_read;
    wire [5:0]         mutant_second_addr;
    wire               mutant_busy;
    wire               mutant_request;
    wire signed [5:0]  mutant_offset_nominal;
    wire signed [21:0] mutant_centre;
    wire signed [21:0] mutant_lower;
    wire signed [21:0] mutant_upper;
    wire [1:0]         mutant_winner;

    tsa_est_engine original (
        .clk            (clk),
        .reset_n        (reset_n),
        .start          (start),
        .nominal        (nominal),
        .abort_now      (abort_now),
        .grant          (grant),
        .done           (done),
        .first_read     (original_first_read),
        .first_addr     (original_first_addr),
        .first_rdata    (first_rdata),
        .second_read    (original_second_read),
        .second_addr    (original_second_addr),
        .second_rdata   (second_rdata),
        .busy           (original_busy),
        .request        (original_request),
        .offset_nominal (original_offset_nominal),
        .centre         (original_centre),
        .lower          (original_lower),
        .upper          (original_upper),
        .winner         (original_winner)
    );

    tsa_est_engine_mutant mutant (
        .clk            (clk),
        .reset_n        (reset_n),
        .start          (start),
        .nominal        (nominal),
        .abort_now      (abort_now),
        .grant          (grant),
        .done           (done),
        .first_read     (mutant_first_read),
        .first_addr     (mutant_first_addr),
        .first_rdata    (first_rdata),
        .second_read    (mutant_second_read),
        .second_addr    (mutant_second_addr),
        .second_rdata   (second_rdata),
        .busy           (mutant_busy),
        .request        (mutant_request),
        .offset_nominal (mutant_offset_nominal),
        .centre         (mutant_centre),
        .lower          (mutant_lower),
        .upper          (mutant_upper),
        .winner         (mutant_winner)
    );

    // ------------------------------------------------------------------------
    // Shared products
    // ------------------------------------------------------------------------

    // The run script cuts every lag's partial register, so the product trees
    // drop out. Both copies then take the same free partials, which holds in
    // the real pair because the trees' inputs come from the read ports and
    // phase alone, and sum_centre reaches neither.
    always @(*) begin
        assume (original.u_correlator.gen_lag[0].partial == partial0);
        assume (original.u_correlator.gen_lag[1].partial == partial1);
        assume (original.u_correlator.gen_lag[2].partial == partial2);
        assume (original.u_correlator.gen_lag[3].partial == partial3);
        assume (original.u_correlator.gen_lag[4].partial == partial4);
        assume (mutant.u_correlator.gen_lag[0].partial == partial0);
        assume (mutant.u_correlator.gen_lag[1].partial == partial1);
        assume (mutant.u_correlator.gen_lag[2].partial == partial2);
        assume (mutant.u_correlator.gen_lag[3].partial == partial3);
        assume (mutant.u_correlator.gen_lag[4].partial == partial4);
    end

    // ------------------------------------------------------------------------
    // Invariant
    // ------------------------------------------------------------------------

    wire outputs_same = (original_first_read == mutant_first_read)
                      && (original_first_addr == mutant_first_addr)
                      && (original_second_read == mutant_second_read)
                      && (original_second_addr == mutant_second_addr)
                      && (original_busy == mutant_busy)
                      && (original_request == mutant_request)
                      && (original_offset_nominal == mutant_offset_nominal)
                      && (original_centre == mutant_centre)
                      && (original_lower == mutant_lower)
                      && (original_upper == mutant_upper)
                      && (original_winner == mutant_winner);

    wire sequence_same = `SAME(step) && `SAME(phase) && `SAME(clear) && `SAME(accumulate)
                      && `SAME(peak_load);

    wire sums_same = `SAME(u_correlator.sum_ends) && `SAME(u_correlator.sum_minus)
                  && `SAME(u_correlator.sum_plus);

    // sum_centre may differ outside a search, since the mutant keeps adding
    // after the last accumulate cycle. A search clears it after step 5 and
    // accumulates after steps 6 to 45 without a gap, so it matches from
    // the clear through the peak load after step 46.
    wire search_step = original_busy && (original.step >= 6'd7) && (original.step <= 6'd46);

    wire centre_same = `SAME(u_correlator.sum_centre);

    wire cleared    = !(original_busy && original.step == 6'd6) || original.clear[2];
    wire searching  = !search_step || (original.accumulate[2] && centre_same);
    wire peak_ready = !original.peak_load || centre_same;

    wire invariant = outputs_same && sequence_same && sums_same
                  && cleared && searching && peak_ready;

    // Both copies start from one arbitrary state and are reset in the first
    // cycle, which the run script leaves unchecked.
    (* keep *) wire same_state = outputs_same && sequence_same && sums_same && centre_same;

    always @(*) begin
        assert (invariant);
    end

endmodule
