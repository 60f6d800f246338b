// ============================================================================
// packer_miter.sv : tsa_packer against its clear_q reset mutant
// ============================================================================

`define SAME(name) (original.name == mutant.name)
`define SAME_FIFO(fifo) ( \
    `SAME(fifo.slot[0]) && `SAME(fifo.slot[1]) && `SAME(fifo.slot[2]) && `SAME(fifo.slot[3]) && \
    `SAME(fifo.slot[4]) && `SAME(fifo.slot[5]) && `SAME(fifo.slot[6]) && `SAME(fifo.slot[7]) && \
    `SAME(fifo.write_pointer) && `SAME(fifo.read_pointer) && `SAME(fifo.count))

module packer_miter (
    input wire       clk_core,
    input wire       core_rst_n,
    input wire       tracking,
    input wire       est_loaded,
    input wire [7:0] slice_level,
    input wire [7:0] first_data0,
    input wire [7:0] first_data1,
    input wire [1:0] first_valid,
    input wire [2:0] first_index0,
    input wire [2:0] first_index1,
    input wire [7:0] second_data0,
    input wire [7:0] second_data1,
    input wire [1:0] second_valid,
    input wire [2:0] second_index0,
    input wire [2:0] second_index1
);

    wire [31:0] original_data;
    wire        original_valid;
    wire        original_slip;
    wire [31:0] mutant_data;
    wire        mutant_valid;
    wire        mutant_slip;

    tsa_packer original (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .tracking      (tracking),
        .est_loaded    (est_loaded),
        .slice_level   (slice_level),
        .first_data0   (first_data0),
        .first_data1   (first_data1),
        .first_valid   (first_valid),
        .first_index0  (first_index0),
        .first_index1  (first_index1),
        .second_data0  (second_data0),
        .second_data1  (second_data1),
        .second_valid  (second_valid),
        .second_index0 (second_index0),
        .second_index1 (second_index1),
        .eq_data       (original_data),
        .eq_valid      (original_valid),
        .slip          (original_slip)
    );

    tsa_packer_mutant mutant (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .tracking      (tracking),
        .est_loaded    (est_loaded),
        .slice_level   (slice_level),
        .first_data0   (first_data0),
        .first_data1   (first_data1),
        .first_valid   (first_valid),
        .first_index0  (first_index0),
        .first_index1  (first_index1),
        .second_data0  (second_data0),
        .second_data1  (second_data1),
        .second_valid  (second_valid),
        .second_index0 (second_index0),
        .second_index1 (second_index1),
        .eq_data       (mutant_data),
        .eq_valid      (mutant_valid),
        .slip          (mutant_slip)
    );

    // ------------------------------------------------------------------------
    // Reset history
    // ------------------------------------------------------------------------

    reg after_reset;
    reg after_release;

    always @(posedge clk_core) begin
        after_reset <= !core_rst_n;
        after_release <= after_reset && core_rst_n;
    end

    // ------------------------------------------------------------------------
    // Invariant
    // ------------------------------------------------------------------------

    // Every register but clear_q, clear_q2 and the FIFOs' expected index
    // matches. The two clear flags differ only in the cycle after a reset
    // edge and in the cycle after the release, and expected is read only
    // once started is set.
    wire outputs_same = (original_data == mutant_data)
                      && (original_valid == mutant_valid)
                      && (original_slip == mutant_slip);

    wire port_same = `SAME(first_valid_q) && `SAME(first_data0_q) && `SAME(first_data1_q)
                  && `SAME(first_index0_q) && `SAME(first_index1_q)
                  && `SAME(second_valid_q) && `SAME(second_data0_q) && `SAME(second_data1_q)
                  && `SAME(second_index0_q) && `SAME(second_index1_q)
                  && `SAME(loaded_history);

    wire start_same = `SAME(first_valid_q2) && `SAME(first_data0_q2) && `SAME(first_data1_q2)
                   && `SAME(first_index0_q2) && `SAME(first_index1_q2)
                   && `SAME(second_valid_q2) && `SAME(second_data0_q2) && `SAME(second_data1_q2)
                   && `SAME(second_index0_q2) && `SAME(second_index1_q2)
                   && `SAME(start_index_q2) && `SAME(started);

    wire fifo_same = `SAME_FIFO(u_first_fifo) && `SAME_FIFO(u_second_fifo);

    wire align_same = `SAME(second_shift) && `SAME(aligning) && `SAME(step_count)
                   && `SAME(sliced_valid) && `SAME(sliced_last) && `SAME(scores_done)
                   && `SAME(realign) && `SAME(upper_level) && `SAME(lower_level)
                   && `SAME(first_sliced0) && `SAME(first_sliced1)
                   && `SAME(second_sliced0) && `SAME(second_sliced1)
                   && `SAME(first_previous) && `SAME(second_previous)
                   && `SAME(score_same) && `SAME(score_ahead) && `SAME(score_behind);

    wire clear_same = `SAME(clear_q)
                   || (after_reset && original.clear_q && !mutant.clear_q);

    wire clear2_same = `SAME(clear_q2)
                    || (after_release && original.clear_q2 && !mutant.clear_q2);

    wire expected_same = !original.started
                      || (`SAME(u_first_fifo.expected) && `SAME(u_second_fifo.expected));

    wire invariant = outputs_same && port_same && start_same && fifo_same && align_same
                  && clear_same && clear2_same && expected_same;

    // Both copies start from one state, whatever it is.
    (* keep *) wire same_state = invariant && `SAME(clear_q) && `SAME(clear_q2)
                   && `SAME(u_first_fifo.expected) && `SAME(u_second_fifo.expected);

    always @(*) begin
        assert (invariant);
    end

endmodule
