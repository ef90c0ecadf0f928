# ------------------------------------------------------------------
# synchronizer.tcl            Strobe synchronizer wire kept from repair
# ------------------------------------------------------------------
# Runs after the chains are stitched, since a dont_touch net takes no
# new pin. A buffer between the stages would eat the first stage's
# settling time.

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    if { ![string match u_strobe.u_synchronizer.first_stage* [$inst getName]] } {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    $net setDoNotTouch 1
    utl::info FLW 976 "kept from repair: [$net getName]"
    incr kept
}
if { $kept != 1 } {
    utl::error FLW 977 "expected one strobe synchronizer first stage, found $kept"
}
