// ============================================================================
// tsa_ahb_slave.v : AHB-Lite slave in the hclk domain
// ============================================================================

module tsa_ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,

    // AHB-Lite
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire        ahb_hready,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output reg  [31:0] ahb_hrdata,

    // core domain reset, seen in hclk
    input  wire        core_ready,
    output reg         core_down,

    // bridge
    output wire        bridge_start,
    output wire        bridge_queue,
    output reg  [9:0]  request_address,
    output reg         request_write,
    input  wire        bridge_free,
    input  wire        bridge_queue_empty,
    input  wire        bridge_queue_full,
    input  wire [1:0]  bridge_queue_slot,
    input  wire        bridge_launch_queued,
    input  wire [1:0]  bridge_launch_slot,
    input  wire        bridge_done,
    input  wire [31:0] bridge_rdata
);

    localparam STATE_IDLE   = 3'd0;
    localparam STATE_ACCESS = 3'd1;
    localparam STATE_QUEUED = 3'd2;
    localparam STATE_ANSWER = 3'd3;
    localparam STATE_ERROR  = 3'd4;

    reg  [2:0] state;
    reg  [1:0] own_slot;

    wire       transfer;
    wire       size_ok;
    wire       low_word;
    wire       mapped;
    wire       accept;
    wire       reject;

    // ------------------------------------------------------------------------
    // Core reset flag
    // ------------------------------------------------------------------------

    // The flag is asserted asynchronously and is registered once before the
    // state machine uses it. This register has no reset because a transfer
    // in the first cycle after hresetn must see the true flag.
    always @(posedge hclk) begin
        core_down <= ~core_ready;
    end

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & (state == STATE_IDLE);

    assign size_ok = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

    // ID to LOCK, PHASE_ADDR, PHASE_DATA, LOG_COUNT, LAST0, LAST1
    assign low_word = (ahb_haddr[6:2] <= 5'd10)
                    | (ahb_haddr[6:2] == 5'd12)
                    | (ahb_haddr[6:2] == 5'd13)
                    | (ahb_haddr[6:2] == 5'd16)
                    | (ahb_haddr[6:2] == 5'd17)
                    | (ahb_haddr[6:2] == 5'd18);

    // log windows fill 0x800 to 0xFFF
    assign mapped = ahb_haddr[11] | ((ahb_haddr[10:7] == 4'd0) & low_word);

    assign accept = transfer & size_ok & mapped & ~core_down;
    assign reject = transfer & ~(size_ok & mapped & ~core_down);

    always @(posedge hclk) begin
        if (accept) begin
            request_address <= ahb_haddr[11:2];
            request_write <= ahb_hwrite;
        end
    end

    // ------------------------------------------------------------------------
    // Data phase
    // ------------------------------------------------------------------------

    // A transfer goes to the bridge, or to the back of its queue, at the
    // first data-phase edge, whatever hresetn does there. The queue may
    // still hold transfers sampled before hresetn, whose responses are
    // dropped, so the slave keeps the slot of its own.
    assign bridge_start = (state == STATE_ACCESS) & bridge_free & bridge_queue_empty & ~core_down;
    assign bridge_queue = (state == STATE_ACCESS) & ~(bridge_free & bridge_queue_empty)
                        & ~bridge_queue_full & ~core_down;

    always @(posedge hclk) begin
        if (bridge_queue) begin
            own_slot <= bridge_queue_slot;
        end
    end

    always @(posedge hclk) begin
        if (!hresetn) begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (accept) begin
                        state <= STATE_ACCESS;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp <= 1'b0;
                    end else if (reject) begin
                        state <= STATE_ERROR;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp <= 1'b1;
                    end else begin
                        ahb_hreadyout <= 1'b1;
                        ahb_hresp <= 1'b0;
                    end
                end

                STATE_ACCESS: begin
                    if (core_down) begin
                        state <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (bridge_start) begin
                        state <= STATE_ANSWER;
                    end else if (bridge_queue) begin
                        state <= STATE_QUEUED;
                    end
                end

                STATE_QUEUED: begin
                    if (core_down) begin
                        state <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (bridge_launch_queued && (bridge_launch_slot == own_slot)) begin
                        state <= STATE_ANSWER;
                    end
                end

                STATE_ANSWER: begin
                    if (core_down) begin
                        state <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (bridge_done) begin
                        state <= STATE_IDLE;
                        ahb_hreadyout <= 1'b1;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                    ahb_hreadyout <= 1'b1;
                end
            endcase
        end
    end

    // read data
    always @(posedge hclk) begin
        if ((state == STATE_ANSWER) && bridge_done && !core_down) begin
            ahb_hrdata <= bridge_rdata;
        end
    end

endmodule
