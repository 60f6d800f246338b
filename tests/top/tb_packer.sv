// ============================================================================
// tb_packer.sv : packer pairing and start alignment bench
// ============================================================================

module tb_packer;

    reg         clk_core = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         tracking = 1'b0;
    reg         est_loaded = 1'b0;
    reg  [7:0]  slice_level = 8'd96;

    reg  [7:0]  first_data0 = 8'd0;
    reg  [7:0]  first_data1 = 8'd0;
    reg  [1:0]  first_valid = 2'd0;
    reg  [2:0]  first_index0 = 3'd0;
    reg  [2:0]  first_index1 = 3'd0;
    reg  [7:0]  second_data0 = 8'd0;
    reg  [7:0]  second_data1 = 8'd0;
    reg  [1:0]  second_valid = 2'd0;
    reg  [2:0]  second_index0 = 3'd0;
    reg  [2:0]  second_index1 = 3'd0;

    wire [31:0] eq_data;
    wire        eq_valid;
    wire        slip;

    initial begin
        forever begin
            #454 clk_core = 1'b1;
            #455 clk_core = 1'b0;
        end
    end

    tsa_packer dut (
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
        .eq_data       (eq_data),
        .eq_valid      (eq_valid),
        .slip          (slip)
    );

    // ------------------------------------------------------------------------
    // Checking
    // ------------------------------------------------------------------------

    string      break_name = "";
    string      broken_done = "";
    integer     failures = 0;
    integer     checks = 0;

    task automatic check(input string group, input string what, input [31:0] got, input [31:0] expected);
        reg [31:0] want;
        want = expected;
        if ((break_name == group) && (broken_done != group)) begin
            want = want ^ 32'h1;
            broken_done = group;
        end
        checks = checks + 1;
        if (got !== want) begin
            failures = failures + 1;
            $display("FAIL %s: %s: got %h, expected %h", group, what, got, want);
        end
    endtask

    // ------------------------------------------------------------------------
    // Cell values
    // ------------------------------------------------------------------------

    // Every cell carries a PR1 level (-1, 0 or +1 times the slicer level)
    // plus a tag of -16 to +15, small enough to leave its decision alone.
    // The tag holds the reader in bit 0 and the cell number modulo 16 above.
    localparam integer CELLS = 4096;

    integer     cell_level [0:CELLS-1];
    integer     level_lsb = 96;
    reg  [31:0] random_state = 32'h2545_F491;

    function automatic integer random_bit;
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state[7] ? 1 : -1;
    endfunction

    // 2T preamble (bits ++--) or random bits, as PR1 levels
    task automatic fill_levels(input bit preamble);
        integer bit_now;
        integer bit_before;
        bit_before = 1;
        for (integer k = 0; k < CELLS; k = k + 1) begin
            if (preamble) begin
                bit_now = ((k % 4) < 2) ? 1 : -1;
            end else begin
                bit_now = random_bit();
            end
            cell_level[k] = (bit_now + bit_before) / 2;
            bit_before = bit_now;
        end
    endtask

    function automatic [7:0] cell_value(input integer number, input integer reader);
        return 8'(cell_level[number % CELLS] * level_lsb + 2 * (number % 16) + reader - 16);
    endfunction

    function automatic integer cell_tag(input [7:0] value);
        integer signed_value;
        integer level;
        signed_value = $signed(value);
        level = (signed_value > level_lsb / 2) ? 1 : ((signed_value < -(level_lsb / 2)) ? -1 : 0);
        return signed_value - level * level_lsb + 16;
    endfunction

    // ------------------------------------------------------------------------
    // Word monitor
    // ------------------------------------------------------------------------

    // A word is well formed when both readers carry the same cell in each
    // half and the halves are consecutive cells. Cell numbers are modulo 16.
    integer     edge_count = 0;
    integer     words = 0;
    integer     first_cell = -1;
    integer     last_cell = -1;
    integer     bad_pairs = 0;
    integer     gaps = 0;
    integer     slips = 0;
    integer     most_cells = 0;
    integer     first_word_edge = -1;
    integer     first_cell_edge = -1;
    integer     tag_a0;
    integer     tag_b0;
    integer     tag_a1;
    integer     tag_b1;

    always @(posedge clk_core) begin
        edge_count <= edge_count + 1;
    end

    always @(negedge clk_core) begin
        if (eq_valid) begin
            tag_a0 = cell_tag(eq_data[7:0]);
            tag_b0 = cell_tag(eq_data[15:8]);
            tag_a1 = cell_tag(eq_data[23:16]);
            tag_b1 = cell_tag(eq_data[31:24]);
            if ((tag_a0 % 2 != 0) || (tag_b0 % 2 != 1) || (tag_a1 % 2 != 0) || (tag_b1 % 2 != 1)) begin
                bad_pairs = bad_pairs + 1;
            end
            if (((tag_a0 / 2) != (tag_b0 / 2)) || ((tag_a1 / 2) != (tag_b1 / 2))) begin
                bad_pairs = bad_pairs + 1;
            end
            if ((tag_a1 / 2) != ((tag_a0 / 2 + 1) % 16)) begin
                bad_pairs = bad_pairs + 1;
            end
            if ((last_cell >= 0) && ((tag_a0 / 2) != ((last_cell + 1) % 16))) begin
                gaps = gaps + 1;
            end
            if (first_cell < 0) begin
                first_cell = tag_a0 / 2;
                first_word_edge = edge_count;
            end
            last_cell = tag_a1 / 2;
            words = words + 1;
        end
        // occupancy limit of the FIFOs
        if (!dut.clear) begin
            if (dut.first_count > most_cells) begin
                most_cells = dut.first_count;
            end
            if (dut.second_count > most_cells) begin
                most_cells = dut.second_count;
            end
        end
        // a word leaving with the slip pulse still belongs to the old run
        if (slip) begin
            slips = slips + 1;
            last_cell = -1;
        end
    end

    task automatic clear_monitor;
        words = 0;
        first_cell = -1;
        last_cell = -1;
        bad_pairs = 0;
        gaps = 0;
        slips = 0;
        first_word_edge = -1;
        first_cell_edge = -1;
    endtask

    // ------------------------------------------------------------------------
    // Lane models
    // ------------------------------------------------------------------------

    // first_next and second_next count cells of the channel. The second
    // lane numbers cell k as k + second_numbering, which is 0 when the two
    // lanes started their numbering on the same cell.
    integer     first_next = 0;
    integer     second_next = 0;
    integer     second_numbering = 0;

    // One cycle of output: each lane releases its next count cells. skip
    // drops that many cells of a lane first, counted but not delivered.
    task automatic emit(input integer first_count, input integer second_count,
                        input integer first_skip, input integer second_skip);
        first_next = first_next + first_skip;
        second_next = second_next + second_skip;
        first_valid = (first_count == 2) ? 2'b11 : ((first_count == 1) ? 2'b01 : 2'b00);
        first_data0 = cell_value(first_next, 0);
        first_data1 = cell_value(first_next + 1, 0);
        first_index0 = 3'(first_next);
        first_index1 = 3'(first_next + 1);
        first_next = first_next + first_count;
        second_valid = (second_count == 2) ? 2'b11 : ((second_count == 1) ? 2'b01 : 2'b00);
        second_data0 = cell_value(second_next, 1);
        second_data1 = cell_value(second_next + 1, 1);
        second_index0 = 3'(second_next + second_numbering);
        second_index1 = 3'(second_next + second_numbering + 1);
        second_next = second_next + second_count;
        if ((first_cell_edge < 0) && ((first_count + second_count) > 0)) begin
            first_cell_edge = edge_count + 1;
        end
        @(posedge clk_core);
        #100;
        first_valid = 2'b00;
        second_valid = 2'b00;
    endtask

    task automatic idle(input integer cycles);
        repeat (cycles) emit(0, 0, 0, 0);
    endtask

    // the head enters track with both lanes at cell start
    task automatic restart(input integer first_start, input integer second_start);
        tracking = 1'b0;
        idle(3);
        tracking = 1'b1;
        idle(2);
        clear_monitor();
        first_next = first_start;
        second_next = second_start;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Words held back after a load or a track entry: 16 scored, 2 dropped
    // while the result is pending
    localparam integer HELD = 18;

    integer     cycle;
    integer     data_kind;
    integer     words_before;
    integer     released_cell;
    string      kind_name;

    initial begin
        if (!$value$plusargs("break=%s", break_name)) begin
            break_name = "";
        end
        fill_levels(1'b1);

        idle(4);
        core_rst_n = 1'b1;
        idle(2);

        // no output outside track
        first_next = 0;
        second_next = 0;
        repeat (10) emit(2, 2, 0, 0);
        idle(4);
        check("idle", "no words outside track", words, 32'd0);

        // both lanes start in one cycle
        restart(5, 5);
        repeat (20 + HELD) emit(2, 2, 0, 0);
        idle(6);
        check("same_cycle", "words", words, 32'd20);
        check("same_cycle", "first cell", first_cell, (5 + 2 * HELD) % 16);
        check("same_cycle", "pairs", bad_pairs, 32'd0);
        check("same_cycle", "gaps", gaps, 32'd0);
        check("same_cycle", "slips", slips, 32'd0);

        // the second lane's first cell comes one cycle after the first's
        restart(5, 5);
        emit(2, 0, 0, 0);
        repeat (19 + HELD) emit(2, 2, 0, 0);
        emit(0, 2, 0, 0);
        idle(6);
        check("late_second", "words", words, 32'd20);
        check("late_second", "first cell paired by index", first_cell, (5 + 2 * HELD) % 16);
        check("late_second", "pairs", bad_pairs, 32'd0);
        check("late_second", "gaps", gaps, 32'd0);
        check("late_second", "slips", slips, 32'd0);

        // and the other way round
        restart(6, 6);
        emit(0, 2, 0, 0);
        repeat (19 + HELD) emit(2, 2, 0, 0);
        emit(2, 0, 0, 0);
        idle(6);
        check("late_first", "words", words, 32'd20);
        check("late_first", "first cell paired by index", first_cell, (6 + 2 * HELD) % 16);
        check("late_first", "pairs", bad_pairs, 32'd0);
        check("late_first", "slips", slips, 32'd0);

        // the second lane's first visible cell is one later: start there
        restart(5, 6);
        repeat (20 + HELD) emit(2, 2, 0, 0);
        idle(6);
        check("later_start", "first cell", first_cell, (6 + 2 * HELD) % 16);
        check("later_start", "words", words, 32'd19);
        check("later_start", "pairs", bad_pairs, 32'd0);
        check("later_start", "gaps", gaps, 32'd0);

        // one-cell cycles below the sample rate, a cycle apart in the two lanes
        restart(3, 3);
        for (cycle = 0; cycle < 60 + HELD; cycle = cycle + 1) begin
            emit(((cycle % 25) == 10) ? 1 : 2, ((cycle % 25) == 11) ? 1 : 2, 0, 0);
        end
        idle(6);
        check("slow_rate", "pairs", bad_pairs, 32'd0);
        check("slow_rate", "gaps", gaps, 32'd0);
        check("slow_rate", "slips", slips, 32'd0);
        check("slow_rate", "words", words, 32'd58);

        // a lead of three cells is a slip, two are not
        restart(0, 0);
        emit(2, 0, 0, 0);
        emit(1, 0, 0, 0);
        repeat (10 + HELD) emit(2, 2, 0, 0);
        idle(6);
        check("threshold", "lead of 3 slips", {31'd0, (slips > 0)}, 32'd1);
        check("threshold", "pairs", bad_pairs, 32'd0);
        restart(0, 0);
        emit(2, 0, 0, 0);
        repeat (10 + HELD) emit(2, 2, 0, 0);
        emit(0, 2, 0, 0);
        idle(6);
        check("threshold", "difference of 2 does not", slips, 32'd0);
        check("threshold", "words at a difference of 2", words, 32'd11);

        // both lanes drop the same cell: a slip, then the stream resumes
        // without a new alignment
        restart(0, 0);
        repeat (5 + HELD) emit(2, 2, 0, 0);
        emit(1, 1, 1, 1);
        repeat (10) emit(2, 2, 0, 0);
        idle(6);
        check("gap", "common drop slips once", slips, 32'd1);
        check("gap", "pairs", bad_pairs, 32'd0);
        check("gap", "stream resumes", {31'd0, (words > 12)}, 32'd1);

        // a cell dropped by the second lane ends in a slip and a realignment
        restart(0, 0);
        repeat (10 + HELD) emit(2, 2, 0, 0);
        emit(2, 1, 0, 1);
        repeat (20) emit(2, 2, 0, 0);
        idle(6);
        check("slip", "one slip", slips, 32'd1);
        check("slip", "pairs before and after", bad_pairs, 32'd0);
        check("slip", "no gap within a run", gaps, 32'd0);
        check("slip", "realigned output resumes", {31'd0, (words > 20)}, 32'd1);

        // a settings load clears both FIFOs and numbering starts again
        restart(0, 0);
        repeat (10 + HELD) emit(2, 2, 0, 0);
        est_loaded = 1'b1;
        emit(2, 2, 0, 0);
        est_loaded = 1'b0;
        idle(4);
        clear_monitor();
        first_next = 4;
        second_next = 4;
        emit(0, 2, 0, 0);
        repeat (15 + HELD) emit(2, 2, 0, 0);
        emit(2, 0, 0, 0);
        idle(6);
        check("load", "first cell after load", first_cell, (4 + 2 * HELD) % 16);
        check("load", "words after load", words, 32'd16);
        check("load", "pairs", bad_pairs, 32'd0);
        check("load", "slips", slips, 32'd0);

        // leaving track stops the stream
        tracking = 1'b0;
        idle(2);
        clear_monitor();
        repeat (6) emit(2, 2, 0, 0);
        idle(3);
        check("idle", "no words after track", words, 32'd0);

        // --------------------------------------------------------------------
        // Start alignment, on the preamble and on random PR1 data
        // --------------------------------------------------------------------

        for (data_kind = 0; data_kind < 2; data_kind = data_kind + 1) begin
            fill_levels(data_kind == 0);
            kind_name = (data_kind == 0) ? "preamble" : "random";

            // numbering alike: nothing moves, the first word leaves 18
            // cycles later than the four-cycle path
            second_numbering = 0;
            restart(8, 8);
            repeat (40) emit(2, 2, 0, 0);
            idle(6);
            check("align_same", {kind_name, ": words"}, words, 32'd40 - HELD);
            check("align_same", {kind_name, ": first cell"}, first_cell, (8 + 2 * HELD) % 16);
            check("align_same", {kind_name, ": first word latency"},
                  first_word_edge - first_cell_edge, 32'd21);
            check("align_same", {kind_name, ": pairs"}, bad_pairs, 32'd0);
            check("align_same", {kind_name, ": gaps"}, gaps, 32'd0);
            check("align_same", {kind_name, ": slips"}, slips, 32'd0);

            // the second lane numbers every cell one higher than the first
            second_numbering = 1;
            restart(8, 8);
            repeat (40) emit(2, 2, 0, 0);
            idle(6);
            check("align_ahead", {kind_name, ": words"}, words, 32'd40 - HELD - 3);
            check("align_ahead", {kind_name, ": first word latency"},
                  first_word_edge - first_cell_edge, 32'd24);
            check("align_ahead", {kind_name, ": pairs"}, bad_pairs, 32'd0);
            check("align_ahead", {kind_name, ": gaps"}, gaps, 32'd0);
            check("align_ahead", {kind_name, ": slips"}, slips, 32'd0);

            // one lower, with one-cell cycles a cycle apart while scoring
            second_numbering = -1;
            restart(8, 8);
            for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
                emit((cycle == 6) ? 1 : 2, (cycle == 7) ? 1 : 2, 0, 0);
            end
            idle(6);
            check("align_behind", {kind_name, ": words"}, words, 32'd40 - HELD - 3);
            check("align_behind", {kind_name, ": pairs"}, bad_pairs, 32'd0);
            check("align_behind", {kind_name, ": gaps"}, gaps, 32'd0);
            check("align_behind", {kind_name, ": slips"}, slips, 32'd0);
        end

        // A shift found once is kept through a slip and dropped at the next
        // load, after which the lanes' numbering is taken as it comes
        second_numbering = 1;
        restart(0, 0);
        repeat (30) emit(2, 2, 0, 0);
        emit(2, 1, 0, 1);
        words_before = words;
        repeat (20) emit(2, 2, 0, 0);
        idle(6);
        check("align_keep", "one slip", slips, 32'd1);
        check("align_keep", "words after the slip", {31'd0, (words - words_before > 14)}, 32'd1);
        check("align_keep", "pairs", bad_pairs, 32'd0);
        second_numbering = 0;
        est_loaded = 1'b1;
        emit(2, 2, 0, 0);
        est_loaded = 1'b0;
        idle(4);
        clear_monitor();
        first_next = 0;
        second_next = 0;
        repeat (40) emit(2, 2, 0, 0);
        idle(6);
        check("align_keep", "words after the load", words, 32'd40 - HELD);
        check("align_keep", "pairs after the load", bad_pairs, 32'd0);

        // a smaller slicer level scales the decision thresholds with it
        slice_level = 8'd64;
        level_lsb = 64;
        second_numbering = -1;
        restart(8, 8);
        repeat (40) emit(2, 2, 0, 0);
        idle(6);
        check("align_level", "words", words, 32'd40 - HELD - 3);
        check("align_level", "pairs", bad_pairs, 32'd0);
        check("align_level", "slips", slips, 32'd0);
        slice_level = 8'd96;
        level_lsb = 96;
        second_numbering = 0;

        // --------------------------------------------------------------------
        // Core reset in mid-traffic
        // --------------------------------------------------------------------

        // The reset comes with a shift in use and cells arriving throughout.
        // Cells sampled in reset are dropped, and those of the first cycle
        // after it start a new alignment with the lanes' own numbering.
        second_numbering = 1;
        restart(0, 0);
        repeat (30) emit(2, 2, 0, 0);

        core_rst_n = 1'b0;
        emit(2, 2, 0, 0);
        clear_monitor();
        repeat (2) emit(2, 2, 0, 0);
        check("reset_release", "no words in reset", words, 32'd0);

        core_rst_n = 1'b1;
        second_numbering = 0;
        clear_monitor();
        released_cell = first_next;
        repeat (40) emit(2, 2, 0, 0);
        idle(6);
        check("reset_release", "first cell after release", first_cell, (released_cell + 2 * HELD) % 16);
        check("reset_release", "words after release", words, 32'd40 - HELD);
        check("reset_release", "first word latency", first_word_edge - first_cell_edge, 32'd21);
        check("reset_release", "pairs", bad_pairs, 32'd0);
        check("reset_release", "gaps", gaps, 32'd0);
        check("reset_release", "slips", slips, 32'd0);

        check("occupancy", "at most five cells outside a clear", {31'd0, (most_cells <= 5)}, 32'd1);

        if (failures == 0) begin
            $display("PASS tb_packer: %0d checks", checks);
            $finish;
        end else begin
            $display("FAIL tb_packer: %0d of %0d checks failed", failures, checks);
            $fatal(1);
        end
    end

endmodule
