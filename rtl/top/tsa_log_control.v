// ============================================================================
// tsa_log_control.v : skew log writer and read port of one head
// ============================================================================

module tsa_log_control (
    input  wire        clk_core,
    input  wire        core_rst_n,

    // estimator
    input  wire        entry_valid,
    input  wire [23:0] entry_data,
    output reg         fit_guard,

    // register file
    input  wire        read_request,
    input  wire [7:0]  read_address,
    output reg         read_done,
    output reg  [31:0] read_data,
    output reg  [7:0]  count,
    output reg  [31:0] last_entry
);

    reg         entry_valid_q;
    reg  [23:0] entry_data_q;
    reg         read_pending;
    reg  [7:0]  read_address_q;
    reg         read_issued;
    wire        write_now;
    wire        read_now;

    wire        ram_enable;
    wire [7:0]  ram_address;
    wire [31:0] ram_write_data;
    wire [31:0] ram_read_data;

    // ------------------------------------------------------------------------
    // Entry capture
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            entry_valid_q <= 1'b0;
            fit_guard <= 1'b0;
        end else begin
            entry_valid_q <= entry_valid;
            fit_guard <= entry_valid & entry_data[22];
        end
    end

    always @(posedge clk_core) begin
        if (entry_valid) begin
            entry_data_q <= entry_data;
        end
    end

    // sequence number
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            count <= 8'd0;
        end else if (write_now) begin
            count <= count + 8'd1;
        end
    end

    // last entry, bit 23 marks one written since the core reset
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            last_entry <= 32'd0;
        end else if (write_now) begin
            last_entry <= {count, 1'b1, entry_data_q[22:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Port arbitration
    // ------------------------------------------------------------------------

    // hardware write first, the read waits one cycle
    assign write_now = entry_valid_q;
    assign read_now = read_pending & ~write_now;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            read_pending <= 1'b0;
            read_issued <= 1'b0;
            read_done <= 1'b0;
        end else begin
            read_pending <= read_request | (read_pending & ~read_now);
            read_issued <= read_now;
            read_done <= read_issued;
        end
    end

    always @(posedge clk_core) begin
        if (read_request) begin
            read_address_q <= read_address;
        end
    end

    // ------------------------------------------------------------------------
    // Log RAM
    // ------------------------------------------------------------------------

    assign ram_enable = write_now | read_now;
    assign ram_address = write_now ? count : read_address_q;
    assign ram_write_data = {count, entry_data_q};

    tsa_log_ram u_log_ram (
        .clk        (clk_core),
        .enable     (ram_enable),
        .write      (write_now),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
    );

    always @(posedge clk_core) begin
        if (read_issued) begin
            read_data <= ram_read_data;
        end
    end

endmodule
