# Logic synthesis

yosys -import

set block $::env(FLOW_BLOCK)
set out_dir $::env(FLOW_SYNTH_DIR)
source flow/$block/setup.tcl
source flow/lib/kit.tcl
file mkdir $out_dir

# Take a file from the variant folder in place of the source of the same name.
if {[info exists ::env(FLOW_RTL_VARIANT_DIR)]} {
  set rtl_files [lmap file $rtl_files {
    set variant $::env(FLOW_RTL_VARIANT_DIR)/[file tail $file]
    expr {[file exists $variant] ? $variant : $file}
  }]
}
puts "synth: $design from [llength $rtl_files] files into $out_dir"

# Keep the gate without a test enable out of every mapping step.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# read cells and macros
set cell_lib [kit_cell_liberty slow]
read_liberty -lib $cell_lib
foreach macro $sram_macros {
  read_liberty -lib [kit_sram_liberty $macro slow]
}

# elaborate
set slang_args [list --top $design --ignore-assertions --compat-mode -D SYNTHESIS]
foreach name [concat $hard_blocks $sram_macros] {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design
foreach name $hard_blocks {
  setattr -mod -set keep_hierarchy 1 $name
}

if {[info exists synth_memory_pass] && $synth_memory_pass} {
  # generic synthesis in one, Yosys's memory pass included (see synth_memory_pass in the
  # block's setup)
  synth -flatten -top $design -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
} else {
  # generic synthesis up to the memory step
  synth -flatten -top $design -booth -run begin:coarse
  yosys proc
  check
  flatten
  opt_expr
  opt_clean
  check
  opt -nodffe -nosdff
  fsm
  opt
  wreduce
  peepopt
  opt_clean
  booth
  alumacc
  share
  opt

  # Collect register arrays without widening them or dropping their constant bits. Yosys's
  # memory pass packs small arrays into wide rows and removes constant lanes, which renames
  # the registers, so that sign-off pairs RTL and netlist registers wrongly.
  opt_mem_priority
  opt_mem_feedback
  memory_bmux2rom
  memory_dff
  opt_clean
  memory_share -nowiden
  opt_clean
  memory_collect
  opt_clean

  # generic synthesis from the memory map on
  synth -flatten -top $design -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:
}
opt_clean -purge

# infer clock gates
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $clock_gate_min_flops

# keep register names
splitnets
yosys rename -wire t:*DFF*

# map flops
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# map logic for delay
setundef -zero
set constraint_file $out_dir/$design.abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

# Fix the wire-load model. ABC picks it from the mapped area, and an area near a step of
# the kit's selection table moved the mapping across it (a 2% larger engine doubled its
# cells under the next model).
set abc_lib $out_dir/$design.abc.lib
set handle [open $cell_lib]
set text [read $handle]
close $handle
set selection_start [string first "wire_load_selection (" $text]
set selection_end [string first "\n  \}" $text $selection_start]
if {$selection_start < 0 || $selection_end < 0} {
  error "synth: no wire-load selection table in $cell_lib"
}
set text [string replace $text $selection_start [expr {$selection_end + 3}] \
  "wire_load_selection (\"4_metls_routing\") \{\n    wire_load_from_area (0, 1e+09, $abc_wire_load);\n  \}"]
set handle [open $abc_lib w]
puts -nonewline $handle $text
close $handle
puts "synth: ABC maps with the $abc_wire_load wire-load model at any area"
abc -script flow/stages/abc.script -liberty $abc_lib {*}$dont_use_args -constr $constraint_file -D $clock_period_ps
splitnets
opt_clean -purge

# tie constants
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Join every inferred gate's test enable to scan_en, so that no gate closes during shift
# and every gate follows its enable in capture, as the RTL does.
if {[tee -q -s result.string select -list w:scan_en] eq ""} {
  error "synth: $design has no scan_en port"
}
set joined [tee -q -s result.string select -list t:sg13g2_slgcp_1 %ci1:+\[SCE\] w:* %i %co1:+\[SCE\] t:sg13g2_slgcp_1 %i]
set inferred_gates 0
foreach cell [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
  if {$cell in $joined} {
    continue
  }
  connect -port [lindex [split $cell /] end] SCE scan_en
  incr inferred_gates
}
puts "synth: joined SCE of $inferred_gates inferred clock gates to scan_en"

# drop the parameters that a hardened block's localparams leave on its instances,
# because the block's views have none and the netlist reader rejects them
foreach name $hard_blocks {
  set listing $out_dir/$design.$name.cells.il
  tee -q -o $listing dump t:$name
  set handle [open $listing]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+parameter (?:signed |real )?\\(\S+) } $line -> parameter]} {
      setparam -unset $parameter t:$name
    }
  }
  close $handle
}

# check and write
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
set stat_args [list -liberty $cell_lib]
foreach macro $sram_macros {
  lappend stat_args -liberty [kit_sram_liberty $macro slow]
}
tee -q -o $out_dir/$design.stat.txt stat {*}$stat_args

# report the size with and without buffers
set all_cells [llength [tee -q -s result.string select -list t:sg13g2_*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_*]]
set ties [llength [tee -q -s result.string select -list t:sg13g2_tie*]]
set flops [llength [tee -q -s result.string select -list t:sg13g2_df*]]
set macros [llength [tee -q -s result.string select -list t:RM_IHPSG13_* {*}[lmap name $hard_blocks {string cat t:$name}]]]
set stat_text [tee -q -s result.string stat {*}$stat_args]
regexp {Chip area for module [^:]*: ([0-9.]+)} $stat_text -> area
set handle [open $out_dir/$design.cells w]
foreach {key value} [list cells $all_cells buffers $buffers cells_without_buffers [expr {$all_cells - $buffers}] \
    logic_cells [expr {$all_cells - $buffers - $ties}] ties $ties flops $flops clock_gates_inferred $inferred_gates \
    macros $macros area_um2 [format %.0f $area]] {
  puts $handle "$key $value"
  puts "synth: $key $value"
}
close $handle
