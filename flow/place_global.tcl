source $env(FLOW_SOURCE)/load.tcl
read_db $env(FLOW_DIR)/3_pdn.odb
source $env(FLOW_SOURCE)/scan_swap.tcl
read_sdc $env(SDC_FILE)
source $env(FLOW_SOURCE)/rc.tcl
set_dont_use $env(DONT_USE_CELLS)
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock met3-$env(MAX_ROUTING_LAYER)

source $env(FLOW_SOURCE)/read_registers.tcl
source $env(FLOW_SOURCE)/lane_registers.tcl

# GLOBAL PLACEMENT
global_placement -density $env(PLACE_DENSITY) {*}$env(GPL_ARGS)

source $env(FLOW_SOURCE)/gate_rows.tcl
foreach flop [concat $read_registers $gate_row_flops] { $flop setPlacementStatus PLACED }

# SCAN CHAINS
source $env(FLOW_SOURCE)/scan_stitch.tcl

# LEGALIZATION
# The cells are made legal here, so that the checks and the early sign-off judge rows, taps and keep-outs.
set_placement_padding -global -left $env(CELL_PAD_SITES) -right $env(CELL_PAD_SITES)
set_placement_padding -masters $env(TIE_CELL) -left 1 -right 1
detailed_placement

write_db $env(FLOW_DIR)/4_1_global.odb
