// ============================================================================
// tsa_top.v : reader skew aligner top level
// ============================================================================

module tsa_top (
    input  wire        clk_core,
    input  wire        rst_core_n,

    // converter, west
    input  wire [13:0] adc_lane0,
    input  wire [13:0] adc_lane1,
    input  wire [13:0] adc_lane2,
    input  wire [13:0] adc_lane3,

    // equalizer, east
    output wire [31:0] eq_act0_data,
    output wire        eq_act0_valid,
    output wire [31:0] eq_act1_data,
    output wire        eq_act1_valid,

    // read gates and status, north
    input  wire [1:0]  rg_gate,
    output wire [1:0]  rg_aligned,
    output wire [1:0]  rg_locked,
    output wire [1:0]  rg_error,

    // AHB-Lite, north
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,

    // scan, south
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [10:0] scan_in,
    output wire [14:0] scan_out
);

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    wire        core_rst_n;
    wire        core_open;
    wire        core_ready_hclk;
    wire        core_down;
    wire        reset_seen;

    // AHB bridge
    wire        bridge_start;
    wire        bridge_queue;
    wire [9:0]  request_address;
    wire        request_write;
    wire        bridge_free;
    wire        bridge_queue_empty;
    wire        bridge_queue_full;
    wire [1:0]  bridge_queue_slot;
    wire        bridge_launch_queued;
    wire [1:0]  bridge_launch_slot;
    wire        bridge_done;
    wire [31:0] bridge_rdata;
    wire        command_valid;
    wire [9:0]  command_address;
    wire        command_write;
    wire [31:0] command_wdata;
    wire        response_valid;
    wire [31:0] response_data;

    // register file
    wire [1:0]  head_enable;
    wire [5:0]  nominal0;
    wire [5:0]  nominal1;
    wire [3:0]  gain_p;
    wire [3:0]  gain_i;
    wire [7:0]  slice_level;
    wire [11:0] rate;
    wire [15:0] peak_floor;
    wire [11:0] acquire_time;
    wire [7:0]  lock_level;
    wire        table_address_write;
    wire        table_access;
    wire [31:0] table_address;
    wire        table_done;
    wire [7:0]  table_rdata;
    wire [1:0]  log_read;
    wire [1:0]  log_done;
    wire [31:0] log_rdata0;
    wire [31:0] log_rdata1;
    wire [7:0]  log_count0;
    wire [7:0]  log_count1;
    wire [31:0] last_entry0;
    wire [31:0] last_entry1;
    wire [1:0]  fit_guard;
    wire [1:0]  packer_slip;

    // configuration bus
    wire [3:0]  cfg_select;
    wire        cfg_write;
    wire        cfg_read;
    wire [9:0]  cfg_index;
    wire [7:0]  cfg_wdata;

    // sequencers
    wire [1:0]  seq_capture;
    wire [1:0]  seq_acquire;
    wire [1:0]  est_start;
    wire [1:0]  est_abort;
    wire [1:0]  head_state0;
    wire [1:0]  head_state1;
    wire [1:0]  tracking;

    // lanes
    wire [27:0] cap_rdata0;
    wire [27:0] cap_rdata1;
    wire [27:0] cap_rdata2;
    wire [27:0] cap_rdata3;
    wire [7:0]  out_data0_lane0;
    wire [7:0]  out_data0_lane1;
    wire [7:0]  out_data0_lane2;
    wire [7:0]  out_data0_lane3;
    wire [7:0]  out_data1_lane0;
    wire [7:0]  out_data1_lane1;
    wire [7:0]  out_data1_lane2;
    wire [7:0]  out_data1_lane3;
    wire [1:0]  out_valid_lane0;
    wire [1:0]  out_valid_lane1;
    wire [1:0]  out_valid_lane2;
    wire [1:0]  out_valid_lane3;
    wire [2:0]  out_index0_lane0;
    wire [2:0]  out_index0_lane1;
    wire [2:0]  out_index0_lane2;
    wire [2:0]  out_index0_lane3;
    wire [2:0]  out_index1_lane0;
    wire [2:0]  out_index1_lane1;
    wire [2:0]  out_index1_lane2;
    wire [2:0]  out_index1_lane3;
    wire [9:0]  out_delay0;
    wire [9:0]  out_delay1;
    wire [9:0]  out_delay2;
    wire [9:0]  out_delay3;
    wire [3:0]  out_locked;
    wire [3:0]  out_overrun;
    wire [3:0]  out_clamp;
    wire [7:0]  cfg_rdata0;
    wire [7:0]  cfg_rdata1;
    wire [7:0]  cfg_rdata2;
    wire [7:0]  cfg_rdata3;
    wire [3:0]  lane0_scan_out;
    wire [3:0]  lane1_scan_out;
    wire [3:0]  lane2_scan_out;
    wire [3:0]  lane3_scan_out;

    // estimator
    wire        cap_read0;
    wire        cap_read1;
    wire        cap_read2;
    wire        cap_read3;
    wire [5:0]  cap_addr0;
    wire [5:0]  cap_addr1;
    wire [5:0]  cap_addr2;
    wire [5:0]  cap_addr3;
    wire        set_load0;
    wire        set_load1;
    wire        set_load2;
    wire        set_load3;
    wire [11:0] set_delta0;
    wire [11:0] set_delta1;
    wire [11:0] set_delta2;
    wire [11:0] set_delta3;
    wire [1:0]  est_busy;
    wire [1:0]  est_loaded;
    wire [1:0]  est_log_valid;
    wire [31:0] est_log_data;
    wire [3:0]  estimator_scan_out;
    wire [3:0]  lane_mismatch;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    tsa_reset_control u_reset_control (
        .clk_core        (clk_core),
        .hclk            (hclk),
        .rst_core_n      (rst_core_n),
        .scan_mode       (scan_mode),
        .reset_seen      (reset_seen),
        .core_rst_n      (core_rst_n),
        .core_open       (core_open),
        .core_ready_hclk (core_ready_hclk)
    );

    // ------------------------------------------------------------------------
    // AHB-Lite slave and bridge
    // ------------------------------------------------------------------------

    tsa_ahb_slave u_ahb_slave (
        .hclk                 (hclk),
        .hresetn              (hresetn),
        .ahb_hsel             (ahb_hsel),
        .ahb_haddr            (ahb_haddr),
        .ahb_htrans           (ahb_htrans),
        .ahb_hwrite           (ahb_hwrite),
        .ahb_hsize            (ahb_hsize),
        .ahb_hready           (ahb_hready),
        .ahb_hreadyout        (ahb_hreadyout),
        .ahb_hresp            (ahb_hresp),
        .ahb_hrdata           (ahb_hrdata),
        .core_ready           (core_ready_hclk),
        .core_down            (core_down),
        .bridge_start         (bridge_start),
        .bridge_queue         (bridge_queue),
        .request_address      (request_address),
        .request_write        (request_write),
        .bridge_free          (bridge_free),
        .bridge_queue_empty   (bridge_queue_empty),
        .bridge_queue_full    (bridge_queue_full),
        .bridge_queue_slot    (bridge_queue_slot),
        .bridge_launch_queued (bridge_launch_queued),
        .bridge_launch_slot   (bridge_launch_slot),
        .bridge_done          (bridge_done),
        .bridge_rdata         (bridge_rdata)
    );

    tsa_ahb_bridge u_ahb_bridge (
        .hclk            (hclk),
        .core_down       (core_down),
        .start           (bridge_start),
        .queue           (bridge_queue),
        .start_address   (request_address),
        .start_write     (request_write),
        .start_wdata     (ahb_hwdata),
        .free            (bridge_free),
        .queue_empty     (bridge_queue_empty),
        .queue_full      (bridge_queue_full),
        .queue_slot      (bridge_queue_slot),
        .launch_queued   (bridge_launch_queued),
        .launch_slot     (bridge_launch_slot),
        .done            (bridge_done),
        .held_rdata      (bridge_rdata),
        .reset_seen      (reset_seen),
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .core_open       (core_open),
        .command_valid   (command_valid),
        .command_address (command_address),
        .command_write   (command_write),
        .command_wdata   (command_wdata),
        .response_valid  (response_valid),
        .response_data   (response_data)
    );

    // ------------------------------------------------------------------------
    // Registers and configuration bus
    // ------------------------------------------------------------------------

    tsa_register_file u_register_file (
        .clk_core            (clk_core),
        .core_rst_n          (core_rst_n),
        .command_valid       (command_valid),
        .command_address     (command_address),
        .command_write       (command_write),
        .command_wdata       (command_wdata),
        .response_valid      (response_valid),
        .response_data       (response_data),
        .head_enable         (head_enable),
        .nominal0            (nominal0),
        .nominal1            (nominal1),
        .gain_p              (gain_p),
        .gain_i              (gain_i),
        .slice_level         (slice_level),
        .rate                (rate),
        .peak_floor          (peak_floor),
        .acquire_time        (acquire_time),
        .lock_level          (lock_level),
        .table_address_write (table_address_write),
        .table_access        (table_access),
        .table_address       (table_address),
        .table_done          (table_done),
        .table_rdata         (table_rdata),
        .log_read            (log_read),
        .log_done            (log_done),
        .log_rdata0          (log_rdata0),
        .log_rdata1          (log_rdata1),
        .log_count0          (log_count0),
        .log_count1          (log_count1),
        .last_entry0         (last_entry0),
        .last_entry1         (last_entry1),
        .head_state0         (head_state0),
        .head_state1         (head_state1),
        .rg_aligned          (rg_aligned),
        .rg_locked           (rg_locked),
        .rg_error            (rg_error),
        .lane_locked         (out_locked),
        .lane_overrun        (out_overrun),
        .lane_clamp          (out_clamp),
        .fit_guard           (fit_guard),
        .packer_slip         (packer_slip)
    );

    tsa_config_bus u_config_bus (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .address_write (table_address_write),
        .access        (table_access),
        .access_write  (command_write),
        .wdata         (command_wdata),
        .address_value (table_address),
        .done          (table_done),
        .rdata         (table_rdata),
        .cfg_select    (cfg_select),
        .cfg_write     (cfg_write),
        .cfg_read      (cfg_read),
        .cfg_index     (cfg_index),
        .cfg_wdata     (cfg_wdata),
        .lane0_rdata   (cfg_rdata0),
        .lane1_rdata   (cfg_rdata1),
        .lane2_rdata   (cfg_rdata2),
        .lane3_rdata   (cfg_rdata3)
    );

    // ------------------------------------------------------------------------
    // Read-gate sequencers
    // ------------------------------------------------------------------------

    tsa_sequencer u_sequencer0 (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .rg_gate       (rg_gate[0]),
        .enable        (head_enable[0]),
        .acquire_time  (acquire_time),
        .first_locked  (out_locked[0]),
        .second_locked (out_locked[1]),
        .seq_capture   (seq_capture[0]),
        .seq_acquire   (seq_acquire[0]),
        .est_start     (est_start[0]),
        .est_abort     (est_abort[0]),
        .est_loaded    (est_loaded[0]),
        .est_log_valid (est_log_valid[0]),
        .state         (head_state0),
        .rg_aligned    (rg_aligned[0]),
        .rg_locked     (rg_locked[0]),
        .tracking      (tracking[0])
    );

    tsa_sequencer u_sequencer1 (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .rg_gate       (rg_gate[1]),
        .enable        (head_enable[1]),
        .acquire_time  (acquire_time),
        .first_locked  (out_locked[2]),
        .second_locked (out_locked[3]),
        .seq_capture   (seq_capture[1]),
        .seq_acquire   (seq_acquire[1]),
        .est_start     (est_start[1]),
        .est_abort     (est_abort[1]),
        .est_loaded    (est_loaded[1]),
        .est_log_valid (est_log_valid[1]),
        .state         (head_state1),
        .rg_aligned    (rg_aligned[1]),
        .rg_locked     (rg_locked[1]),
        .tracking      (tracking[1])
    );

    // ------------------------------------------------------------------------
    // Skew logs
    // ------------------------------------------------------------------------

    tsa_log_control u_log0 (
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .entry_valid  (est_log_valid[0]),
        .entry_data   ({1'b0, est_log_data[22:0]}),
        .fit_guard    (fit_guard[0]),
        .read_request (log_read[0]),
        .read_address (command_address[7:0]),
        .read_done    (log_done[0]),
        .read_data    (log_rdata0),
        .count        (log_count0),
        .last_entry   (last_entry0)
    );

    tsa_log_control u_log1 (
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .entry_valid  (est_log_valid[1]),
        .entry_data   ({1'b0, est_log_data[22:0]}),
        .fit_guard    (fit_guard[1]),
        .read_request (log_read[1]),
        .read_address (command_address[7:0]),
        .read_done    (log_done[1]),
        .read_data    (log_rdata1),
        .count        (log_count1),
        .last_entry   (last_entry1)
    );

    // ------------------------------------------------------------------------
    // Packers
    // ------------------------------------------------------------------------

    tsa_packer u_packer0 (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .tracking      (tracking[0]),
        .est_loaded    (est_loaded[0]),
        .slice_level   (slice_level),
        .first_data0   (out_data0_lane0),
        .first_data1   (out_data1_lane0),
        .first_valid   (out_valid_lane0),
        .first_index0  (out_index0_lane0),
        .first_index1  (out_index1_lane0),
        .second_data0  (out_data0_lane1),
        .second_data1  (out_data1_lane1),
        .second_valid  (out_valid_lane1),
        .second_index0 (out_index0_lane1),
        .second_index1 (out_index1_lane1),
        .eq_data       (eq_act0_data),
        .eq_valid      (eq_act0_valid),
        .slip          (packer_slip[0])
    );

    tsa_packer u_packer1 (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .tracking      (tracking[1]),
        .est_loaded    (est_loaded[1]),
        .slice_level   (slice_level),
        .first_data0   (out_data0_lane2),
        .first_data1   (out_data1_lane2),
        .first_valid   (out_valid_lane2),
        .first_index0  (out_index0_lane2),
        .first_index1  (out_index1_lane2),
        .second_data0  (out_data0_lane3),
        .second_data1  (out_data1_lane3),
        .second_valid  (out_valid_lane3),
        .second_index0 (out_index0_lane3),
        .second_index1 (out_index1_lane3),
        .eq_data       (eq_act1_data),
        .eq_valid      (eq_act1_valid),
        .slip          (packer_slip[1])
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    tsa_lane u_lane0 (
        .clk_core    (clk_core),
        .core_rst_n  (core_rst_n),
        .adc_sample  (adc_lane0),
        .seq_capture (seq_capture[0]),
        .seq_acquire (seq_acquire[0]),
        .cap_read    (cap_read0),
        .cap_addr    (cap_addr0),
        .cap_rdata   (cap_rdata0),
        .set_load    (set_load0),
        .set_delta   (set_delta0),
        .out_data0   (out_data0_lane0),
        .out_data1   (out_data1_lane0),
        .out_valid   (out_valid_lane0),
        .out_index0  (out_index0_lane0),
        .out_index1  (out_index1_lane0),
        .out_delay   (out_delay0),
        .out_locked  (out_locked[0]),
        .out_overrun (out_overrun[0]),
        .out_clamp   (out_clamp[0]),
        .cfg_select  (cfg_select[0]),
        .cfg_write   (cfg_write),
        .cfg_read    (cfg_read),
        .cfg_index   (cfg_index),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata0),
        .cfg_gain_p  (gain_p),
        .cfg_gain_i  (gain_i),
        .cfg_slice   (slice_level),
        .cfg_rate    (rate),
        .cfg_lock    (lock_level),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[3:0]),
        .scan_out    (lane0_scan_out)
    );

    tsa_lane u_lane1 (
        .clk_core    (clk_core),
        .core_rst_n  (core_rst_n),
        .adc_sample  (adc_lane1),
        .seq_capture (seq_capture[0]),
        .seq_acquire (seq_acquire[0]),
        .cap_read    (cap_read1),
        .cap_addr    (cap_addr1),
        .cap_rdata   (cap_rdata1),
        .set_load    (set_load1),
        .set_delta   (set_delta1),
        .out_data0   (out_data0_lane1),
        .out_data1   (out_data1_lane1),
        .out_valid   (out_valid_lane1),
        .out_index0  (out_index0_lane1),
        .out_index1  (out_index1_lane1),
        .out_delay   (out_delay1),
        .out_locked  (out_locked[1]),
        .out_overrun (out_overrun[1]),
        .out_clamp   (out_clamp[1]),
        .cfg_select  (cfg_select[1]),
        .cfg_write   (cfg_write),
        .cfg_read    (cfg_read),
        .cfg_index   (cfg_index),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata1),
        .cfg_gain_p  (gain_p),
        .cfg_gain_i  (gain_i),
        .cfg_slice   (slice_level),
        .cfg_rate    (rate),
        .cfg_lock    (lock_level),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[3:0]),
        .scan_out    (lane1_scan_out)
    );

    tsa_lane u_lane2 (
        .clk_core    (clk_core),
        .core_rst_n  (core_rst_n),
        .adc_sample  (adc_lane2),
        .seq_capture (seq_capture[1]),
        .seq_acquire (seq_acquire[1]),
        .cap_read    (cap_read2),
        .cap_addr    (cap_addr2),
        .cap_rdata   (cap_rdata2),
        .set_load    (set_load2),
        .set_delta   (set_delta2),
        .out_data0   (out_data0_lane2),
        .out_data1   (out_data1_lane2),
        .out_valid   (out_valid_lane2),
        .out_index0  (out_index0_lane2),
        .out_index1  (out_index1_lane2),
        .out_delay   (out_delay2),
        .out_locked  (out_locked[2]),
        .out_overrun (out_overrun[2]),
        .out_clamp   (out_clamp[2]),
        .cfg_select  (cfg_select[2]),
        .cfg_write   (cfg_write),
        .cfg_read    (cfg_read),
        .cfg_index   (cfg_index),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata2),
        .cfg_gain_p  (gain_p),
        .cfg_gain_i  (gain_i),
        .cfg_slice   (slice_level),
        .cfg_rate    (rate),
        .cfg_lock    (lock_level),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[3:0]),
        .scan_out    (lane2_scan_out)
    );

    tsa_lane u_lane3 (
        .clk_core    (clk_core),
        .core_rst_n  (core_rst_n),
        .adc_sample  (adc_lane3),
        .seq_capture (seq_capture[1]),
        .seq_acquire (seq_acquire[1]),
        .cap_read    (cap_read3),
        .cap_addr    (cap_addr3),
        .cap_rdata   (cap_rdata3),
        .set_load    (set_load3),
        .set_delta   (set_delta3),
        .out_data0   (out_data0_lane3),
        .out_data1   (out_data1_lane3),
        .out_valid   (out_valid_lane3),
        .out_index0  (out_index0_lane3),
        .out_index1  (out_index1_lane3),
        .out_delay   (out_delay3),
        .out_locked  (out_locked[3]),
        .out_overrun (out_overrun[3]),
        .out_clamp   (out_clamp[3]),
        .cfg_select  (cfg_select[3]),
        .cfg_write   (cfg_write),
        .cfg_read    (cfg_read),
        .cfg_index   (cfg_index),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata3),
        .cfg_gain_p  (gain_p),
        .cfg_gain_i  (gain_i),
        .cfg_slice   (slice_level),
        .cfg_rate    (rate),
        .cfg_lock    (lock_level),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[3:0]),
        .scan_out    (lane3_scan_out)
    );

    // ------------------------------------------------------------------------
    // Estimator
    // ------------------------------------------------------------------------

    tsa_estimator u_estimator (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .cap0_read     (cap_read0),
        .cap0_addr     (cap_addr0),
        .cap0_rdata    (cap_rdata0),
        .cap1_read     (cap_read1),
        .cap1_addr     (cap_addr1),
        .cap1_rdata    (cap_rdata1),
        .cap2_read     (cap_read2),
        .cap2_addr     (cap_addr2),
        .cap2_rdata    (cap_rdata2),
        .cap3_read     (cap_read3),
        .cap3_addr     (cap_addr3),
        .cap3_rdata    (cap_rdata3),
        .set0_load     (set_load0),
        .set0_delta    (set_delta0),
        .set1_load     (set_load1),
        .set1_delta    (set_delta1),
        .set2_load     (set_load2),
        .set2_delta    (set_delta2),
        .set3_load     (set_load3),
        .set3_delta    (set_delta3),
        .dly0_delay    (out_delay0),
        .dly1_delay    (out_delay1),
        .dly2_delay    (out_delay2),
        .dly3_delay    (out_delay3),
        .est_start     (est_start),
        .est_abort     (est_abort),
        .est_busy      (est_busy),
        .est_loaded    (est_loaded),
        .est_log_valid (est_log_valid),
        .est_log_data  (est_log_data),
        .cfg_nominal0  (nominal0),
        .cfg_nominal1  (nominal1),
        .cfg_floor     (peak_floor),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in[7:4]),
        .scan_out      (estimator_scan_out)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    tsa_scan_compare u_scan_compare (
        .lane0_chain (lane0_scan_out),
        .lane1_chain (lane1_scan_out),
        .lane2_chain (lane2_scan_out),
        .lane3_chain (lane3_scan_out),
        .mismatch    (lane_mismatch)
    );

    // The chain outputs reach the scan ports only in scan mode, so that the
    // ports stay low in the functional mode instead of following the last
    // flip-flop of each chain. The top's own chains are stitched after
    // synthesis, where the flow gates [14:12] alike; they replace the ties
    // on [14:12] and take scan_in[10:8].
    assign scan_out[3:0] = lane0_scan_out & {4{scan_mode}};
    assign scan_out[7:4] = lane_mismatch & {4{scan_mode}};
    assign scan_out[11:8] = estimator_scan_out & {4{scan_mode}};
    assign scan_out[14:12] = 3'b000;

endmodule
