# ------------------------------------------------------------------
# scan_replace.tcl            Swap every flip-flop for its scan twin
# ------------------------------------------------------------------
# Runs after the floorplan and before the power grid, because the
# grid must not exist yet when instances are recreated. Each flop
# keeps its instance name, so equivalence and sign-off pair it with
# the RTL register. SCE goes to scan_en; SCD stays open until the
# chains are stitched after the first global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin [dict create \
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
    utl::error FLW 901 "scan_en has no net in [$block getName]"
}

set swapped 0
set unknown {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![dict exists $scan_twin $master_name] } {
        if { [regexp {^sg13g2_df} $master_name] } {
            lappend unknown [$inst getName]
        }
        continue
    }
    set name   [$inst getName]
    set twin   [$db findMaster [dict get $scan_twin $master_name]]
    set scan   [odb::dbInst_create $block $twin "${name}__scan"]

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" } {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable

    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

if { [llength $unknown] > 0 } {
    utl::error FLW 902 "flops without a scan twin: [lrange $unknown 0 9]"
}
utl::info FLW 903 "scan replace: $swapped flops swapped"
