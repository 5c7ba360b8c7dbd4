# Synthesis of sandgrouse_ifu at the slow corner, flattened, with flop names kept.
yosys -import

set top $::env(DESIGN_TOP)
set build $::env(BUILD_DIR)

# cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse steps, then fine with parallel-prefix adders in place of the platform's adder cells
synth -flatten -top $top -run :fine -noabc
synth -top $top -run fine: -noabc -extra-map $::env(ADDER_MAP)
chformal -remove
delete t:\$print
opt -purge

# flops keep the register's name, one bit each
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty [lindex $::env(SYNTH_LIBS) [lsearch -glob $::env(SYNTH_LIBS) *SEQ_LVT*]] \
  {*}[concat {*}[lmap cell $::env(DONT_USE_CELLS) {list -dont_use $cell}]]
opt
setundef -zero

# logic mapping for delay at the target period
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle
abc -script $::env(ABC_SCRIPT) -D $::env(SYNTH_PERIOD_PS) -constr $constraints \
  {*}[concat {*}[lmap lib $::env(SYNTH_LIBS) {list -liberty $lib}]] \
  {*}[concat {*}[lmap cell $::env(DONT_USE_CELLS) {list -dont_use $cell}]]

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat {*}[concat {*}[lmap lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {list -liberty $lib}]]
check -assert -mapped
write_verilog -noexpr -nohex -nodec -noattr $build/synth.v
