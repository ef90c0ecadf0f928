# ------------------------------------------------------------------
# scan_stitch.tcl             Scan chains stitched by placed location
# ------------------------------------------------------------------
# Runs after the first global placement. The level's own scan flops
# are ordered in horizontal bands, alternating direction, and cut
# into SCAN_CHAINS equal runs, so each chain covers one compact area.
# Where partitions are instanced, chain k continues through chain k
# of each partition from west to east, with a lockup latch between
# each two partitions.

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(SCAN_CHAINS)
set band   [$block micronsToDbu $::env(SCAN_BAND_HEIGHT)]

proc scan_net { block iterm } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]__[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc port_net { block name } {
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" } {
        utl::error FLW 911 "port $name not found"
    }
    set net [$bterm getNet]
    if { $net == "NULL" } {
        set net [odb::dbNet_create $block "${name}__net"]
        $bterm connect $net
    }
    return $net
}

# An output port that the RTL ties low is moved onto the chain's net,
# and the tie cell that drove it is removed.
proc drive_port { block name net } {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if { $old != "NULL" } {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if { [regexp {^sg13g2_tie} [[$inst getMaster] getName]] } {
                odb::dbInst_destroy $inst
            }
        }
        if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# ------------------------------------------------------------------
# Own scan flops, synchronizer pairs kept together
# ------------------------------------------------------------------
set flops {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master findMTerm SCD] != "NULL" } {
        lappend flops $inst
    } elseif { [$master findMTerm {scan_in[0]}] != "NULL" } {
        lappend partitions $inst
    }
}

# A synchronizer's first stage is followed straight by its second
# stage, which already reads its Q, so no chain gives the first stage
# a new load or ends on it.
set follower [dict create]
set pattern  [expr { [info exists ::env(SCAN_SYNCHRONIZER_PATTERN)] ? $::env(SCAN_SYNCHRONIZER_PATTERN) : {} }]
foreach inst $flops {
    set name [$inst getName]
    set matched 0
    foreach glob $pattern {
        if { [string match $glob $name] } {
            set matched 1
        }
    }
    if { !$matched } {
        continue
    }
    set q_net [[$inst findITerm Q] getNet]
    set second {}
    foreach iterm [$q_net getITerms] {
        if { [[$iterm getMTerm] getName] == "D" && [[$iterm getInst] findITerm SCD] != "NULL" } {
            set second [$iterm getInst]
        }
    }
    if { $second == {} } {
        utl::error FLW 912 "synchronizer stage $name drives no second stage"
    }
    dict set follower $name $second
}
set followers [dict values $follower]

set keyed {}
foreach inst $flops {
    if { [lsearch -exact $followers $inst] >= 0 } {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $key $inst]
}
# Tcl's sort is stable, so sorting by position and then by band
# keeps each band in its own direction.
set sequence {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    lappend sequence $inst
    if { [dict exists $follower [$inst getName]] } {
        lappend sequence [dict get $follower [$inst getName]]
    }
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------
set total [llength $sequence]
set tiehi [$db findMaster sg13g2_tiehi]
set latch [$db findMaster sg13g2_dllrq_1]
set clock [port_net $block clk]

set partitions [lsort -command {apply {{a b} {
    expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
}}} $partitions]

set lengths {}
for { set k 0 } { $k < $chains } { incr k } {
    set first [expr { $k * $total / $chains }]
    set last  [expr { ($k + 1) * $total / $chains - 1 }]
    set net   [port_net $block "scan_in\[$k\]"]

    # Own segment
    for { set i $first } { $i <= $last } { incr i } {
        set inst [lindex $sequence $i]
        [$inst findITerm SCD] connect $net
        set net [scan_net $block [$inst findITerm Q]]
    }

    # Partitions, west to east, with a lockup latch between each two.
    # The last partition drives the scan output port straight: a latch
    # there would open on the falling edge and leave half a cycle for
    # the wire across the row and the port's budget, which no placement
    # meets, while nothing after the port needs its hold margin.
    foreach part $partitions {
        set pin_in  [$part findITerm "scan_in\[$k\]"]
        set pin_out [$part findITerm "scan_out\[$k\]"]
        $pin_in disconnect
        $pin_in connect $net
        $pin_out disconnect
        set out_net [odb::dbNet_create $block "[$part getName]__scan_out_$k"]
        $pin_out connect $out_net
        set net $out_net
        if { $part == [lindex $partitions end] } {
            break
        }

        set name  "[$part getName]__lockup_$k"
        set lock  [odb::dbInst_create $block $latch $name]
        set tie   [odb::dbInst_create $block $tiehi "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset"]
        [$tie findITerm L_HI] connect $tie_net
        [$lock findITerm RESET_B] connect $tie_net
        [$lock findITerm GATE_N] connect $clock
        [$lock findITerm D] connect $out_net
        set net [scan_net $block [$lock findITerm Q]]

        # Lockup beside the partition's own scan output pin
        set box [$pin_out getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { [$box yMin] - [$block micronsToDbu 20] }]
        $lock setLocation $x $y
        $lock setPlacementStatus PLACED
        $tie setLocation $x [expr { $y - [$block micronsToDbu 4] }]
        $tie setPlacementStatus PLACED
    }

    drive_port $block "scan_out\[$k\]" $net
    lappend lengths [expr { $last - $first + 1 }]
}

utl::info FLW 913 "scan stitch: $total own flops in $chains chains ($lengths), [llength $partitions] partitions"
