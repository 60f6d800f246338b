// ============================================================================
// tb_lane.sv : tsa_lane unit testbench against the reference model
// ============================================================================

`timescale 1ns / 1ps

module tb_lane;

    localparam MAX_CYCLES   = 4096;
    localparam INPUT_BITS   = 94;
    localparam OUTPUT_BITS  = 77;

    reg clk_core = 1'b0;

    always #0.4545 clk_core = ~clk_core;

    // ------------------------------------------------------------------------
    // Stimulus, shared by the lane under test and its twin
    // ------------------------------------------------------------------------

    reg [INPUT_BITS-1:0] stimulus;
    reg [13:0]           adc_sample;
    reg [13:0]           twin_sample;

    wire        core_rst_n;
    wire [13:0] vector_sample;
    wire        seq_capture;
    wire        seq_acquire;
    wire        cap_read;
    wire [5:0]  cap_addr;
    wire        set_load;
    wire [11:0] set_delta;
    wire        cfg_select;
    wire        cfg_write;
    wire        cfg_read;
    wire [9:0]  cfg_index;
    wire [7:0]  cfg_wdata;
    wire [3:0]  cfg_gain_p;
    wire [3:0]  cfg_gain_i;
    wire [7:0]  cfg_slice;
    wire [11:0] cfg_rate;
    wire [7:0]  cfg_lock;

    assign {core_rst_n, vector_sample, seq_capture, seq_acquire, cap_read, cap_addr,
            set_load, set_delta, cfg_select, cfg_write, cfg_read, cfg_index,
            cfg_wdata, cfg_gain_p, cfg_gain_i, cfg_slice, cfg_rate, cfg_lock} = stimulus;

    wire [27:0] cap_rdata;
    wire [7:0]  out_data0;
    wire [7:0]  out_data1;
    wire [1:0]  out_valid;
    wire [2:0]  out_index0;
    wire [2:0]  out_index1;
    wire [9:0]  out_delay;
    wire        out_locked;
    wire        out_overrun;
    wire        out_clamp;
    wire [7:0]  cfg_rdata;
    wire [3:0]  scan_out;

    wire [OUTPUT_BITS-1:0] observed = {cap_rdata, out_data0, out_data1, out_valid,
                                       out_index0, out_index1, out_delay, out_locked,
                                       out_overrun, out_clamp, cfg_rdata, scan_out};

    tsa_lane dut (
        .clk_core    (clk_core),
        .core_rst_n  (core_rst_n),
        .adc_sample  (adc_sample),
        .seq_capture (seq_capture),
        .seq_acquire (seq_acquire),
        .cap_read    (cap_read),
        .cap_addr    (cap_addr),
        .cap_rdata   (cap_rdata),
        .set_load    (set_load),
        .set_delta   (set_delta),
        .out_data0   (out_data0),
        .out_data1   (out_data1),
        .out_valid   (out_valid),
        .out_index0  (out_index0),
        .out_index1  (out_index1),
        .out_delay   (out_delay),
        .out_locked  (out_locked),
        .out_overrun (out_overrun),
        .out_clamp   (out_clamp),
        .cfg_select  (cfg_select),
        .cfg_write   (cfg_write),
        .cfg_read    (cfg_read),
        .cfg_index   (cfg_index),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata),
        .cfg_gain_p  (cfg_gain_p),
        .cfg_gain_i  (cfg_gain_i),
        .cfg_slice   (cfg_slice),
        .cfg_rate    (cfg_rate),
        .cfg_lock    (cfg_lock),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (4'b0000),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Converter
    // ------------------------------------------------------------------------

    // The converter launches each pair 160 ps (+launch_ps, 0 to 320 ps) after
    // the rising edge that opens the pair's cycle, and the lane takes it on
    // the falling edge. A pair driven at the falling edge would race that
    // register. +launch_shift moves every pair by whole cycles, which the
    // bench must fail.
    real    launch_ns;
    integer launch_ps;
    integer launch_shift;
    reg [13:0] launch_pair;
    reg [13:0] launch_twin;

    always @(posedge clk_core) begin
        #(launch_ns);
        adc_sample  = launch_pair;
        twin_sample = launch_twin;
    end

`ifdef LOOP_PROBE
    // The twin sees one sample changed, for the loop latency check
    tsa_lane twin (
        .clk_core    (clk_core),
        .core_rst_n  (core_rst_n),
        .adc_sample  (twin_sample),
        .seq_capture (seq_capture),
        .seq_acquire (seq_acquire),
        .cap_read    (cap_read),
        .cap_addr    (cap_addr),
        .cap_rdata   (),
        .set_load    (set_load),
        .set_delta   (set_delta),
        .out_data0   (),
        .out_data1   (),
        .out_valid   (),
        .out_index0  (),
        .out_index1  (),
        .out_delay   (),
        .out_locked  (),
        .out_overrun (),
        .out_clamp   (),
        .cfg_select  (cfg_select),
        .cfg_write   (cfg_write),
        .cfg_read    (cfg_read),
        .cfg_index   (cfg_index),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (),
        .cfg_gain_p  (cfg_gain_p),
        .cfg_gain_i  (cfg_gain_i),
        .cfg_slice   (cfg_slice),
        .cfg_rate    (cfg_rate),
        .cfg_lock    (cfg_lock),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (4'b0000),
        .scan_out    ()
    );
`endif

    // ------------------------------------------------------------------------
    // Vectors: a cycle count, then input, expected output and mask per cycle
    // ------------------------------------------------------------------------

    reg [127:0] vectors [0:3*MAX_CYCLES];
    string      case_file;
    integer     cycles;
    integer     cycle;
    integer     errors;
    integer     cells;
    integer     perturb_cycle;
    integer     locked_cycle;
    integer     unlocked;

    // Loop latency: the first issued cell of the twin whose products differ
    // was at the interpolator input one cycle before its product register.
    // The sign of one sample is flipped, so any nonzero coefficient changes
    // the cell by at least two LSB. The probe reaches inside the lane, so it
    // is built only with LOOP_PROBE defined.
    integer     input_differs;
    integer     position_differs;

`ifdef LOOP_PROBE
    wire product_differs = (dut.u_interpolator.product_valid[0] &&
                            dut.u_interpolator.product_rows0 !== twin.u_interpolator.product_rows0) ||
                           (dut.u_interpolator.product_valid[1] &&
                            dut.u_interpolator.product_rows1 !== twin.u_interpolator.product_rows1);
    wire phase_differs   = (dut.u_phase.position !== twin.u_phase.position);
`else
    wire product_differs = 1'b0;
    wire phase_differs   = 1'b0;
`endif

    function string field_report(input [OUTPUT_BITS-1:0] difference);
        string names [0:11];
        integer widths [0:11];
        integer index;
        integer offset;
        begin
            names  = '{"cap_rdata", "out_data0", "out_data1", "out_valid", "out_index0",
                       "out_index1", "out_delay", "out_locked", "out_overrun", "out_clamp",
                       "cfg_rdata", "scan_out"};
            widths = '{28, 8, 8, 2, 3, 3, 10, 1, 1, 1, 8, 4};
            field_report = "";
            offset = OUTPUT_BITS;
            for (index = 0; index < 12; index = index + 1) begin
                offset = offset - widths[index];
                if ((difference >> offset) & ((1 << widths[index]) - 1)) begin
                    field_report = {field_report, " ", names[index]};
                end
            end
        end
    endfunction

    // Pair of a vector row, and the twin's with one sign flipped
    task launch(input integer index);
        integer row;
        begin
            row = index + launch_shift;
            if (row < 0) begin
                row = 0;
            end else if (row >= cycles) begin
                row = cycles - 1;
            end
            launch_pair = vectors[3*row + 1][INPUT_BITS-2 -: 14];
            launch_twin = launch_pair;
            if (row == perturb_cycle) begin
                launch_twin[6] = ~launch_twin[6];
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_file)) begin
            $display("BENCH FAIL: no +case=FILE");
            $finish;
        end
        if (!$value$plusargs("perturb=%d", perturb_cycle)) begin
            perturb_cycle = -1;
        end
`ifndef LOOP_PROBE
        if (perturb_cycle >= 0) begin
            $display("BENCH FAIL: +perturb needs a build with LOOP_PROBE defined");
            $finish;
        end
`endif
        if (!$value$plusargs("locked=%d", locked_cycle)) begin
            locked_cycle = -1;
        end
        if (!$value$plusargs("launch_ps=%d", launch_ps)) begin
            launch_ps = 160;
        end
        if (launch_ps < 0 || launch_ps > 320) begin
            $display("BENCH FAIL: +launch_ps=%0d is outside the converter's 0 to 320 ps", launch_ps);
            $finish;
        end
        launch_ns = launch_ps / 1000.0;
        if (!$value$plusargs("launch_shift=%d", launch_shift)) begin
            launch_shift = 0;
        end

        $readmemh(case_file, vectors);
        cycles = vectors[0];
        if (cycles <= 0 || cycles > MAX_CYCLES) begin
            $display("BENCH FAIL: %s has a bad cycle count %0d", case_file, cycles);
            $finish;
        end

        errors           = 0;
        unlocked         = 0;
        cells            = 0;
        input_differs    = -1;
        position_differs = -1;

        // Pair 0 goes out after the rising edge before the first falling one
        launch(0);

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk_core);

            // Outputs of this cycle against the model
            begin : compare
                reg [OUTPUT_BITS-1:0] expected;
                reg [OUTPUT_BITS-1:0] mask;
                reg [OUTPUT_BITS-1:0] difference;
                expected   = vectors[3*cycle + 2][OUTPUT_BITS-1:0];
                mask       = vectors[3*cycle + 3][OUTPUT_BITS-1:0];
                difference = (observed ^ expected) & mask;
                if (difference !== {OUTPUT_BITS{1'b0}}) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("MISMATCH cycle %0d:%s", cycle, field_report(difference));
                        $display("  observed %020x", observed);
                        $display("  expected %020x", expected);
                        $display("  mask     %020x", mask);
                    end
                end
                // Cells counted while out_valid is compared
                if (mask[OUTPUT_BITS-45 -: 2] == 2'b11) begin
                    cells = cells + out_valid[0] + out_valid[1];
                end
            end

            // Lock held from the given cycle, whatever the model says
            if (locked_cycle >= 0 && cycle >= locked_cycle && out_locked !== 1'b1) begin
                if (unlocked == 0) begin
                    $display("UNLOCKED cycle %0d, lock required from cycle %0d", cycle, locked_cycle);
                end
                unlocked = unlocked + 1;
            end

            if (perturb_cycle >= 0 && cycle > perturb_cycle) begin
                if (input_differs < 0 && product_differs) begin
                    input_differs = cycle - 1;
                end
                if (position_differs < 0 && phase_differs) begin
                    position_differs = cycle;
                end
            end

            // Inputs of this cycle, and the pair of the next
            stimulus = vectors[3*cycle + 1][INPUT_BITS-1:0];
            launch(cycle + 1);
        end

        @(negedge clk_core);

        if (perturb_cycle >= 0) begin
            if (input_differs < 0 || position_differs < 0) begin
                $display("MISMATCH loop latency: perturbation at cycle %0d not seen (input %0d, position %0d)",
                         perturb_cycle, input_differs, position_differs);
                errors = errors + 1;
            end else begin
                $display("loop latency %0d cycles (interpolator input cycle %0d, position cycle %0d)",
                         position_differs - input_differs, input_differs, position_differs);
            end
        end

        $display("case %s: %0d cycles, %0d cells", case_file, cycles, cells);
        if (unlocked > 0) begin
            $display("BENCH FAIL: out_locked low in %0d cycles from cycle %0d", unlocked, locked_cycle);
        end else if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d mismatching cycles of %0d", errors, cycles);
        end
        $finish;
    end

endmodule
