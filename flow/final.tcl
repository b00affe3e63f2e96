source $env(FLOW_SOURCE)/load.tcl
read_db $env(FLOW_DIR)/6_3_fill.odb
set out $env(FLOW_DIR)/final
file mkdir $out

# SUPPLIES
global_connect
write_db $out/$env(DESIGN_NAME).odb

# DEF
# Routing obstructions would stream as blockage shapes into the GDS, so they stay in the database only.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $out/$env(DESIGN_NAME).def

# NETLISTS
# The plain netlist leaves out the cells without logic, and the one with supply pins keeps every cell.
set physical [concat $env(FILL_CELLS) $env(TAP_CELL)]
write_verilog -remove_cells $physical $out/$env(DESIGN_NAME).v
write_verilog -include_pwr_gnd $out/$env(DESIGN_NAME)_power.v
