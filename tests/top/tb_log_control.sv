// ============================================================================
// tb_log_control.sv : skew log port arbitration and sequence number bench
// ============================================================================

module tb_log_control;

    reg         clk_core = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         entry_valid = 1'b0;
    reg  [23:0] entry_data = 24'd0;
    reg         read_request = 1'b0;
    reg  [7:0]  read_address = 8'd0;
    wire        fit_guard;
    wire        read_done;
    wire [31:0] read_data;
    wire [7:0]  count;
    wire [31:0] last_entry;

    initial begin
        forever begin
            #454 clk_core = 1'b1;
            #455 clk_core = 1'b0;
        end
    end

    tsa_log_control dut (
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .entry_valid  (entry_valid),
        .entry_data   (entry_data),
        .fit_guard    (fit_guard),
        .read_request (read_request),
        .read_address (read_address),
        .read_done    (read_done),
        .read_data    (read_data),
        .count        (count),
        .last_entry   (last_entry)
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

    // cycle counter, read_done monitor and fit guard count
    integer     cycle = 0;
    integer     done_cycle = -1;
    reg  [31:0] done_data = 32'd0;
    integer     guard_count = 0;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    // last_entry as seen in each cycle
    localparam  HISTORY = 4096;
    reg  [31:0] last_history [0:HISTORY-1];

    always @(negedge clk_core) begin
        if (cycle < HISTORY) begin
            last_history[cycle] = last_entry;
        end
        if (read_done) begin
            done_cycle = cycle;
            done_data = read_data;
        end
        if (fit_guard) begin
            guard_count = guard_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic next_cycle;
        @(posedge clk_core);
        #100;
        entry_valid = 1'b0;
        read_request = 1'b0;
    endtask

    task automatic write_entry(input [23:0] data);
        entry_valid = 1'b1;
        entry_data = data;
        next_cycle();
    endtask

    // Issues an entry (offset cycles after the read request, negative for
    // before) and a read, and returns the read latency and data.
    integer     request_at = 0;

    task automatic read_against_write(input [7:0] address, input integer offset, input [23:0] data,
                                      output integer latency, output [31:0] value);
        integer request_cycle;
        integer step;
        done_cycle = -1;
        for (step = -2; step <= 2; step = step + 1) begin
            if (step == offset) begin
                entry_valid = 1'b1;
                entry_data = data;
            end
            if (step == 0) begin
                read_request = 1'b1;
                read_address = address;
                request_cycle = cycle;
                request_at = cycle;
            end
            next_cycle();
        end
        repeat (8) next_cycle();
        latency = done_cycle - request_cycle;
        value = done_data;
    endtask

    task automatic plain_read(input [7:0] address, output integer latency, output [31:0] value);
        read_against_write(address, 99, 24'd0, latency, value);
    endtask

    function automatic [31:0] last_of(input [7:0] sequence_number, input [23:0] data);
        last_of = {sequence_number, 1'b1, data[22:0]};
    endfunction

    // An entry set in cycle n is written in n+1 and stands on last_entry from
    // n+2, whatever the read port does. A read requested in cycle r takes the
    // port in r+1, so last_entry in r+2 must agree with the word it returns.
    task automatic check_last(input string group, input string what, input integer offset,
                              input [31:0] old_value, input [31:0] new_value, input [31:0] word);
        integer entry_cycle;
        entry_cycle = request_at + offset;
        check(group, {what, ", last_entry in the write's cycle"}, last_history[entry_cycle + 1], old_value);
        check(group, {what, ", last_entry after the write"}, last_history[entry_cycle + 2], new_value);
        check(group, {what, ", last_entry against the read"}, last_history[request_at + 2],
              {word[31:24], 1'b1, word[22:0]});
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer     latency;
    integer     base_latency;
    reg  [31:0] value;
    reg  [7:0]  slot;
    reg  [7:0]  fill_start;
    integer     entry;
    reg  [31:0] last_before;

    initial begin
        if (!$value$plusargs("break=%s", break_name)) begin
            break_name = "";
        end

        repeat (4) next_cycle();
        core_rst_n = 1'b1;
        next_cycle();
        check("reset", "last_entry out of reset", last_entry, 32'd0);

        // fill the whole log once, last_entry one entry behind the cycle
        // after each entry_valid
        for (entry = 0; entry < 256; entry = entry + 1) begin
            write_entry(24'hA0_0000 | entry[23:0]);
            check("sequence", $sformatf("last_entry in the cycle after entry %0d", entry), last_entry,
                  (entry == 0) ? 32'd0 : last_of(8'(entry - 1), 24'hA0_0000 | 24'(entry - 1)));
        end
        next_cycle();
        check("sequence", "last_entry after the fill", last_entry, last_of(8'd255, 24'hA0_00FF));
        fill_start = count;
        slot = count;

        // plain read of the oldest entry
        plain_read(slot, base_latency, value);
        check("read", "plain read latency", base_latency, 32'd3);
        check("read", "plain read data", value, {slot, 24'hA0_0000 | {16'd0, 8'(slot - fill_start)}});

        // write and read in the same cycle, same address: written value, one later
        slot = count;
        last_before = last_entry;
        read_against_write(slot, 0, 24'h12_3456, latency, value);
        check("collision", "same address latency", latency, base_latency + 1);
        check("collision", "same address returns written value", value, {slot, 24'h12_3456});
        check_last("collision", "same address", 0, last_before, last_of(slot, 24'h12_3456), value);

        // same cycle, other address: old contents, one cycle later
        slot = count;
        read_against_write(slot - 8'd1, 0, 24'h65_4321, latency, value);
        check("collision", "other address latency", latency, base_latency + 1);
        check("collision", "other address returns its own entry", value, {slot - 8'd1, 24'h12_3456});
        check("collision", "other address, last_entry after the write", last_history[request_at + 2],
              last_of(slot, 24'h65_4321));

        // entry a cycle before the read: no wait, written value
        slot = count;
        last_before = last_entry;
        read_against_write(slot, -1, 24'h0B_0B0B, latency, value);
        check("order", "write one cycle earlier latency", latency, base_latency);
        check("order", "write one cycle earlier data", value, {slot, 24'h0B_0B0B});
        check_last("order", "write one cycle earlier", -1, last_before, last_of(slot, 24'h0B_0B0B), value);

        // entry a cycle after the read: read goes first and sees the old entry
        slot = count;
        last_before = last_entry;
        read_against_write(slot, 1, 24'h0C_0C0C, latency, value);
        check("order", "write one cycle later latency", latency, base_latency);
        check("order", "write one cycle later returns old entry", value, {slot, 24'hA0_0000 | {16'd0, 8'(slot - fill_start)}});
        check_last("order", "write one cycle later", 1, last_before, last_of(slot, 24'h0C_0C0C),
                   last_before);
        plain_read(slot, latency, value);
        check("order", "entry then present", value, {slot, 24'h0C_0C0C});

        // sequence number advances by one and wraps
        slot = count;
        for (entry = 0; entry < 300; entry = entry + 1) begin
            write_entry(24'h00_0000);
        end
        next_cycle();
        check("sequence", "count after 300 more", {24'd0, count}, {24'd0, 8'(slot + 8'd44)});
        plain_read(8'(slot + 8'd43), latency, value);
        check("sequence", "sequence number in bits 31:24", {24'd0, value[31:24]}, {24'd0, 8'(slot + 8'd43)});
        check("sequence", "last_entry after the wrap", last_entry, last_of(8'(slot + 8'd43), 24'd0));

        // fit guard flag of an entry
        guard_count = 0;
        write_entry(24'h40_0000);
        write_entry(24'h3F_FFFF);
        write_entry(24'hC0_0000);
        repeat (3) next_cycle();
        check("fit_guard", "entries with bit 22", guard_count, 32'd2);
        check("fit_guard", "last_entry keeps the flags", last_entry, last_of(8'(count - 8'd1), 24'hC0_0000));

        // a core reset clears the count and keeps the contents
        slot = count;
        write_entry(24'h77_7777);
        core_rst_n = 1'b0;
        repeat (5) next_cycle();
        core_rst_n = 1'b1;
        next_cycle();
        check("reset", "count cleared", {24'd0, count}, 32'd0);
        check("reset", "last_entry cleared", last_entry, 32'd0);
        plain_read(slot, latency, value);
        check("reset", "entry kept", value, {slot, 24'h77_7777});
        write_entry(24'h05_0505);
        next_cycle();
        check("reset", "first entry after reset", last_entry, last_of(8'd0, 24'h05_0505));

        if (failures == 0) begin
            $display("PASS tb_log_control: %0d checks", checks);
            $finish;
        end else begin
            $display("FAIL tb_log_control: %0d of %0d checks failed", failures, checks);
            $fatal(1);
        end
    end

endmodule
