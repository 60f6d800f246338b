// ============================================================================
// tsa_ahb_bridge.v : four-phase bridge from hclk to clk_core
// ============================================================================

module tsa_ahb_bridge (
    // hclk side
    input  wire        hclk,
    input  wire        core_down,
    input  wire        start,
    input  wire        queue,
    input  wire [9:0]  start_address,
    input  wire        start_write,
    input  wire [31:0] start_wdata,
    output wire        free,
    output wire        queue_empty,
    output wire        queue_full,
    output wire [1:0]  queue_slot,
    output wire        launch_queued,
    output wire [1:0]  launch_slot,
    output wire        done,
    output reg  [31:0] held_rdata,
    output reg         reset_seen,

    // clk_core side
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        core_open,
    output reg         command_valid,
    output reg  [9:0]  command_address,
    output reg         command_write,
    output reg  [31:0] command_wdata,
    input  wire        response_valid,
    input  wire [31:0] response_data
);

    reg          request;
    reg    [9:0] held_address;
    reg          held_write;
    reg   [31:0] held_wdata;
    reg    [2:0] queue_head;
    reg    [2:0] queue_tail;
    reg   [39:0] queue_address;
    reg    [3:0] queue_write;
    reg  [127:0] queue_wdata;
    reg    [9:0] head_address;
    reg          head_write;
    reg   [31:0] head_wdata;
    integer      write_slot;
    integer      read_slot;
    wire         launch;
    wire         acknowledge_hclk;

    wire         request_core;
    reg          armed;
    reg          acknowledge;
    wire         command_start;

    // ------------------------------------------------------------------------
    // Queue, hclk
    // ------------------------------------------------------------------------

    // Transfers that find the previous handshake still running wait here in
    // order, with the write data of their first data-phase cycle. hresetn
    // resets neither the queue nor the request, so every transfer sampled
    // before hresetn still reaches the core domain.
    always @(posedge hclk) begin
        if (core_down) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
        end else begin
            if (queue) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (launch_queued) begin
                queue_head <= queue_head + 3'd1;
            end
        end
    end

    always @(posedge hclk) begin
        for (write_slot = 0; write_slot < 4; write_slot = write_slot + 1) begin
            if (queue && (queue_tail[1:0] == write_slot)) begin
                queue_address[write_slot*10 +: 10] <= start_address;
                queue_write[write_slot] <= start_write;
                queue_wdata[write_slot*32 +: 32] <= start_wdata;
            end
        end
    end

    always @(*) begin
        head_address = 10'd0;
        head_write = 1'b0;
        head_wdata = 32'd0;
        for (read_slot = 0; read_slot < 4; read_slot = read_slot + 1) begin
            if (queue_head[1:0] == read_slot) begin
                head_address = queue_address[read_slot*10 +: 10];
                head_write = queue_write[read_slot];
                head_wdata = queue_wdata[read_slot*32 +: 32];
            end
        end
    end

    assign queue_empty = (queue_head == queue_tail);
    assign queue_full = (queue_head == {~queue_tail[2], queue_tail[1:0]});
    assign queue_slot = queue_tail[1:0];
    assign launch_slot = queue_head[1:0];

    assign launch_queued = ~queue_empty & free & ~core_down;
    assign launch = start | launch_queued;

    // ------------------------------------------------------------------------
    // Request side, hclk
    // ------------------------------------------------------------------------

    // hresetn does not reset the request. A raised request finishes its four
    // phases, so the core never sees a short pulse that it could acknowledge
    // after a new request has been raised.
    always @(posedge hclk) begin
        if (core_down) begin
            request <= 1'b0;
        end else if (launch) begin
            request <= 1'b1;
        end else if (acknowledge_hclk) begin
            request <= 1'b0;
        end
    end

    // held for the core, no reset
    always @(posedge hclk) begin
        if (launch_queued) begin
            held_address <= head_address;
            held_write <= head_write;
            held_wdata <= head_wdata;
        end else if (start) begin
            held_address <= start_address;
            held_write <= start_write;
            held_wdata <= start_wdata;
        end
    end

    tsa_sync u_acknowledge_sync (
        .clk      (hclk),
        .data_in  (acknowledge),
        .data_out (acknowledge_hclk)
    );

    assign free = ~request & ~acknowledge_hclk;
    assign done = request & acknowledge_hclk;

    // A core reset has been taken once the slave has registered it and the
    // request is low. The request then stays low until the core side opens.
    always @(posedge hclk) begin
        reset_seen <= core_down & ~request;
    end

    // ------------------------------------------------------------------------
    // Acknowledge side, clk_core
    // ------------------------------------------------------------------------

    tsa_sync u_request_sync (
        .clk      (clk_core),
        .data_in  (request),
        .data_out (request_core)
    );

    // Cleared by reset and by each start, set again only once the request is
    // seen low with the core side open, so neither a request left high
    // across a core reset nor one raised as it began is served.
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            armed <= 1'b0;
        end else if (!request_core && core_open) begin
            armed <= 1'b1;
        end else if (command_start) begin
            armed <= 1'b0;
        end
    end

    assign command_start = request_core & armed;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            command_valid <= 1'b0;
        end else begin
            command_valid <= command_start;
        end
    end

    // held registers are stable whenever command_start is high
    always @(posedge clk_core) begin
        if (command_start) begin
            command_address <= held_address;
            command_write <= held_write;
            command_wdata <= held_wdata;
        end
    end

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            acknowledge <= 1'b0;
        end else if (response_valid) begin
            acknowledge <= 1'b1;
        end else if (!request_core) begin
            acknowledge <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (response_valid) begin
            held_rdata <= response_data;
        end
    end

endmodule
