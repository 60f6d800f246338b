# ============================================================================
# spare_clock.tcl : clock leaves and hold figures for the spare list
# ============================================================================

set corner $::env(SPARE_CORNER)
set output $::env(SPARE_OUTPUT)

foreach file $::env(SPARE_LIBERTY) {
    read_liberty $file
}
read_db $::env(SPARE_ODB)
read_spef $::env(SPARE_SPEF)

# Sign-off writes its effective constraints in ns, fF and kohm, whatever the
# Liberty units are, so they are read in those units and the figures are
# reported in ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(SPARE_SDC)
set_cmd_units -time ps -capacitance fF

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set channel [open $output w]

proc um {value} {
    return [format %.3f [expr {$value / double($::microns)}]]
}

proc emit {args} {
    puts $::channel [join $args \t]
}

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------
if {$corner eq "FF"} {
    set margin $::env(SPARE_HOLD_MARGIN)
    set worst {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin \
                     -group_path_count 10000000 -endpoint_path_count 1] {
        set pin [$end pin]
        if {[$pin is_top_level_port]} continue
        set instance [get_full_name [$pin instance]]
        set slack [get_property $end slack]
        if {![dict exists $worst $instance] || $slack < [dict get $worst $instance]} {
            dict set worst $instance $slack
        }
    }
    dict for {instance slack} $worst {
        emit hold $instance [format %.1f $slack]
    }
    close $channel
    puts "spare_clock FF: [dict size $worst] registers under $margin ps of hold"
    exit
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# As in the top check: the registers that capture timed paths from the
# inputs, and those that launch into the timed outputs
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $sources} continue
    set port
}]
set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000] {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
    dict set port_registers [get_full_name [[$end pin] instance]] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000] {
    if {![$end is_output_delay]} continue
    foreach start [get_fanin -to [[$end path] pin] -flat -startpoints_only] {
        if {[$start is_top_level_port]} continue
        dict set port_registers [get_full_name [$start instance]] 1
    }
}
foreach instance [dict keys $port_registers] {
    emit port $instance
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Buffers and inverters pass the clock on. Any other cell on the way (the
# ICGs) makes every leaf below it gated. Inverters with an open output are
# the tree's dummy loads.
set partitions $::env(SPARE_PARTITIONS)
set leaves 0
foreach name $::env(SPARE_CLOCKS) {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} { error "no clock $name in $::env(SPARE_SDC)" }
    set port [$block findBTerm [get_full_name [get_property $clock sources]]]
    if {$port eq "NULL"} { error "clock $name has no port in the database" }

    set queue [list [list [$port getNet] "[$port getName] port" 0 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net driver gated inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1

        set sinks {}
        set worst 0.0
        set partition 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            set pin [get_pins -quiet [$instance getName]/[[$iterm getMTerm] getName]]
            set cell [get_lib_cells -quiet */$master]

            if {$master in $partitions} {
                set partition 1
                continue
            }
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                set step [get_property $cell is_inverter]
                set through 0
            } elseif {$pin ne "" && [get_property $pin is_register_clock] && ![string match ICG* $master]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} { error "no shape for clock pin [$instance getName]/[[$iterm getMTerm] getName]" }
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                set worst [expr {max($worst, $slew)}]
                lappend sinks [list [$instance getName] [um $x] [um $y]]
                continue
            } else {
                set step 0
                set through 1
            }
            foreach output [$instance getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lappend queue [list [$output getNet] "[$instance getName] $master" \
                                   [expr {$gated || $through}] [expr {$inverted ^ $step}]]
            }
        }
        if {![llength $sinks]} continue

        incr leaves
        emit leaf [$net getName] $name {*}$driver $gated $inverted $partition [format %.1f $worst] [llength $sinks]
        foreach sink $sinks {
            emit sink [$net getName] {*}$sink
        }
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every spare's placement is written, so that the list can hold the DEF
# that it reads to this database.
set flops 0
foreach instance [$block getInsts] {
    if {![string match spare_* [$instance getName]]} continue
    lassign [$instance getLocation] x y
    emit spare [$instance getName] [[$instance getMaster] getName] $x $y [$instance getOrient]
    set iterm [$instance findITerm CLK]
    if {$iterm eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "no shape for [$instance getName]/CLK" }
    emit flop [$instance getName] [um $x] [um $y]
    incr flops
}

close $channel
puts "spare_clock $corner: $leaves leaf nets, [dict size $port_registers] port registers, $flops spare flops"
