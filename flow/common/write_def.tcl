# ------------------------------------------------------------------
# write_def.tcl               Saved stage as DEF and netlist
# ------------------------------------------------------------------
# Other tools cannot read the layout database, so each stage that
# leaves the flow is passed on as DEF and Verilog.

set stage $env(RESULTS_DIR)/$env(STAGE)
read_db $stage.odb
write_def $stage.def
write_verilog $stage.v
