yosys -import

set out $env(FLOW_DIR)
set liberty $env(SLOW_LIB)
set macro_libs {}
foreach macro $env(SRAM_MACROS) { lappend macro_libs $out/views/$macro.lib }
set dont_use {}
foreach cell $env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

# CELLS AND MACROS AS BLACK BOXES
foreach lib [concat [list $liberty] $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $env(DESIGN_NAME) \
    -G CHANNELS=$env(CHANNELS) {*}$env(RTL_FILES)
setattr -unset init
hierarchy -check -top $env(DESIGN_NAME)
opt_clean -purge

# Units stay whole modules, so that equal registers of different lanes are never merged
# and every cell keeps its unit's name for the floorplan.
if {$env(SYNTH_KEEP_HIERARCHY)} {
    setattr -mod -set keep_hierarchy 1 A:top %n
}
setattr -set keep 1 t:sky130_sram_* t:sky130_fd_sc_hd__sdlclkp_*

# COARSE AND FINE
# The coarse steps of synth are run one by one so that memory gets -nowiden. A widened register
# array is mapped as rows of several elements (state_block[1][20] would hold element 18, bit 2),
# and its flip-flops then no longer carry the RTL's element and bit in their names.
yosys proc
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean

# -noabc leaves adders to the delay-driven mapping below, with Kogge-Stone carry units;
# the kit's full-adder map gives slow ripple chains at the slow corner.
synth -top $env(DESIGN_NAME) -noabc -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*
yosys rename -wire -suffix _reg t:*dff*

# FLIP-FLOPS AND LOGIC
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero
set constraints [open $out/synth/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
abc -script $env(FLOW_SOURCE)/abc.script -liberty $liberty {*}$dont_use \
    -constr $out/synth/abc.constr -D $env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge

# TIES AND PORT BUFFERS
hilomap -singleton -hicell $env(TIE_CELL) HI -locell $env(TIE_CELL) LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

# NETLIST
tee -o $out/reports/synth_stat.txt stat -liberty $liberty {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/synth/lmux.v
