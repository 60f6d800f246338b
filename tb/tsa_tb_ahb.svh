// ============================================================================
// tsa_tb_ahb.svh : AHB-Lite master and register access
// ============================================================================

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------

localparam logic [11:0] ADDR_ID         = 12'h000;
localparam logic [11:0] ADDR_CONTROL    = 12'h004;
localparam logic [11:0] ADDR_STATUS     = 12'h008;
localparam logic [11:0] ADDR_ERROR      = 12'h00C;
localparam logic [11:0] ADDR_NOMINAL    = 12'h010;
localparam logic [11:0] ADDR_LOOP       = 12'h014;
localparam logic [11:0] ADDR_SLICER     = 12'h018;
localparam logic [11:0] ADDR_RATE       = 12'h01C;
localparam logic [11:0] ADDR_FLOOR      = 12'h020;
localparam logic [11:0] ADDR_ACQUIRE    = 12'h024;
localparam logic [11:0] ADDR_LOCK       = 12'h028;
localparam logic [11:0] ADDR_PHASE_ADDR = 12'h030;
localparam logic [11:0] ADDR_PHASE_DATA = 12'h034;
localparam logic [11:0] ADDR_LOG_COUNT  = 12'h040;
localparam logic [11:0] ADDR_LAST0      = 12'h044;
localparam logic [11:0] ADDR_LAST1      = 12'h048;
localparam logic [11:0] ADDR_LOG0       = 12'h800;
localparam logic [11:0] ADDR_LOG1       = 12'hC00;

localparam logic [31:0] ID_VALUE        = 32'h5453_4101;

// Read-write registers with their reset values and writable bits
localparam int RW_COUNT = 9;
localparam logic [11:0] RW_ADDR  [RW_COUNT] = '{ADDR_CONTROL, ADDR_NOMINAL, ADDR_LOOP, ADDR_SLICER,
                                                ADDR_RATE, ADDR_FLOOR, ADDR_ACQUIRE, ADDR_LOCK,
                                                ADDR_PHASE_ADDR};
localparam logic [31:0] RW_RESET [RW_COUNT] = '{32'h3, 32'h0, 32'h803, 32'd96,
                                                32'h0, 32'd256, 32'd320, 32'd24,
                                                32'h0};
localparam logic [31:0] RW_MASK  [RW_COUNT] = '{32'h3, 32'h3F3F, 32'hF0F, 32'hFF,
                                                32'hFFF, 32'hFFFF, 32'hFFF, 32'hFF,
                                                32'hF_03FF};

// ----------------------------------------------------------------------------
// Transfer list
// ----------------------------------------------------------------------------

localparam int RESP_OKAY    = 0;
localparam int RESP_ERROR   = 1;
localparam int RESP_HUNG    = 2;
localparam int RESP_DROPPED = 3;

localparam int HTRANS_IDLE   = 0;
localparam int HTRANS_NONSEQ = 2;
localparam int HTRANS_SEQ    = 3;

localparam int  XFER_MAX    = 16;
localparam int  AHB_TIMEOUT = 200;        // hclk cycles of wait state
localparam real DRIVE_SKEW  = 0.2;        // ns after the rising edge

logic        xfer_sel   [XFER_MAX];
logic [1:0]  xfer_trans [XFER_MAX];
logic        xfer_write [XFER_MAX];
logic [11:0] xfer_addr  [XFER_MAX];
logic [2:0]  xfer_size  [XFER_MAX];
logic [31:0] xfer_wdata [XFER_MAX];
logic [31:0] xfer_rdata [XFER_MAX];
int          xfer_resp  [XFER_MAX];
int          xfer_waits [XFER_MAX];
int          xfer_release [XFER_MAX];   // hclk_release_edges at the address phase
real         xfer_end_ns  [XFER_MAX];   // edge that ended the data phase

function automatic void xfer_set(input int i, input logic write, input logic [11:0] address,
                                 input logic [31:0] data);
    xfer_sel[i]   = 1'b1;
    xfer_trans[i] = HTRANS_NONSEQ;
    xfer_write[i] = write;
    xfer_addr[i]  = address;
    xfer_size[i]  = 3'd2;
    xfer_wdata[i] = data;
    xfer_rdata[i] = 32'h0;
    xfer_resp[i]  = RESP_DROPPED;
    xfer_waits[i] = 0;
    xfer_release[i] = -1;
    xfer_end_ns[i]  = -1.0;
endfunction

task automatic ahb_present(input int i);
    ahb_hsel   = xfer_sel[i];
    ahb_htrans = xfer_trans[i];
    ahb_hwrite = xfer_write[i];
    ahb_haddr  = xfer_addr[i];
    ahb_hsize  = xfer_size[i];
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;
endtask

task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
endtask

// The master drives DRIVE_SKEW after the rising edge and samples at the
// falling edge. Verilator may let a task's nonblocking drive at the edge
// overtake the design's own flip-flops, so no drive is made at the edge.
task automatic ahb_next_edge();
    @(posedge hclk);
    #(DRIVE_SKEW);
endtask

// Issue transfers 0 to count-1 back to back, each address phase in the
// data phase of the one before. A transfer cut by hresetn is DROPPED. With
// at_edge set, the caller has just passed a rising edge and the first
// address phase starts at once.
task automatic ahb_run(input int count, input bit at_edge = 1'b0);
    int   next;
    int   active;
    int   presented;
    int   waits;
    logic ready;
    logic response;
    logic [31:0] data;
    next      = 0;
    active    = -1;
    presented = -1;
    waits     = 0;
    if (!at_edge)
        ahb_next_edge();
    if (count > 0) begin
        ahb_present(0);
        presented = 0;
        next      = 1;
    end
    while (active >= 0 || presented >= 0) begin
        @(negedge hclk);
        ready    = ahb_hreadyout;
        response = ahb_hresp;
        data     = ahb_hrdata;
        ahb_next_edge();
        if (!hresetn) begin
            ahb_idle();
            return;
        end
        if (ready) begin
            if (active >= 0) begin
                xfer_resp[active]   = response ? RESP_ERROR : RESP_OKAY;
                xfer_rdata[active]  = data;
                xfer_waits[active]  = waits;
                xfer_end_ns[active] = $realtime - DRIVE_SKEW;
            end
            active = presented;
            if (active >= 0) begin
                ahb_hwdata = xfer_wdata[active];
                xfer_release[active] = hclk_release_edges;
            end
            if (next < count) begin
                ahb_present(next);
                presented = next;
                next      = next + 1;
            end else begin
                ahb_idle();
                presented = -1;
            end
            waits = 0;
        end else begin
            waits = waits + 1;
            if (waits > AHB_TIMEOUT) begin
                // With no transfer of its own in its data phase, the slave
                // is still busy with one that an earlier call gave up on.
                if (active < 0)
                    active = presented;
                fail($sformatf("AHB transfer to 0x%03h hung for %0d hclk cycles",
                               xfer_addr[active], waits));
                xfer_resp[active] = RESP_HUNG;
                ahb_idle();
                return;
            end
        end
    end
endtask

// ----------------------------------------------------------------------------
// Single transfers
// ----------------------------------------------------------------------------

task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output int response);
    xfer_set(0, 1'b0, address, 32'h0);
    ahb_run(1);
    data     = xfer_rdata[0];
    response = xfer_resp[0];
endtask

task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output int response);
    xfer_set(0, 1'b1, address, data);
    ahb_run(1);
    response = xfer_resp[0];
endtask

function automatic string response_name(input int response);
    case (response)
        RESP_OKAY:  return "OKAY";
        RESP_ERROR: return "ERROR";
        RESP_HUNG:  return "no response";
        default:    return "dropped";
    endcase
endfunction

task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    ahb_read(address, data, response);
    if (response != RESP_OKAY)
        fail($sformatf("read of 0x%03h ended with %s", address, response_name(response)));
endtask

task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int response;
    ahb_write(address, data, response);
    if (response != RESP_OKAY)
        fail($sformatf("write of 0x%03h ended with %s", address, response_name(response)));
endtask

task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
endtask

task automatic expect_ahb_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                                input string what);
    xfer_set(0, write, address, 32'hFFFF_FFFF);
    xfer_size[0] = size;
    ahb_run(1);
    if (xfer_resp[0] != RESP_ERROR)
        fail($sformatf("%s: %s of 0x%03h size %0d ended with %s, expected ERROR", what,
                       write ? "write" : "read", address, size, response_name(xfer_resp[0])));
endtask

function automatic logic [11:0] log_address(input int h, input int sequence_number);
    return (h == 0 ? ADDR_LOG0 : ADDR_LOG1) + 12'(4 * (sequence_number & 255));
endfunction

function automatic logic [11:0] last_address(input int h);
    return (h == 0) ? ADDR_LAST0 : ADDR_LAST1;
endfunction

task automatic log_count(input int h, output int count);
    logic [31:0] data;
    reg_read(ADDR_LOG_COUNT, data);
    count = (h == 0) ? int'(data[7:0]) : int'(data[15:8]);
endtask
