// ============================================================================
// tb_registers.sv : AHB slave, bridge and register file bench
// ============================================================================

module tb_registers;

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------

    reg         clk_core = 1'b0;
    reg         hclk = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         hresetn = 1'b0;

    reg  [1:0]  rg_gate = 2'b00;
    wire [1:0]  rg_aligned;
    wire [1:0]  rg_locked;
    wire [1:0]  rg_error;
    wire [31:0] eq_act0_data;
    wire        eq_act0_valid;
    wire [31:0] eq_act1_data;
    wire        eq_act1_valid;

    reg         ahb_hsel = 1'b0;
    reg  [11:0] ahb_haddr = 12'd0;
    reg  [1:0]  ahb_htrans = 2'd0;
    reg         ahb_hwrite = 1'b0;
    reg  [2:0]  ahb_hsize = 3'd2;
    reg  [31:0] ahb_hwdata = 32'd0;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;

    reg         scan_en = 1'b0;
    reg         scan_mode = 1'b0;
    reg  [10:0] scan_in = 11'd0;
    wire [14:0] scan_out;

    integer     core_phase = 0;

    initial begin
        if (!$value$plusargs("core_phase=%d", core_phase)) begin
            core_phase = 0;
        end
        #(core_phase);
        forever begin
            #454 clk_core = 1'b1;
            #455 clk_core = 1'b0;
        end
    end

    initial begin
        forever begin
            #1250 hclk = 1'b1;
            #1250 hclk = 1'b0;
        end
    end

    // single slave, hready from hreadyout
    tsa_top dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .adc_lane0     (14'd0),
        .adc_lane1     (14'd0),
        .adc_lane2     (14'd0),
        .adc_lane3     (14'd0),
        .eq_act0_data  (eq_act0_data),
        .eq_act0_valid (eq_act0_valid),
        .eq_act1_data  (eq_act1_data),
        .eq_act1_valid (eq_act1_valid),
        .rg_gate       (rg_gate),
        .rg_aligned    (rg_aligned),
        .rg_locked     (rg_locked),
        .rg_error      (rg_error),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd3),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Checking
    // ------------------------------------------------------------------------

    // +break=NAME corrupts the first expectation of check group NAME, so the
    // run script can show that every group fails on a bad reference.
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

    initial begin
        #20_000_000;
        $display("FAIL watchdog: bench did not finish");
        $fatal(1);
    end

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------

    localparam A_ID         = 12'h000;
    localparam A_CONTROL    = 12'h004;
    localparam A_STATUS     = 12'h008;
    localparam A_ERROR      = 12'h00C;
    localparam A_NOMINAL    = 12'h010;
    localparam A_LOOP       = 12'h014;
    localparam A_SLICER     = 12'h018;
    localparam A_RATE       = 12'h01C;
    localparam A_FLOOR      = 12'h020;
    localparam A_ACQUIRE    = 12'h024;
    localparam A_LOCK       = 12'h028;
    localparam A_PHASE_ADDR = 12'h030;
    localparam A_PHASE_DATA = 12'h034;
    localparam A_LOG_COUNT  = 12'h040;
    localparam A_LAST0      = 12'h044;
    localparam A_LAST1      = 12'h048;
    localparam A_LOG0       = 12'h800;
    localparam A_LOG1       = 12'hC00;

    typedef struct {
        logic [31:0] rdata;
        bit          error;
        bit          shape_ok;
        bit          aborted;
        int          cycles;
    } result_t;

    // Called at a drive point (just after a rising hclk edge); returns at the
    // drive point after the last data-phase cycle.
    task automatic transfer(input bit write, input [11:0] address, input [31:0] wdata,
                            input [2:0] size, input [1:0] trans, output result_t result);
        bit first_error;
        result.shape_ok = 1'b1;
        result.aborted = 1'b0;
        result.error = 1'b0;
        result.cycles = 0;
        first_error = 1'b0;

        ahb_hsel = 1'b1;
        ahb_htrans = trans;
        ahb_haddr = address;
        ahb_hwrite = write;
        ahb_hsize = size;
        @(posedge hclk);
        #100;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = wdata;

        forever begin
            @(negedge hclk);
            result.cycles = result.cycles + 1;
            if (!hresetn) begin
                result.aborted = 1'b1;
                break;
            end
            if (!ahb_hreadyout) begin
                if (ahb_hresp && first_error) begin
                    result.shape_ok = 1'b0;
                end
                if (!ahb_hresp && first_error) begin
                    result.shape_ok = 1'b0;
                end
                if (ahb_hresp) begin
                    first_error = 1'b1;
                end
            end else begin
                result.error = ahb_hresp;
                if (ahb_hresp != first_error) begin
                    result.shape_ok = 1'b0;
                end
                break;
            end
            if (result.cycles > 400) begin
                $display("FAIL timeout: transfer to %h never completed", address);
                failures = failures + 1;
                break;
            end
        end

        result.rdata = ahb_hrdata;
        @(posedge hclk);
        #100;
    endtask

    task automatic write_word(input [11:0] address, input [31:0] data, output result_t result);
        transfer(1'b1, address, data, 3'd2, 2'b10, result);
    endtask

    task automatic read_word(input [11:0] address, output result_t result);
        transfer(1'b0, address, 32'h0, 3'd2, 2'b10, result);
    endtask

    // read and compare with an OKAY response
    task automatic expect_read(input string group, input string what, input [11:0] address, input [31:0] expected);
        result_t result;
        read_word(address, result);
        check(group, {what, " response"}, {31'd0, result.error}, 32'd0);
        check(group, what, result.rdata, expected);
    endtask

    task automatic expect_write(input string group, input string what, input [11:0] address, input [31:0] data);
        result_t result;
        write_word(address, data, result);
        check(group, {what, " response"}, {31'd0, result.error}, 32'd0);
    endtask

    task automatic expect_error(input string group, input string what, input bit write,
                                input [11:0] address, input [2:0] size);
        result_t result;
        transfer(write, address, 32'hFFFF_FFFF, size, 2'b10, result);
        check(group, {what, " ERROR"}, {31'd0, result.error}, 32'd1);
        check(group, {what, " two-cycle shape"}, {31'd0, result.shape_ok}, 32'd1);
    endtask

    // ------------------------------------------------------------------------
    // Resets and stimulus
    // ------------------------------------------------------------------------

    task automatic power_up;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #100;
        hresetn = 1'b1;
        rst_core_n = 1'b1;
        repeat (6) @(posedge hclk);
        #100;
    endtask

    task automatic core_pulse(input integer width);
        rst_core_n = 1'b0;
        #(width);
        rst_core_n = 1'b1;
    endtask

    task automatic log_entry(input integer head, input [23:0] data);
        @(posedge clk_core);
        #100;
        dut.u_estimator.log_data_drive = {8'd0, data};
        dut.u_estimator.log_valid_drive[head] = 1'b1;
        @(posedge clk_core);
        #100;
        dut.u_estimator.log_valid_drive = 2'b00;
    endtask

    task automatic core_cycles(input integer count);
        repeat (count) @(posedge clk_core);
        #100;
    endtask

    task automatic hclk_cycles(input integer count);
        repeat (count) @(posedge hclk);
        #100;
    endtask

    // ------------------------------------------------------------------------
    // Reset values
    // ------------------------------------------------------------------------

    task automatic test_reset_values;
        expect_read("reset_values", "ID", A_ID, 32'h5453_4101);
        expect_read("reset_values", "CONTROL", A_CONTROL, 32'h0000_0003);
        expect_read("reset_values", "STATUS", A_STATUS, 32'h0000_0000);
        expect_read("reset_values", "ERROR", A_ERROR, 32'h0000_0000);
        expect_read("reset_values", "NOMINAL", A_NOMINAL, 32'h0000_0000);
        expect_read("reset_values", "LOOP", A_LOOP, 32'h0000_0803);
        expect_read("reset_values", "SLICER", A_SLICER, 32'd96);
        expect_read("reset_values", "RATE", A_RATE, 32'd0);
        expect_read("reset_values", "FLOOR", A_FLOOR, 32'd256);
        expect_read("reset_values", "ACQUIRE", A_ACQUIRE, 32'd320);
        expect_read("reset_values", "LOCK", A_LOCK, 32'd24);
        expect_read("reset_values", "PHASE_ADDR", A_PHASE_ADDR, 32'd0);
        expect_read("reset_values", "LAST0", A_LAST0, 32'd0);
        expect_read("reset_values", "LAST1", A_LAST1, 32'd0);
        check("reset_values", "rg_error", {30'd0, rg_error}, 32'd0);
        check("reset_values", "rg_aligned", {30'd0, rg_aligned}, 32'd0);
        check("reset_values", "rg_locked", {30'd0, rg_locked}, 32'd0);
        check("reset_values", "eq valid", {30'd0, eq_act1_valid, eq_act0_valid}, 32'd0);
    endtask

    // ------------------------------------------------------------------------
    // Read and write access
    // ------------------------------------------------------------------------

    task automatic rw_pattern(input [11:0] address, input [31:0] field_mask, input string what);
        expect_write("access", what, address, 32'hFFFF_FFFF);
        expect_read("access", {what, " all ones"}, address, field_mask);
        expect_write("access", what, address, 32'hA5A5_A5A5);
        expect_read("access", {what, " A5"}, address, 32'hA5A5_A5A5 & field_mask);
        expect_write("access", what, address, 32'h5A5A_5A5A);
        expect_read("access", {what, " 5A"}, address, 32'h5A5A_5A5A & field_mask);
        expect_write("access", what, address, 32'h0000_0000);
        expect_read("access", {what, " zero"}, address, 32'h0000_0000);
    endtask

    task automatic test_access;
        rw_pattern(A_LOOP, 32'h0000_0F0F, "LOOP");
        rw_pattern(A_SLICER, 32'h0000_00FF, "SLICER");
        rw_pattern(A_RATE, 32'h0000_0FFF, "RATE");
        rw_pattern(A_FLOOR, 32'h0000_FFFF, "FLOOR");
        rw_pattern(A_ACQUIRE, 32'h0000_0FFF, "ACQUIRE");
        rw_pattern(A_LOCK, 32'h0000_00FF, "LOCK");
        rw_pattern(A_CONTROL, 32'h0000_0003, "CONTROL");

        // nominal offsets within range, then saturation
        expect_write("access", "NOMINAL", A_NOMINAL, {18'd0, 6'd29, 2'd0, 6'h23});
        expect_read("access", "NOMINAL limits", A_NOMINAL, {18'd0, 6'd29, 2'd0, 6'h23});
        expect_write("access", "NOMINAL", A_NOMINAL, {18'd0, 6'd31, 2'd0, 6'h20});
        expect_read("access", "NOMINAL saturated", A_NOMINAL, {18'd0, 6'd29, 2'd0, 6'h23});
        expect_write("access", "NOMINAL", A_NOMINAL, {18'h3FFFF, 6'h3F, 2'd3, 6'd5});
        expect_read("access", "NOMINAL -1 and 5", A_NOMINAL, {18'd0, 6'h3F, 2'd0, 6'd5});

        // read-only registers ignore writes
        expect_write("access", "ID", A_ID, 32'h0);
        expect_read("access", "ID after write", A_ID, 32'h5453_4101);
        expect_write("access", "STATUS", A_STATUS, 32'hFFFF_FFFF);
        expect_read("access", "STATUS after write", A_STATUS, 32'h0);
        expect_write("access", "LOG_COUNT", A_LOG_COUNT, 32'hFFFF_FFFF);
        expect_read("access", "LOG_COUNT after write", A_LOG_COUNT, {16'd0, dut.u_log1.count, dut.u_log0.count});
        expect_write("access", "LAST0", A_LAST0, 32'hFFFF_FFFF);
        expect_write("access", "LAST1", A_LAST1, 32'h5A5A_5A5A);
        expect_read("access", "LAST0 after write", A_LAST0, 32'h0);
        expect_read("access", "LAST1 after write", A_LAST1, 32'h0);

        // settings reach the partitions
        expect_write("access", "LOOP", A_LOOP, 32'h0000_0A05);
        expect_write("access", "SLICER", A_SLICER, 32'd77);
        expect_write("access", "RATE", A_RATE, 32'd1234);
        expect_write("access", "ACQUIRE", A_ACQUIRE, 32'd555);
        expect_write("access", "LOCK", A_LOCK, 32'd33);
        expect_write("access", "FLOOR", A_FLOOR, 32'd4321);
        check("access", "cfg_gain_p lane 3", {28'd0, dut.u_lane3.cfg_gain_p}, 32'd5);
        check("access", "cfg_gain_i lane 2", {28'd0, dut.u_lane2.cfg_gain_i}, 32'd10);
        check("access", "cfg_slice lane 1", {24'd0, dut.u_lane1.cfg_slice}, 32'd77);
        check("access", "cfg_rate lane 0", {20'd0, dut.u_lane0.cfg_rate}, 32'd1234);
        check("access", "acquire_time", {20'd0, dut.acquire_time}, 32'd555);
        check("access", "cfg_lock lane 2", {24'd0, dut.u_lane2.cfg_lock}, 32'd33);
        check("access", "cfg_floor", {16'd0, dut.u_estimator.cfg_floor}, 32'd4321);
        check("access", "cfg_nominal1", {26'd0, dut.u_estimator.cfg_nominal1}, 32'h3F);
        check("access", "cfg_nominal0", {26'd0, dut.u_estimator.cfg_nominal0}, 32'd5);
        expect_write("access", "CONTROL", A_CONTROL, 32'h3);
    endtask

    // ------------------------------------------------------------------------
    // Phase table access
    // ------------------------------------------------------------------------

    task automatic test_phase_table;
        integer lane0_writes;
        integer lane3_writes;
        lane0_writes = dut.u_lane0.write_count;
        lane3_writes = dut.u_lane3.write_count;

        expect_write("phase_table", "PHASE_ADDR", A_PHASE_ADDR, 32'hFFF6_0064);
        expect_read("phase_table", "PHASE_ADDR fields", A_PHASE_ADDR, 32'h0006_0064);

        // writes go to lanes 1 and 2 at phase 3, taps 4 and 5
        expect_write("phase_table", "PHASE_DATA", A_PHASE_DATA, 32'hFFFF_FF5A);
        expect_read("phase_table", "PHASE_ADDR advanced", A_PHASE_ADDR, 32'h0006_0065);
        expect_write("phase_table", "PHASE_DATA", A_PHASE_DATA, 32'h0000_00A5);
        expect_read("phase_table", "PHASE_ADDR next phase", A_PHASE_ADDR, 32'h0006_0080);
        check("phase_table", "lane 1 tap 4", {24'd0, dut.u_lane1.coefficient[{5'd3, 5'd4}]}, 32'h5A);
        check("phase_table", "lane 2 tap 4", {24'd0, dut.u_lane2.coefficient[{5'd3, 5'd4}]}, 32'h5A);
        check("phase_table", "lane 2 tap 5", {24'd0, dut.u_lane2.coefficient[{5'd3, 5'd5}]}, 32'hA5);
        check("phase_table", "lane 0 untouched", dut.u_lane0.write_count - lane0_writes, 32'd0);
        check("phase_table", "lane 3 untouched", dut.u_lane3.write_count - lane3_writes, 32'd0);

        // reads come from the lowest selected lane
        dut.u_lane2.coefficient[{5'd3, 5'd5}] = 8'h33;
        expect_write("phase_table", "PHASE_ADDR", A_PHASE_ADDR, 32'h0006_0064);
        expect_read("phase_table", "PHASE_DATA lane 1 tap 4", A_PHASE_DATA, 32'h0000_005A);
        expect_read("phase_table", "PHASE_DATA lane 1 tap 5", A_PHASE_DATA, 32'h0000_00A5);
        expect_read("phase_table", "PHASE_ADDR after reads", A_PHASE_ADDR, 32'h0006_0080);
        expect_write("phase_table", "PHASE_ADDR", A_PHASE_ADDR, 32'h000C_0065);
        expect_read("phase_table", "PHASE_DATA lane 2 tap 5", A_PHASE_DATA, 32'h0000_0033);

        // no lane selected: reads zero, index still moves
        expect_write("phase_table", "PHASE_ADDR", A_PHASE_ADDR, 32'h0000_03E7);
        expect_read("phase_table", "PHASE_DATA no lane", A_PHASE_DATA, 32'h0);
        expect_read("phase_table", "PHASE_ADDR wraps phase", A_PHASE_ADDR, 32'h0000_0000);

        // a tap index past the last tap moves to the next phase
        expect_write("phase_table", "PHASE_ADDR", A_PHASE_ADDR, 32'h0001_0049);
        expect_write("phase_table", "PHASE_DATA", A_PHASE_DATA, 32'h0000_0011);
        expect_read("phase_table", "PHASE_ADDR after tap 9", A_PHASE_ADDR, 32'h0001_0060);
        check("phase_table", "lane 0 tap 9", {24'd0, dut.u_lane0.coefficient[{5'd2, 5'd9}]}, 32'h11);
        expect_write("phase_table", "PHASE_ADDR", A_PHASE_ADDR, 32'h0);
    endtask

    // ------------------------------------------------------------------------
    // Error causes and write-one-to-clear
    // ------------------------------------------------------------------------

    task automatic lane_pulse(input integer lane, input bit overrun, input bit clamp);
        @(posedge clk_core);
        #100;
        case (lane)
            0: begin
                dut.u_lane0.overrun_drive = overrun;
                dut.u_lane0.clamp_drive = clamp;
            end
            1: begin
                dut.u_lane1.overrun_drive = overrun;
                dut.u_lane1.clamp_drive = clamp;
            end
            2: begin
                dut.u_lane2.overrun_drive = overrun;
                dut.u_lane2.clamp_drive = clamp;
            end
            default: begin
                dut.u_lane3.overrun_drive = overrun;
                dut.u_lane3.clamp_drive = clamp;
            end
        endcase
        @(posedge clk_core);
        #100;
        dut.u_lane0.overrun_drive = 1'b0;
        dut.u_lane0.clamp_drive = 1'b0;
        dut.u_lane1.overrun_drive = 1'b0;
        dut.u_lane1.clamp_drive = 1'b0;
        dut.u_lane2.overrun_drive = 1'b0;
        dut.u_lane2.clamp_drive = 1'b0;
        dut.u_lane3.overrun_drive = 1'b0;
        dut.u_lane3.clamp_drive = 1'b0;
    endtask

    task automatic test_w1c;
        result_t result;
        reg coincided;

        lane_pulse(1, 1'b1, 1'b0);
        lane_pulse(2, 1'b0, 1'b1);
        log_entry(1, 24'h40_0000);
        core_cycles(4);
        expect_read("w1c", "ERROR after causes", A_ERROR, 32'h0000_0601);
        check("w1c", "rg_error", {30'd0, rg_error}, 32'd3);
        expect_read("w1c", "STATUS error bits", A_STATUS, 32'h0000_0030);

        // zeros change nothing, ones clear only their bit
        expect_write("w1c", "ERROR zeros", A_ERROR, 32'h0000_0000);
        expect_read("w1c", "ERROR kept", A_ERROR, 32'h0000_0601);
        expect_write("w1c", "ERROR bit 9", A_ERROR, 32'h0000_0200);
        expect_read("w1c", "ERROR bit 9 cleared", A_ERROR, 32'h0000_0401);
        expect_write("w1c", "ERROR head 0", A_ERROR, 32'h0000_000F);
        expect_read("w1c", "ERROR head 0 cleared", A_ERROR, 32'h0000_0400);
        core_cycles(2);
        check("w1c", "rg_error head 1 only", {30'd0, rg_error}, 32'd2);
        expect_write("w1c", "ERROR all", A_ERROR, 32'hFFFF_FFFF);
        expect_read("w1c", "ERROR all cleared", A_ERROR, 32'h0);
        core_cycles(2);
        check("w1c", "rg_error cleared", {30'd0, rg_error}, 32'd0);

        // lane 0 clamp and lane 3 overrun
        lane_pulse(0, 1'b0, 1'b1);
        lane_pulse(3, 1'b1, 1'b0);
        core_cycles(3);
        expect_read("w1c", "ERROR clamp 0 overrun 3", A_ERROR, 32'h0000_0102);

        // a set in the cycle of the clear wins
        coincided = 1'b0;
        fork
            write_word(A_ERROR, 32'h0000_0102, result);
            begin
                wait (dut.u_ahb_bridge.command_start == 1'b1);
                @(negedge clk_core);
                dut.u_lane1.clamp_drive = 1'b1;
                @(negedge clk_core);
                dut.u_lane1.clamp_drive = 1'b0;
                coincided = dut.u_register_file.error_set0[1] & dut.u_register_file.error_clear0[1];
            end
        join
        check("w1c", "set and clear met in one cycle", {31'd0, coincided}, 32'd1);
        check("w1c", "clear and set in one cycle", {16'd0, dut.u_register_file.error1, 4'd0, dut.u_register_file.error0}, 32'h0000_0002);
        expect_read("w1c", "ERROR set wins", A_ERROR, 32'h0000_0002);
        expect_write("w1c", "ERROR all", A_ERROR, 32'hFFFF_FFFF);
        expect_read("w1c", "ERROR all cleared", A_ERROR, 32'h0);
    endtask

    // ------------------------------------------------------------------------
    // Unmapped addresses, sizes and idle transfers
    // ------------------------------------------------------------------------

    task automatic test_unmapped;
        expect_write("unmapped", "LOOP", A_LOOP, 32'h0000_0705);
        expect_error("unmapped", "write 0x02C", 1'b1, 12'h02C, 3'd2);
        expect_error("unmapped", "read 0x038", 1'b0, 12'h038, 3'd2);
        expect_error("unmapped", "read 0x03C", 1'b0, 12'h03C, 3'd2);
        expect_error("unmapped", "write 0x04C", 1'b1, 12'h04C, 3'd2);
        expect_error("unmapped", "read 0x04C", 1'b0, 12'h04C, 3'd2);
        expect_error("unmapped", "read 0x07C", 1'b0, 12'h07C, 3'd2);
        expect_error("unmapped", "read 0x054", 1'b0, 12'h054, 3'd2);
        expect_error("unmapped", "write 0x094", 1'b1, 12'h094, 3'd2);
        expect_error("unmapped", "read 0x414", 1'b0, 12'h414, 3'd2);
        expect_error("unmapped", "write 0x7FC", 1'b1, 12'h7FC, 3'd2);
        expect_error("unmapped", "misaligned 0x015", 1'b1, 12'h015, 3'd2);
        expect_error("unmapped", "misaligned 0x016", 1'b0, 12'h016, 3'd2);
        expect_read("unmapped", "LOOP unchanged", A_LOOP, 32'h0000_0705);
        expect_read("unmapped", "ID still served", A_ID, 32'h5453_4101);
    endtask

    task automatic test_size;
        expect_error("size", "byte write", 1'b1, A_LOOP, 3'd0);
        expect_error("size", "halfword write", 1'b1, A_LOOP, 3'd1);
        expect_error("size", "doubleword write", 1'b1, A_LOOP, 3'd3);
        expect_error("size", "byte read", 1'b0, A_ID, 3'd0);
        expect_error("size", "halfword read log", 1'b0, A_LOG0, 3'd1);
        expect_read("size", "LOOP unchanged", A_LOOP, 32'h0000_0705);
    endtask

    task automatic test_idle;
        result_t result;
        transfer(1'b1, A_LOOP, 32'h0, 3'd2, 2'b00, result);
        check("idle", "IDLE zero wait", result.cycles, 32'd1);
        check("idle", "IDLE OKAY", {31'd0, result.error}, 32'd0);
        transfer(1'b1, A_LOOP, 32'h0, 3'd2, 2'b01, result);
        check("idle", "BUSY zero wait", result.cycles, 32'd1);
        check("idle", "BUSY OKAY", {31'd0, result.error}, 32'd0);
        transfer(1'b0, 12'h02C, 32'h0, 3'd0, 2'b00, result);
        check("idle", "IDLE to unmapped OKAY", {31'd0, result.error}, 32'd0);
        expect_read("idle", "LOOP unchanged", A_LOOP, 32'h0000_0705);
    endtask

    // ------------------------------------------------------------------------
    // Skew logs
    // ------------------------------------------------------------------------

    task automatic test_logs;
        result_t result;
        reg [7:0] count0;
        reg [7:0] count1;
        count0 = dut.u_log0.count;
        count1 = dut.u_log1.count;

        log_entry(0, 24'h12_3456);
        log_entry(0, 24'h65_4321);
        log_entry(1, 24'h0A_BCDE);
        core_cycles(3);
        expect_read("log_read", "LOG_COUNT", A_LOG_COUNT, {16'd0, count1 + 8'd1, count0 + 8'd2});
        expect_read("log_read", "LOG0 first", A_LOG0 + {2'd0, count0, 2'd0}, {count0, 24'h12_3456});
        expect_read("log_read", "LOG0 second", A_LOG0 + {2'd0, count0 + 8'd1, 2'd0}, {count0 + 8'd1, 24'h65_4321});
        expect_read("log_read", "LOG1 first", A_LOG1 + {2'd0, count1, 2'd0}, {count1, 24'h0A_BCDE});
        expect_read("log_read", "LAST0", A_LAST0, {count0 + 8'd1, 24'hE5_4321});
        expect_read("log_read", "LAST1", A_LAST1, {count1, 24'h8A_BCDE});
        expect_write("log_read", "LAST0 write", A_LAST0, 32'h0);
        expect_write("log_read", "LAST1 write", A_LAST1, 32'hFFFF_FFFF);
        expect_read("log_read", "LAST0 after write", A_LAST0, {count0 + 8'd1, 24'hE5_4321});
        expect_read("log_read", "LAST1 after write", A_LAST1, {count1, 24'h8A_BCDE});

        // log windows ignore writes
        expect_write("log_read", "LOG0 write", A_LOG0 + {2'd0, count0, 2'd0}, 32'h0);
        expect_read("log_read", "LOG0 after write", A_LOG0 + {2'd0, count0, 2'd0}, {count0, 24'h12_3456});

        // counts and contents kept through a core reset
        core_pulse(20_000);
        hclk_cycles(6);
        expect_read("log_kept", "LOG_COUNT after core reset", A_LOG_COUNT, 32'd0);
        expect_read("log_kept", "LOG0 after core reset", A_LOG0 + {2'd0, count0 + 8'd1, 2'd0}, {count0 + 8'd1, 24'h65_4321});
        expect_read("log_kept", "LOOP back to default", A_LOOP, 32'h0000_0803);
        expect_read("log_kept", "LAST0 cleared by core reset", A_LAST0, 32'd0);
        expect_read("log_kept", "LAST1 cleared by core reset", A_LAST1, 32'd0);
        read_word(A_LOG1 + {2'd0, count1, 2'd0}, result);
        check("log_kept", "LOG1 after core reset", result.rdata, {count1, 24'h0A_BCDE});
    endtask

    // ------------------------------------------------------------------------
    // Core reset during a transfer
    // ------------------------------------------------------------------------

    // Writes NOMINAL and pulses rst_core_n a delay after the request rises.
    // Late pulses may meet the acknowledge. Only the response's shape is
    // checked for them.
    task automatic core_reset_in_flight(input string group, input integer delay, input integer width,
                                        input bit write, input bit in_flight);
        result_t result;
        result_t later;
        integer tries;

        fork
            transfer(write, write ? A_NOMINAL : A_LOOP, 32'h0000_0909, 3'd2, 2'b10, result);
            begin
                wait (dut.u_ahb_bridge.request == 1'b1);
                #(delay);
                core_pulse(width);
            end
        join
        if (in_flight) begin
            check(group, $sformatf("ERROR, delay %0d width %0d", delay, width), {31'd0, result.error}, 32'd1);
        end
        check(group, $sformatf("response shape, delay %0d", delay), {31'd0, result.shape_ok}, 32'd1);
        check(group, "request dropped", {31'd0, dut.u_ahb_bridge.request}, 32'd0);

        // retry until served, which must happen within a few transfers
        tries = 0;
        do begin
            read_word(A_NOMINAL, later);
            tries = tries + 1;
        end while (later.error && (tries < 8));
        check(group, "served again", {31'd0, later.error}, 32'd0);
        check(group, "write in flight lost with the reset", later.rdata, 32'd0);
        hclk_cycles(12);
        check(group, "core never took the old request", {22'd0, dut.u_register_file.nominal1, dut.u_register_file.nominal0[3:0]}, 32'd0);
    endtask

    task automatic test_core_reset;
        result_t result;
        integer delay;

        // a long reset: in flight, then a transfer during it
        core_reset_in_flight("core_reset", 300, 30_000, 1'b1, 1'b1);
        fork
            core_pulse(40_000);
            begin
                hclk_cycles(3);
                expect_error("core_reset", "read during core reset", 1'b0, A_ID, 3'd2);
                expect_error("core_reset", "write during core reset", 1'b1, A_LOOP, 3'd2);
                expect_error("core_reset", "log read during core reset", 1'b0, A_LOG0, 3'd2);
            end
        join
        hclk_cycles(6);
        expect_read("core_reset", "ID after core reset", A_ID, 32'h5453_4101);

        // two clk_core cycles, shorter than an hclk period, at several points
        for (delay = 0; delay < 2500; delay = delay + 400) begin
            core_reset_in_flight("core_pulse", delay, 1818, 1'b1, 1'b1);
        end
        core_reset_in_flight("core_pulse", 700, 1818, 1'b0, 1'b1);
        for (delay = 2500; delay < 9000; delay = delay + 150) begin
            core_reset_in_flight("core_pulse", delay, 1818, 1'b1, 1'b0);
        end
    endtask

    // The core domain leaves reset at the fifth clk_core edge after
    // rst_core_n rises. A transfer sampled before the fourth hclk edge after
    // that must end with ERROR, and one sampled twelve cycles later is served.
    time served_from = 0;

    task automatic note_release;
        served_from = 0;
        fork
            begin
                repeat (5) @(posedge clk_core);
                repeat (4) @(posedge hclk);
                served_from = $time;
            end
        join_none
    endtask

    task automatic core_reset_released;
        rst_core_n = 1'b0;
        hclk_cycles(8);
        rst_core_n = 1'b1;
        note_release();
    endtask

    // a drive point from which the next transfer is sampled twelve hclk
    // cycles after the bound
    task automatic wait_served;
        wait (served_from != 0);
        hclk_cycles(11);
    endtask

    // the first transfers after rst_core_n rises, address phase at edge n
    task automatic test_core_first_access;
        result_t result;
        integer edge_number;
        time sampled;

        for (edge_number = 1; edge_number <= 8; edge_number = edge_number + 1) begin
            core_reset_released();
            if (edge_number > 1) begin
                hclk_cycles(edge_number - 1);
            end
            sampled = $time + 2400;
            read_word(A_ACQUIRE, result);
            wait (served_from != 0);
            if (sampled < served_from) begin
                check("first_access", $sformatf("core flag still up at edge %0d", edge_number), {31'd0, result.error}, 32'd1);
            end else if (!result.error) begin
                check("first_access", $sformatf("data at edge %0d", edge_number), result.rdata, 32'd320);
            end
            hclk_cycles(4);
        end

        core_reset_released();
        wait_served();
        read_word(A_ACQUIRE, result);
        check("first_access", "served twelve cycles after the bound", {31'd0, result.error}, 32'd0);
        check("first_access", "data twelve cycles after the bound", result.rdata, 32'd320);
        hclk_cycles(4);

        // LAST cleared by the core reset
        log_entry(0, 24'h2A_AAAA);
        core_cycles(3);
        expect_read("first_access", "LAST0 before the reset", A_LAST0, {dut.u_log0.count - 8'd1, 24'hAA_AAAA});
        core_reset_released();
        wait_served();
        read_word(A_LAST0, result);
        check("first_access", "LAST0 served after the core reset", {31'd0, result.error}, 32'd0);
        check("first_access", "LAST0 after the core reset", result.rdata, 32'd0);
        hclk_cycles(4);
    endtask

    // ------------------------------------------------------------------------
    // hresetn during a write
    // ------------------------------------------------------------------------

    // stage 0: in the address phase, 1: first data cycle, then ns after the
    // request rises. The write must land whole or not at all.
    reg [31:0] last1_held = 32'd0;

    task automatic ahb_reset_in_write(input integer stage, input integer length);
        result_t result;
        result_t first;
        reg [31:0] value;

        value = 32'h0000_0080 + stage * 32'h11;
        expect_read("ahb_reset", "SLICER before", A_SLICER, 32'h0000_0042);

        // bridge back to zero first
        hclk_cycles(8);
        fork
            transfer(1'b1, A_SLICER, value, 3'd2, 2'b10, result);
            begin
                if (stage == 0) begin
                    #1000;
                end else if (stage == 1) begin
                    @(posedge hclk);
                    #100;
                end else begin
                    wait (dut.u_ahb_bridge.request == 1'b1);
                    #((stage - 1) * 1000 + 300);
                end
                hresetn = 1'b0;
                repeat (length) @(posedge hclk);
                #100;
            end
        join

        // the first cycle after hresetn, ahead of the master's own restart
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = A_SLICER;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        hresetn = 1'b1;
        check("ahb_reset", "hreadyout high after hresetn", {31'd0, ahb_hreadyout}, 32'd1);
        transfer(1'b0, A_SLICER, 32'h0, 3'd2, 2'b10, first);
        check("first_access", $sformatf("first read after hresetn, stage %0d", stage), {31'd0, first.error}, 32'd0);
        check("ahb_reset", $sformatf("SLICER whole write or none, stage %0d", stage), first.rdata, (stage == 0) ? 32'h42 : value);
        expect_read("ahb_reset", "LOOP kept", A_LOOP, 32'h0000_0704);
        expect_read("ahb_reset", "CONTROL kept", A_CONTROL, 32'h0000_0003);
        expect_read("ahb_reset", "NOMINAL kept", A_NOMINAL, 32'h0000_0A07);
        expect_read("ahb_reset", "LAST1 kept", A_LAST1, last1_held);
        expect_write("ahb_reset", "SLICER restore", A_SLICER, 32'h42);
    endtask

    task automatic test_ahb_reset;
        integer stage;
        last1_held = {dut.u_log1.count, 24'hB1_4159};
        log_entry(1, 24'h31_4159);
        expect_write("ahb_reset", "LOOP", A_LOOP, 32'h0000_0704);
        expect_write("ahb_reset", "NOMINAL", A_NOMINAL, 32'h0000_0A07);
        expect_write("ahb_reset", "SLICER", A_SLICER, 32'h42);
        for (stage = 0; stage < 7; stage = stage + 1) begin
            ahb_reset_in_write(stage, 1);
            ahb_reset_in_write(stage, 3);
        end
        check("ahb_reset", "core domain never reset", {31'd0, dut.core_rst_n}, 32'd1);
    endtask

    // ------------------------------------------------------------------------
    // Head status, sequencer and slip cause
    // ------------------------------------------------------------------------

    task automatic test_head;
        integer cycles;
        integer starts;

        dut.u_lane0.locked_drive = 1'b1;
        dut.u_lane1.locked_drive = 1'b1;
        dut.u_lane3.locked_drive = 1'b1;
        core_cycles(3);
        check("status", "rg_locked", {30'd0, rg_locked}, 32'd1);
        expect_read("status", "STATUS locked", A_STATUS, 32'h000B_0004);

        // capture to estimate takes 130 cycles from seq_capture
        starts = dut.u_estimator.start_count[0];
        @(posedge clk_core);
        #100;
        rg_gate[0] = 1'b1;
        wait (dut.u_lane0.seq_capture == 1'b1);
        cycles = 0;
        while (dut.u_estimator.est_start[0] !== 1'b1) begin
            @(posedge clk_core);
            #100;
            cycles = cycles + 1;
        end
        check("status", "seq_capture to est_start", cycles, 32'd130);
        check("status", "lane 1 seq_acquire high", {31'd0, dut.u_lane1.seq_acquire}, 32'd1);
        core_cycles(2);
        check("status", "one est_start", dut.u_estimator.start_count[0] - starts, 32'd1);

        // settings load, then the log entry moves the head to track
        @(posedge clk_core);
        #100;
        dut.u_estimator.loaded_drive = 2'b01;
        @(posedge clk_core);
        #100;
        dut.u_estimator.loaded_drive = 2'b00;
        check("status", "rg_aligned the cycle after est_loaded", {30'd0, rg_aligned}, 32'd1);
        log_entry(0, 24'h00_0010);
        core_cycles(2);
        expect_read("status", "STATUS track", A_STATUS, 32'h000B_0305);

        // only lane A delivers cells
        for (cycles = 0; cycles < 6; cycles = cycles + 1) begin
            @(posedge clk_core);
            #100;
            dut.u_lane0.valid_drive = 2'b11;
            dut.u_lane0.index0_drive = 3'(2 * cycles);
            dut.u_lane0.index1_drive = 3'(2 * cycles + 1);
        end
        @(posedge clk_core);
        #100;
        dut.u_lane0.valid_drive = 2'b00;
        core_cycles(3);
        expect_read("status", "ERROR slip", A_ERROR, 32'h0000_0008);
        expect_write("status", "ERROR clear", A_ERROR, 32'h0000_0008);

        // gate low returns to idle and drops rg_aligned
        rg_gate[0] = 1'b0;
        core_cycles(4);
        check("status", "rg_aligned after gate", {30'd0, rg_aligned}, 32'd0);
        expect_read("status", "STATUS idle", A_STATUS, 32'h000B_0004);
        dut.u_lane0.locked_drive = 1'b0;
        dut.u_lane1.locked_drive = 1'b0;
        dut.u_lane3.locked_drive = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequencer special cases
    // ------------------------------------------------------------------------

    task automatic gate(input integer head, input bit level);
        @(posedge clk_core);
        #100;
        rg_gate[head] = level;
    endtask

    task automatic test_sequencer;
        integer starts;
        integer aborts;

        // gate falls in capture: back to idle, no estimate
        starts = dut.u_estimator.start_count[1];
        gate(1, 1'b1);
        core_cycles(40);
        check("sequencer", "head 1 in capture", {30'd0, dut.u_sequencer1.state}, 32'd1);
        gate(1, 1'b0);
        core_cycles(200);
        check("sequencer", "idle after gate fell in capture", {30'd0, dut.u_sequencer1.state}, 32'd0);
        check("sequencer", "no est_start", dut.u_estimator.start_count[1] - starts, 32'd0);

        // gate rises again during the estimate: abort and a new capture
        aborts = dut.u_estimator.abort_count[1];
        gate(1, 1'b1);
        core_cycles(140);
        check("sequencer", "head 1 estimating", {30'd0, dut.u_sequencer1.state}, 32'd2);
        gate(1, 1'b0);
        core_cycles(3);
        check("sequencer", "estimate goes on with the gate low", {30'd0, dut.u_sequencer1.state}, 32'd2);
        gate(1, 1'b1);
        core_cycles(3);
        check("sequencer", "one est_abort", dut.u_estimator.abort_count[1] - aborts, 32'd1);
        check("sequencer", "capture again", {30'd0, dut.u_sequencer1.state}, 32'd1);

        // the aborted entry arrives while capturing and is ignored
        log_entry(1, 24'h20_0000);
        core_cycles(2);
        check("sequencer", "aborted entry ignored in capture", {30'd0, dut.u_sequencer1.state}, 32'd1);
        core_cycles(140);
        check("sequencer", "second est_start", dut.u_estimator.start_count[1] - starts, 32'd2);
        check("sequencer", "estimate waits for its own entry", {30'd0, dut.u_sequencer1.state}, 32'd2);

        // the entry with the gate low ends in idle
        gate(1, 1'b0);
        log_entry(1, 24'h00_0001);
        core_cycles(2);
        check("sequencer", "idle after the entry with the gate low", {30'd0, dut.u_sequencer1.state}, 32'd0);

        // a rise that meets the log entry wins
        gate(1, 1'b1);
        core_cycles(140);
        gate(1, 1'b0);
        core_cycles(3);
        aborts = dut.u_estimator.abort_count[1];
        gate(1, 1'b1);
        log_entry(1, 24'h00_0002);
        core_cycles(2);
        check("sequencer", "rise and entry together abort", dut.u_estimator.abort_count[1] - aborts, 32'd1);
        check("sequencer", "rise and entry together capture", {30'd0, dut.u_sequencer1.state}, 32'd1);
        gate(1, 1'b0);
        core_cycles(3);

        // a disabled head ignores its gate
        expect_write("sequencer", "CONTROL head 0 only", A_CONTROL, 32'h1);
        starts = dut.u_estimator.start_count[1];
        gate(1, 1'b1);
        core_cycles(10);
        check("sequencer", "disabled head stays idle", {30'd0, dut.u_sequencer1.state}, 32'd0);
        expect_write("sequencer", "CONTROL both", A_CONTROL, 32'h3);
        core_cycles(10);
        check("sequencer", "enabling under a high gate starts nothing", {30'd0, dut.u_sequencer1.state}, 32'd0);
        gate(1, 1'b0);
        core_cycles(4);
    endtask

    // ------------------------------------------------------------------------
    // Scan connections
    // ------------------------------------------------------------------------

    task automatic test_scan;
        scan_in = 11'b101_1100_0110;
        #100;
        check("scan", "outputs low with scan_mode low", {17'd0, scan_out}, 32'd0);
        scan_mode = 1'b1;
        #100;
        check("scan", "lane 0 chains and no mismatch", {17'd0, scan_out}, {17'd0, 3'b000, 4'b1100, 4'b0000, 4'b0110});
        dut.u_lane2.scan_fault = 4'b0010;
        #100;
        check("scan", "lane 2 chain 1 mismatch", {28'd0, scan_out[7:4]}, 32'b0010);
        dut.u_lane2.scan_fault = 4'b0000;
        dut.u_lane3.scan_fault = 4'b1000;
        #100;
        check("scan", "lane 3 chain 3 mismatch", {28'd0, scan_out[7:4]}, 32'b1000);
        dut.u_lane3.scan_fault = 4'b0000;
        scan_mode = 1'b0;
        scan_in = 11'd0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("break=%s", break_name)) begin
            break_name = "";
        end

        power_up();
        test_reset_values();
        test_access();
        test_phase_table();
        test_w1c();
        test_unmapped();
        test_size();
        test_idle();
        test_logs();
        test_core_reset();
        test_core_first_access();
        test_ahb_reset();
        test_head();
        test_sequencer();
        test_scan();

        if (failures == 0) begin
            $display("PASS tb_registers: %0d checks, core phase %0d ps", checks, core_phase);
            $finish;
        end else begin
            $display("FAIL tb_registers: %0d of %0d checks failed", failures, checks);
            $fatal(1);
        end
    end

endmodule
