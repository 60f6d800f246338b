// ============================================================================
// tsa_lane_interpolator.v : two-slot TAPS-tap interpolator pipeline
// ============================================================================

module tsa_lane_interpolator #(
    parameter TAPS = 8
) (
    input  wire              clk,
    input  wire              reset_n,
    input  wire              flush,
    input  wire [7:0]        slice,

    input  wire [1:0]        slot_valid,
    input  wire [2:0]        slot_index0,
    input  wire [2:0]        slot_index1,
    input  wire [TAPS*7-1:0] window0,
    input  wire [TAPS*7-1:0] window1,
    input  wire [TAPS*8-1:0] row0,
    input  wire [TAPS*8-1:0] row1,

    output reg  [1:0]        cell_valid,
    output reg  [2:0]        cell_index0,
    output reg  [2:0]        cell_index1,
    output reg  [7:0]        cell0,
    output reg  [7:0]        cell1,
    output reg  [1:0]        sliced0,
    output reg  [1:0]        sliced1
);

    localparam WIDTH     = 18;
    localparam PRODUCTS  = 2 * TAPS * 15;
    localparam TREE_ROWS = 2 * TAPS + 1;

    // Baugh-Wooley constant of every tap, and half an output LSB for the
    // rounding, in one row
    localparam integer CORRECTION = 16 - 16192 * TAPS;
    localparam [WIDTH-1:0] CONSTANT = CORRECTION[WIDTH-1:0];

    reg  [1:0]          issue_valid;
    reg  [2:0]          issue_index0;
    reg  [2:0]          issue_index1;
    reg  [TAPS*7-1:0]   issue_samples0;
    reg  [TAPS*7-1:0]   issue_samples1;
    reg  [TAPS*8-1:0]   issue_coefficients0;
    reg  [TAPS*8-1:0]   issue_coefficients1;

    reg  [1:0]          product_valid;
    reg  [2:0]          product_index0;
    reg  [2:0]          product_index1;
    reg  [PRODUCTS-1:0] product_rows0;
    reg  [PRODUCTS-1:0] product_rows1;

    reg  [1:0]          tree_valid;
    reg  [2:0]          tree_index0;
    reg  [2:0]          tree_index1;
    // Each tree row without its two low bits: the carry row's are zero for
    // every input, so the sum row's carry nothing into bits 5 and up, the
    // only ones that the saturation reads
    reg  [2*WIDTH-5:0]  tree_rows0;
    reg  [2*WIDTH-5:0]  tree_rows1;

    wire [PRODUCTS-1:0] products0;
    wire [PRODUCTS-1:0] products1;
    wire [TREE_ROWS*WIDTH-1:0] tree_in0;
    wire [TREE_ROWS*WIDTH-1:0] tree_in1;
    wire [2*WIDTH-1:0]  tree_out0;
    wire [2*WIDTH-1:0]  tree_out1;
    wire [WIDTH-3:0]    total0;
    wire [WIDTH-3:0]    total1;
    wire [7:0]          saturated0;
    wire [7:0]          saturated1;
    wire [8:0]          half_level;

    // Valid flags
    always @(posedge clk) begin
        if (!reset_n || flush) begin
            issue_valid   <= 2'b00;
            product_valid <= 2'b00;
            tree_valid    <= 2'b00;
            cell_valid    <= 2'b00;
        end else begin
            issue_valid   <= slot_valid;
            product_valid <= issue_valid;
            tree_valid    <= product_valid;
            cell_valid    <= tree_valid;
        end
    end

    // Issue: samples and coefficients side by side
    always @(posedge clk) begin
        issue_index0        <= slot_index0;
        issue_index1        <= slot_index1;
        issue_samples0      <= window0;
        issue_samples1      <= window1;
        issue_coefficients0 <= row0;
        issue_coefficients1 <= row1;
    end

    // Products in carry-save form
    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : tap_product
            tsa_lane_product u_product0 (
                .sample      (issue_samples0[7*tap +: 7]),
                .coefficient (issue_coefficients0[8*tap +: 8]),
                .rows        (products0[30*tap +: 30])
            );

            tsa_lane_product u_product1 (
                .sample      (issue_samples1[7*tap +: 7]),
                .coefficient (issue_coefficients1[8*tap +: 8]),
                .rows        (products1[30*tap +: 30])
            );

            assign tree_in0[WIDTH*(2*tap) +: WIDTH]   = {3'd0, product_rows0[30*tap +: 15]};
            assign tree_in0[WIDTH*(2*tap+1) +: WIDTH] = {3'd0, product_rows0[30*tap+15 +: 15]};
            assign tree_in1[WIDTH*(2*tap) +: WIDTH]   = {3'd0, product_rows1[30*tap +: 15]};
            assign tree_in1[WIDTH*(2*tap+1) +: WIDTH] = {3'd0, product_rows1[30*tap+15 +: 15]};
        end
    endgenerate

    always @(posedge clk) begin
        product_index0 <= issue_index0;
        product_index1 <= issue_index1;
        product_rows0  <= products0;
        product_rows1  <= products1;
    end

    // Adder tree: all taps down to two rows
    assign tree_in0[WIDTH*2*TAPS +: WIDTH] = CONSTANT;
    assign tree_in1[WIDTH*2*TAPS +: WIDTH] = CONSTANT;

    tsa_lane_csa_tree #(
        .ROWS  (TREE_ROWS),
        .WIDTH (WIDTH),
        .KEEP  (2)
    ) u_tree0 (
        .rows    (tree_in0),
        .reduced (tree_out0)
    );

    tsa_lane_csa_tree #(
        .ROWS  (TREE_ROWS),
        .WIDTH (WIDTH),
        .KEEP  (2)
    ) u_tree1 (
        .rows    (tree_in1),
        .reduced (tree_out1)
    );

    always @(posedge clk) begin
        tree_index0 <= product_index0;
        tree_index1 <= product_index1;
        tree_rows0  <= {tree_out0[2*WIDTH-1:WIDTH+2], tree_out0[WIDTH-1:2]};
        tree_rows1  <= {tree_out1[2*WIDTH-1:WIDTH+2], tree_out1[WIDTH-1:2]};
    end

    // Carry propagation; the rounding was folded into the constant, so the
    // cell is saturated and sliced at once, thresholds at half the level
    assign total0     = tree_rows0[WIDTH-3:0] + tree_rows0[2*WIDTH-5:WIDTH-2];
    assign total1     = tree_rows1[WIDTH-3:0] + tree_rows1[2*WIDTH-5:WIDTH-2];
    assign saturated0 = saturate(total0[WIDTH-3:3]);
    assign saturated1 = saturate(total1[WIDTH-3:3]);
    assign half_level = {2'b00, slice[7:1]};

    always @(posedge clk) begin
        cell_index0 <= tree_index0;
        cell_index1 <= tree_index1;
        cell0       <= saturated0;
        cell1       <= saturated1;
        sliced0     <= slicer(saturated0, half_level);
        sliced1     <= slicer(saturated1, half_level);
    end

    function [7:0] saturate;
        input [12:0] value;
        begin
            if (!value[12] && value[11:7] != 5'b00000) begin
                saturate = 8'h7F;
            end else if (value[12] && value[11:7] != 5'b11111) begin
                saturate = 8'h80;
            end else begin
                saturate = value[7:0];
            end
        end
    endfunction

    // Decisions +1, 0 and -1 as 01, 00 and 11
    function [1:0] slicer;
        input [7:0] value;
        input [8:0] half;
        begin
            if ($signed({value[7], value}) > $signed(half)) begin
                slicer = 2'b01;
            end else if ($signed({value[7], value}) < -$signed(half)) begin
                slicer = 2'b11;
            end else begin
                slicer = 2'b00;
            end
        end
    endfunction

endmodule
