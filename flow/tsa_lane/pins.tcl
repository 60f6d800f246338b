# ============================================================================
# pins.tcl : lane pin placement
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

set die [[ord::get_db_block] getDieArea]
set middle [microns [expr {[$die dx] / 2}]]

# ----------------------------------------------------------------------------
# South edge, M5
# ----------------------------------------------------------------------------
# The converter samples come from the west end of the centre channel. The
# clock pin is at the middle of the edge, where the top's trunk taps it.
set offset [place_edge_pins south M5 [port_bits adc_sample*] 4.0 0.192]
set offset [place_edge_pins south M5 {seq_capture seq_acquire core_rst_n} [expr {$offset + 2.0}] 0.192]
place_edge_pins south M5 clk_core $middle 0.192
place_edge_pins south M5 [concat scan_en scan_mode [port_bits scan_in*] [port_bits scan_out*]] \
    [expr {$middle + 2.0}] 0.192

# ----------------------------------------------------------------------------
# East edge, M4
# ----------------------------------------------------------------------------
# The groups start above the capture buffer and its halo, capture read
# port first, so that in the mirrored south row they face the channel too.
set buffer_height [microns [[[ord::get_db] findMaster fakeram7_64x28] getHeight]]
set offset [expr {[microns [[[ord::get_db_block] getCoreArea] yMin]] + $buffer_height + 3.0}]
foreach group {
    {cap_read cap_addr* cap_rdata*}
    {set_load set_delta*}
    {out_data0* out_data1* out_valid* out_index0* out_index1* out_delay* out_locked out_overrun out_clamp}
    {cfg_select cfg_write cfg_read cfg_index* cfg_wdata* cfg_rdata* cfg_gain_p* cfg_gain_i*
     cfg_slice* cfg_rate* cfg_lock*}
} {
    set names {}
    foreach pattern $group { lappend names {*}[port_bits $pattern] }
    set offset [expr {[place_edge_pins east M4 $names $offset 0.192] + 1.0}]
}
