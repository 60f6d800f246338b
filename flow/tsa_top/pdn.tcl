# ============================================================================
# pdn.tcl : top-level power grid and mesh
# ============================================================================

source $::env(FLOW_LEVEL)/layout.tcl

set layout [top_layout]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The channels' M5 and M6 tracks are left to the buses, so obstructions keep
# the grid's straps out of them until the grid is built.
# The island's straps reach four rows past it on either side, since the
# rails of its outer rows were otherwise left without a strap (PDN-0179).
set ::channel_obstructions {}
foreach box [channel_keepouts $layout 1080] {
    foreach layer {M5 M6} {
        lappend ::channel_obstructions [odb::dbObstruction_create [ord::get_db_block] \
            [[[ord::get_db] getTech] findLayer $layer] {*}$box]
    }
}

# ----------------------------------------------------------------------------
# Standard cell grid and mesh
# ----------------------------------------------------------------------------
# M1 to M6 match the partitions' grid. M7 crosses the partitions' M6 supply
# pins, and M8 and M9 carry power only, each rail every 8 um, so that a
# 16 um bump pad always covers two straps of its rail. The M9 straps are the
# block's supply pins.
set core_bottom [lindex [layout_um [dict get $layout core]] 1]
set channel_middle [layout_um [dict get $layout channel_middle]]

# The first strap of each layer is VDD, and offsets are to its centre. The
# M6 pair is centred on the centre channel's mid-line and the first M7 pair
# lies inside the channel's open mouth, so the mouth's port buffers reach
# both rails.
set m6_offset [expr {fmod($channel_middle + 1.62 - $core_bottom, 6.48)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3 -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.952 -pitch 6.48 -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 1.5 -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0 -starts_with POWER

# The default V6 and V8 arrays break the deck's cut spacing, so both get a
# wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition's M6 straps are its supply pins. The top's M7 straps run
# over the partition and drop onto them.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells {tsa_lane tsa_estimator} -halo {2 2 2 2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Skew logs
# ----------------------------------------------------------------------------
# The log's supply rails are on M4. The M5 straps cross it and drop onto them.
define_pdn_grid -name logs -voltage_domains CORE -macro \
    -cells fakeram7_256x32 -halo {2 2 2 2}
add_pdn_connect -grid logs -layers {M4 M5}
add_pdn_connect -grid logs -layers {M5 M6}
