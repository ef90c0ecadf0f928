# ------------------------------------------------------------------
# axis_bad.mk                 Partition settings with known faults
# ------------------------------------------------------------------
# Signal routing reaches TopMetal2, above the partition's Metal5.

export DESIGN_NAME       = axis
export CORE_AREA         = 1.92 3.78 852.00 1069.74
export MAX_ROUTING_LAYER = TopMetal2
export SCAN_CHAINS       = 2
