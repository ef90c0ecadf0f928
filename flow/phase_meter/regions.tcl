# ------------------------------------------------------------------
# regions.tcl                 Top logic held beside its pins
# ------------------------------------------------------------------
# Runs before the first global placement, once the rows are cut and
# the pins constrained. The reference fence is sized from its members'
# area, so it follows the netlist.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]

set keepout 30.0
set row_height 3.78
set site_width 0.48

proc members { block pattern } {
    set found {}
    foreach inst [$block getInsts] {
        if { [string match $pattern [$inst getName]] } {
            lappend found $inst
        }
    }
    if { [llength $found] == 0 } {
        utl::error FLW 971 "no instance matches $pattern"
    }
    return $found
}

proc cell_area { instances } {
    set area 0.0
    foreach inst $instances {
        set master [$inst getMaster]
        set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] *
                                 [ord::dbu_to_microns [$master getHeight]] }]
    }
    return $area
}

# Synthesis names registers by their module but not the gates between
# them, so each fence also takes every cloud of gates of which it owns
# more than half the registers. Other clouds stay free. Macro pins do not count, and nets of over 64
# gates (resets, scan enable) do not join clouds.
proc is_register { inst } {
    set master [$inst getMaster]
    return [expr { [$master getType] == "BLOCK" || [$master findMTerm CLK] != "NULL" }]
}

proc cloud_root { id } {
    global cloud_parent
    while { $cloud_parent($id) != $id } {
        set cloud_parent($id) $cloud_parent($cloud_parent($id))
        set id $cloud_parent($id)
    }
    return $id
}

# $owners maps a register's name to its fence; the result maps each
# fence to the gates that join it.
proc cloud_members { block owners } {
    global cloud_parent
    array unset cloud_parent
    set nets {}
    foreach net [$block getNets] {
        if { [lsearch {POWER GROUND CLOCK} [$net getSigType]] >= 0 } {
            continue
        }
        set gates {}
        set registers {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if { [[$inst getMaster] getType] == "BLOCK" } {
                continue
            }
            if { [is_register $inst] } {
                lappend registers [$inst getName]
            } else {
                lappend gates $inst
                if { ![info exists cloud_parent($inst)] } {
                    set cloud_parent($inst) $inst
                }
            }
        }
        if { [llength $gates] == 0 || [llength $gates] > 64 } {
            continue
        }
        set first [cloud_root [lindex $gates 0]]
        foreach gate [lrange $gates 1 end] {
            set cloud_parent([cloud_root $gate]) $first
        }
        lappend nets [list [lindex $gates 0] $registers]
    }

    set labels [dict create]
    foreach entry $nets {
        lassign $entry gate registers
        set root [cloud_root $gate]
        foreach register $registers {
            set owner [expr { [dict exists $owners $register] ? [dict get $owners $register] : "free" }]
            dict set labels $root $register $owner
        }
    }

    set owner_of [dict create]
    dict for {root registers} $labels {
        set counts [dict create]
        foreach owner [dict values $registers] {
            dict incr counts $owner
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        if { $best != "free" && 2 * [dict get $counts $best] > [dict size $registers] } {
            dict set owner_of $root $best
        }
    }
    set joined [dict create]
    foreach gate [array names cloud_parent] {
        set root [cloud_root $gate]
        if { [dict exists $owner_of $root] } {
            dict lappend joined [dict get $owner_of $root] $gate
        }
    }
    return $joined
}

# Other cells stay out of a fence, and repair buffers join none.
proc fence { block name boxes instances } {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [$block micronsToDbu $x0] [$block micronsToDbu $y0] \
            [$block micronsToDbu $x1] [$block micronsToDbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    utl::info FLW 972 [format "fence %s: %d cells, %.0f um2 of cells" $name \
        [llength $instances] [cell_area $instances]]
}

proc row_orient { block y } {
    foreach row [$block getRows] {
        if { [lindex [$row getOrigin] 1] == [$block micronsToDbu $y] } {
            return [$row getOrient]
        }
    }
    utl::error FLW 975 "no row at y = $y um"
}

proc pin_centre { iterm } {
    set box [$iterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ------------------------------------------------------------------
# Converter capture registers
# ------------------------------------------------------------------
# The sample's 0.7 ns hold and 2.4 ns valid time are budgeted with no
# wire, so each register that the converter's sample_data pins load
# is fixed in the first rows north of the keep-out ring, over its own
# group of twelve pins. They are not marked dont_touch, because the
# chains and the tree must still connect to them.
set converter [$block findInst u_converter]
set conv_box  [$converter getBBox]
set conv_x0   [ord::dbu_to_microns [$conv_box xMin]]
set conv_x1   [ord::dbu_to_microns [$conv_box xMax]]
set ring_y1   [expr { [ord::dbu_to_microns [$conv_box yMax]] + $keepout }]
set first_row [expr { $core_y0 + ceil(($ring_y1 - $core_y0) / $row_height) * $row_height }]

set capture [dict create]
foreach iterm [$converter getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^sample_data\[(\d+)\]$} $pin -> bit] } {
        continue
    }
    set registers {}
    foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if { [$load isInputSignal] && [[$inst getMaster] findMTerm SCD] != "NULL" } {
            lappend registers $inst
        }
    }
    if { [llength $registers] != 1 } {
        utl::error FLW 973 "$pin loads [llength $registers] registers, expected one"
    }
    dict lappend capture [expr { $bit / 12 }] [list [lindex [pin_centre $iterm] 0] [lindex $registers 0]]
}

set per_row 4
set capture_top $first_row
dict for {lane entries} $capture {
    set entries [lsort -integer -index 0 $entries]
    set xs [lmap entry $entries { lindex $entry 0 }]
    set centre [ord::dbu_to_microns [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }]]
    set width  [ord::dbu_to_microns [[[lindex $entries 0 1] getMaster] getWidth]]
    set x_left [expr { floor(($centre - $per_row * $width / 2) / $site_width) * $site_width }]
    set index 0
    foreach entry $entries {
        set inst [lindex $entry 1]
        set row  [expr { $index / $per_row }]
        set x [expr { $x_left + ($index % $per_row) * $width }]
        set y [expr { $first_row + $row * $row_height }]
        $inst setOrient [row_orient $block $y]
        $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
        $inst setPlacementStatus FIRM
        set capture_top [expr { max($capture_top, $y + $row_height) }]
        incr index
    }
}
utl::info FLW 974 [format "capture registers fixed in rows from %.2f to %.2f um" $first_row $capture_top]

# ------------------------------------------------------------------
# Fence members
# ------------------------------------------------------------------
set named [dict create \
    reference [concat [members $block u_reference.*] [members $block u_reference_accumulator.*]]]
set owners [dict create]
dict for {name instances} $named {
    foreach inst $instances {
        if { [is_register $inst] } {
            dict set owners [$inst getName] $name
        }
    }
}
set joined [cloud_members $block $owners]
set fenced [dict create]
dict for {name instances} $named {
    set gates [expr { [dict exists $joined $name] ? [dict get $joined $name] : {} }]
    dict set fenced $name [lsort -unique [concat $instances $gates]]
}

# ------------------------------------------------------------------
# Reference channel
# ------------------------------------------------------------------
# Its detector and accumulator take the band north of the capture
# rows, as wide as the ring, at 40% density. At half density the wires
# that leave it north for the partitions overflowed global routing
# along its north edge.
set reference [dict get $fenced reference]
set ref_x0 [expr { $conv_x0 - $keepout }]
set ref_x1 [expr { $conv_x1 + $keepout }]
set ref_y0 [expr { $capture_top + $row_height }]
set ref_y1 [expr { $ref_y0 + 2.5 * [cell_area $reference] / ($ref_x1 - $ref_x0) }]
fence $block reference [list [list $ref_x0 $ref_y0 $ref_x1 $ref_y1]] $reference

# ------------------------------------------------------------------
# Strobe synchronizer
# ------------------------------------------------------------------
# Both stages and the edge register share a small fence at the strobe
# pin. The wire between the stages is kept from repair once the chains
# are stitched (synchronizer.tcl).
set strobe_pin [lindex [[$block findBTerm strobe] getBPins] 0]
set strobe_y   [ord::dbu_to_microns [[$strobe_pin getBBox] yMin]]
set stages [concat [members $block u_strobe.u_synchronizer.*] [members $block u_strobe.previous*]]
fence $block strobe [list [list $core_x0 [expr { $strobe_y - 15.12 }] \
    [expr { $core_x0 + 48.0 }] [expr { $strobe_y + 15.12 }]]] $stages
