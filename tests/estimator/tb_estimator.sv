// ============================================================================
// tb_estimator.sv : estimator unit testbench replaying model cases
// ============================================================================

`timescale 1ns/1ps

module tb_estimator;

    // ------------------------------------------------------------------------
    // Clock and design
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    always #0.4545 clk = ~clk;

    reg         core_rst_n = 1'b0;
    reg  [1:0]  est_start = 2'b00;
    reg  [1:0]  est_abort = 2'b00;
    reg  [5:0]  cfg_nominal0 = 6'd0;
    reg  [5:0]  cfg_nominal1 = 6'd0;
    reg  [15:0] cfg_floor = 16'd0;
    reg  [9:0]  dly_delay [0:3];

    wire [3:0]  cap_read;
    wire [5:0]  cap_addr [0:3];
    reg  [27:0] cap_rdata [0:3];
    wire [3:0]  set_load;
    wire [11:0] set_delta [0:3];
    wire [1:0]  est_busy;
    wire [1:0]  est_loaded;
    wire [1:0]  est_log_valid;
    wire [31:0] est_log_data;
    wire [3:0]  scan_out;

    tsa_estimator dut (
        .clk_core      (clk),
        .core_rst_n    (core_rst_n),
        .cap0_read     (cap_read[0]),
        .cap0_addr     (cap_addr[0]),
        .cap0_rdata    (cap_rdata[0]),
        .cap1_read     (cap_read[1]),
        .cap1_addr     (cap_addr[1]),
        .cap1_rdata    (cap_rdata[1]),
        .cap2_read     (cap_read[2]),
        .cap2_addr     (cap_addr[2]),
        .cap2_rdata    (cap_rdata[2]),
        .cap3_read     (cap_read[3]),
        .cap3_addr     (cap_addr[3]),
        .cap3_rdata    (cap_rdata[3]),
        .set0_load     (set_load[0]),
        .set0_delta    (set_delta[0]),
        .set1_load     (set_load[1]),
        .set1_delta    (set_delta[1]),
        .set2_load     (set_load[2]),
        .set2_delta    (set_delta[2]),
        .set3_load     (set_load[3]),
        .set3_delta    (set_delta[3]),
        .dly0_delay    (dly_delay[0]),
        .dly1_delay    (dly_delay[1]),
        .dly2_delay    (dly_delay[2]),
        .dly3_delay    (dly_delay[3]),
        .est_start     (est_start),
        .est_abort     (est_abort),
        .est_busy      (est_busy),
        .est_loaded    (est_loaded),
        .est_log_valid (est_log_valid),
        .est_log_data  (est_log_data),
        .cfg_nominal0  (cfg_nominal0),
        .cfg_nominal1  (cfg_nominal1),
        .cfg_floor     (cfg_floor),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (4'b0000),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Capture buffers
    // ------------------------------------------------------------------------

    // The word arrives two cycles after the read, as through the lane's port
    // register and SRAM. Any other cycle returns noise, so a read schedule
    // that is off by a cycle changes the sums.
    reg [27:0] buffer [0:3][0:63];
    reg [3:0]  read_stage;
    reg [5:0]  addr_stage [0:3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_buffer
            always @(posedge clk) begin
                read_stage[lane] <= cap_read[lane];
                addr_stage[lane] <= cap_addr[lane];
                if (read_stage[lane]) begin
                    cap_rdata[lane] <= buffer[lane][addr_stage[lane]];
                end else begin
                    cap_rdata[lane] <= $urandom() & 28'hFFFFFFF;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Case replay
    // ------------------------------------------------------------------------

    integer    file;
    integer    cycle = 0;
    integer    errors = 0;
    integer    entries = 0;
    integer    loads = 0;
    integer    bound = 0;
    integer    latency_max = 0;
    integer    reset_edges = 0;
    integer    start_cycle [0:1];
    integer    line_cycle;
    integer    count;
    integer    first_arg;
    integer    second_arg;
    integer    third_arg;
    reg        have_line;
    reg        finished = 1'b0;
    string     path;
    string     text;
    string     command;

    reg [1:0]  expect_busy = 2'b00;
    reg [1:0]  expect_valid;
    reg [1:0]  expect_loaded;
    reg [31:0] expect_data;
    reg [11:0] expect_delta [0:3];
    integer    reads_left [0:3];
    reg [5:0]  read_addr [0:3];

    task automatic next_line;
        have_line = 1'b0;
        while (!have_line && !$feof(file)) begin
            text = "";
            count = $fgets(text, file);
            if (count > 0 && text.len() > 1 && text.substr(0, 0) != "#") begin
                count = $sscanf(text, "%d %s", line_cycle, command);
                have_line = (count == 2);
            end
        end
    endtask

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("MISMATCH cycle %0d: %s", cycle, message);
        end
    endtask

    task automatic apply_line;
        first_arg = 0;
        second_arg = 0;
        third_arg = 0;
        if (command == "mem") begin
            count = $sscanf(text, "%d %s %d %d %h", line_cycle, command,
                            first_arg, second_arg, third_arg);
            buffer[first_arg][second_arg] = third_arg[27:0];
        end else if (command == "reset") begin
            count = $sscanf(text, "%d %s %d", line_cycle, command, first_arg);
            core_rst_n = first_arg[0];
        end else if (command == "nominal") begin
            count = $sscanf(text, "%d %s %d %h", line_cycle, command, first_arg, second_arg);
            if (first_arg == 0) cfg_nominal0 = second_arg[5:0];
            else cfg_nominal1 = second_arg[5:0];
        end else if (command == "floor") begin
            count = $sscanf(text, "%d %s %h", line_cycle, command, first_arg);
            cfg_floor = first_arg[15:0];
        end else if (command == "delay") begin
            count = $sscanf(text, "%d %s %d %h", line_cycle, command, first_arg, second_arg);
            if (second_arg < 0 || second_arg > 1023) begin
                fail($sformatf("lane %0d delay %0d outside 0 to 1023", first_arg, second_arg));
            end
            dly_delay[first_arg] = second_arg[9:0];
        end else if (command == "start") begin
            count = $sscanf(text, "%d %s %d", line_cycle, command, first_arg);
            est_start[first_arg] = 1'b1;
        end else if (command == "abort") begin
            count = $sscanf(text, "%d %s %d", line_cycle, command, first_arg);
            est_abort[first_arg] = 1'b1;
        end else if (command == "bound") begin
            count = $sscanf(text, "%d %s %d", line_cycle, command, first_arg);
            bound = first_arg;
        end else if (command == "expect_busy") begin
            count = $sscanf(text, "%d %s %d %d", line_cycle, command, first_arg, second_arg);
            expect_busy[first_arg] = second_arg[0];
            if (second_arg[0]) begin
                start_cycle[first_arg] = cycle - 2;
            end
        end else if (command == "expect_log") begin
            count = $sscanf(text, "%d %s %d %h", line_cycle, command, first_arg, second_arg);
            expect_valid[first_arg] = 1'b1;
            expect_data = second_arg;
        end else if (command == "expect_load") begin
            count = $sscanf(text, "%d %s %d %h %h", line_cycle, command,
                            first_arg, second_arg, third_arg);
            expect_loaded[first_arg] = 1'b1;
            expect_delta[2 * first_arg] = second_arg[11:0];
            expect_delta[2 * first_arg + 1] = third_arg[11:0];
        end else if (command == "expect_reads") begin
            count = $sscanf(text, "%d %s %d %d %h", line_cycle, command,
                            first_arg, second_arg, third_arg);
            reads_left[first_arg] = second_arg;
            read_addr[first_arg] = third_arg[5:0];
        end else if (command == "end") begin
            finished = 1'b1;
        end else begin
            fail({"unknown command ", command});
        end
    endtask

    task automatic compare;
        integer a;
        if (est_busy !== expect_busy) begin
            fail($sformatf("est_busy %b, expected %b", est_busy, expect_busy));
        end
        if (est_log_valid !== expect_valid) begin
            fail($sformatf("est_log_valid %b, expected %b", est_log_valid, expect_valid));
        end else if (expect_valid != 2'b00) begin
            entries = entries + 1;
            if (est_log_data !== expect_data) begin
                fail($sformatf("est_log_data %08h, expected %08h", est_log_data, expect_data));
            end
        end
        if (est_loaded !== expect_loaded) begin
            fail($sformatf("est_loaded %b, expected %b", est_loaded, expect_loaded));
        end
        for (a = 0; a < 2; a = a + 1) begin
            if (set_load[2 * a] !== expect_loaded[a] || set_load[2 * a + 1] !== expect_loaded[a]) begin
                fail($sformatf("set_load %b, head %0d expected %b", set_load, a, expect_loaded[a]));
            end
            if (expect_loaded[a]) begin
                loads = loads + 1;
                if (set_delta[2 * a] !== expect_delta[2 * a] || set_delta[2 * a + 1] !== expect_delta[2 * a + 1]) begin
                    fail($sformatf("head %0d set_delta %03h %03h, expected %03h %03h", a,
                                   set_delta[2 * a], set_delta[2 * a + 1],
                                   expect_delta[2 * a], expect_delta[2 * a + 1]));
                end
                if (cycle - start_cycle[a] > latency_max) begin
                    latency_max = cycle - start_cycle[a];
                end
                if (cycle - start_cycle[a] > bound) begin
                    fail($sformatf("head %0d load %0d cycles after est_start, bound %0d",
                                   a, cycle - start_cycle[a], bound));
                end
            end
        end
        for (a = 0; a < 4; a = a + 1) begin
            if (cap_read[a] !== (reads_left[a] > 0)) begin
                fail($sformatf("cap%0d_read %b, expected %b", a, cap_read[a], reads_left[a] > 0));
            end else if (reads_left[a] > 0) begin
                if (cap_addr[a] !== read_addr[a]) begin
                    fail($sformatf("cap%0d_addr %0d, expected %0d", a, cap_addr[a], read_addr[a]));
                end
                reads_left[a] = reads_left[a] - 1;
                read_addr[a] = read_addr[a] + 6'd1;
            end
        end
        if (scan_out !== 4'b0000) begin
            fail("scan_out not low");
        end
    endtask

    initial begin
        dly_delay[0] = 10'd0;
        dly_delay[1] = 10'd0;
        dly_delay[2] = 10'd0;
        dly_delay[3] = 10'd0;
        start_cycle[0] = 0;
        start_cycle[1] = 0;
        for (count = 0; count < 4; count = count + 1) begin
            reads_left[count] = 0;
            read_addr[count] = 6'd0;
        end
        if (!$value$plusargs("case=%s", path)) begin
            $display("BENCH FAIL: no +case=FILE");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("BENCH FAIL: cannot open %s", path);
            $finish;
        end
        next_line();

        // Inputs change half a cycle after the edge that starts their cycle,
        // and outputs are compared at the same point. Comparison starts once
        // two edges have seen core_rst_n low, because the registers hold
        // their start-up values until the partition's reset stage has acted.
        while (!finished) begin
            est_start = 2'b00;
            est_abort = 2'b00;
            expect_valid = 2'b00;
            expect_loaded = 2'b00;
            while (have_line && line_cycle == cycle) begin
                apply_line();
                next_line();
            end
            if (have_line && line_cycle < cycle) begin
                fail("case lines out of order");
                finished = 1'b1;
            end
            if (!have_line && !finished) begin
                fail("case ends without an end line");
                finished = 1'b1;
            end
            if (reset_edges >= 2) begin
                compare();
            end
            if (!finished) begin
                if (!core_rst_n && reset_edges < 2) begin
                    reset_edges = reset_edges + 1;
                end
                @(posedge clk);
                cycle = cycle + 1;
                @(negedge clk);
            end
        end

        $display("case %s: %0d cycles, %0d log entries, %0d loads, longest load latency %0d",
                 path, cycle, entries, loads, latency_max);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d mismatches", errors);
        end
        $finish;
    end

endmodule
