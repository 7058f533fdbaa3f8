# Filterbank trial synthesis
#
# Run from the repository root with UNIT set to fbc_analysis or fbc_synthesis:
#   UNIT=fbc_analysis yosys -c tests/filterbank/synthesize.tcl
# The steps follow the project synthesis stage, so the counts match what the top sees.

yosys -import

set unit $::env(UNIT)
set platform $::env(FLOW_HOME)/platforms
set cells $platform/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
set output build/filterbank/synth
file mkdir $output
puts "synthesize: $unit"

set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_sdfbbp_1
              sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  lappend dont_use -dont_use $cell
}

# read the design, the memory macro as a black box
read_liberty -lib $cells
read_liberty -lib $sram
read_slang --top $unit --ignore-assertions --compat-mode -D SYNTHESIS \
  --blackboxed-module RM_IHPSG13_1P_64x64_c2_bm_bist \
  rtl/fbc_pkg.sv rtl/fbc_prototype_pkg.sv rtl/fbc_sram_sp64x64.sv rtl/$unit.sv
setattr -unset init
hierarchy -check -top $unit

# generic synthesis and clock gates
synth -flatten -top $unit -booth -noabc -extra-map $platform/common/lcu_kogge_stone.v
opt_clean -purge
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 8

# map to the slow-corner cells for a 7.5 ns clock
dfflibmap -liberty $cells {*}$dont_use
opt
setundef -zero
set constraint_file $output/$unit.abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script flow/stages/abc.script -liberty $cells {*}$dont_use -constr $constraint_file -D 7500
opt_clean -purge

# report
check -assert -mapped
tee -o $output/$unit.stat.txt stat -liberty $cells -liberty $sram
write_verilog -noattr $output/$unit.netlist.v
