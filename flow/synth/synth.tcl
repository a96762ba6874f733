# =============================================================================
# synth.tcl : Yosys synthesis to ASAP7 at the slow corner
# =============================================================================

yosys -import

set design      $::env(DESIGN)
set out_dir     $::env(BUILD_DIR)
set reports_dir $::env(REPORTS_DIR)
source flow/lib/platform.tcl
source flow/$design/setup.tcl

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Macros and instantiated kit cells come in as black boxes from Liberty.
set libs [concat [platform_libs SS] $::macro_libs]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------
read_slang -D SYNTHESIS --top $design --keep-hierarchy --compat=vcs \
  --ignore-assertions {*}$::rtl_files
setattr -unset init
hierarchy -check -top $design
opt_clean -purge

# -----------------------------------------------------------------------------
# Coarse and fine synthesis, by unit
# -----------------------------------------------------------------------------
# The ASAP7 full and half adder map is left out, since its cells are slow at
# this period. Kogge-Stone carry lookahead serves instead.
set synth_args [list -noabc -extra-map $::platform_dir/../common/lcu_kogge_stone.v]
synth -top $design -run :fine {*}$synth_args
synth -top $design -run fine:check {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# Synthesis inserts none. Every clock gate is an fsc_clock_gate instance in
# the RTL, with scan_en as its test enable (specification, section 16).

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------
# Each flop takes the name of the register bit that it drives, which keeps
# equivalence checking simple after flattening.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty [platform_seq_lib SS] {*}$dont_use_args
opt

# -----------------------------------------------------------------------------
# Logic mapping
# -----------------------------------------------------------------------------
setundef -zero
set constr_file $out_dir/objects/abc.constr
file mkdir [file dirname $constr_file]
set constr [open $constr_file w]
puts $constr "set_driving_cell $::abc_driver"
puts $constr "set_load $::abc_load_ff"
close $constr
abc -script $::abc_script {*}$lib_args \
  {*}$dont_use_args -constr $constr_file -D $::synth_period_ps
splitnets
opt_clean -purge

# -----------------------------------------------------------------------------
# Cells by unit
# -----------------------------------------------------------------------------
tee -q -o $reports_dir/synth_cells_by_unit.txt stat -top $design {*}$lib_args

# -----------------------------------------------------------------------------
# Flat netlist
# -----------------------------------------------------------------------------
scratchpad -set flatten.separator .
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$::tie_hi_cell -locell {*}$::tie_lo_cell
opt_clean -purge
tee -o $reports_dir/synth_check.txt check
tee -q -o $reports_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
