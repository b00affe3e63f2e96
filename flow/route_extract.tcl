# OpenRCX with the kit's rules for each corner (maximum for ss, minimum for ff), as the checks extract.
# The database is not written, since the extraction reorders its wires.
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(SRAM_MACROS) {
    read_lef $env(FLOW_DIR)/views/$macro.lef
}
read_db $env(FLOW_DIR)/6_2_route.odb
set reports $env(FLOW_DIR)/reports
file mkdir $reports

foreach corner {ss ff} rules {max min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $reports/eco_before_$corner.spef
}
