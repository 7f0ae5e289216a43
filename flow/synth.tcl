yosys -import
source flow/kit.tcl

set top $::env(TOP)
set run $::env(RUN_DIR)

# LIBRARIES
read_liberty -overwrite -setattr liberty_cell -lib $slow_cell_lib {*}$slow_macro_libs

# RTL
set slang_args [list --top $top --ignore-assertions --keep-hierarchy]
foreach name [concat $macro_names sg13g2_slgcp_1] {
  lappend slang_args --blackboxed-module $name
}
foreach parameter [split [string trim $::env(SYNTH_PARAMETERS)]] {
  if {$parameter ne ""} {
    lappend slang_args -G $parameter
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# FLATTENING
# The hierarchy is kept through reading and flattened here, as sign-off reads the RTL, so that arrays of registers are widened into the same words and the netlist's registers carry the RTL reading's names.
yosys proc
yosys setattr -mod -unset keep_hierarchy
yosys setattr -unset keep_hierarchy
yosys flatten -noscopeinfo

# KEPT REGISTERS
# A keep on a register's wire does not stop opt_merge from folding equal copies into one flop, so the flops that drive kept wires get the attribute themselves.
yosys setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i

# COARSE SYNTHESIS
synth -flatten -top $top -run :fine

# FINE SYNTHESIS
# synth's fine step runs here command by command, so that the registers are named where they are single-bit flip-flops and the RTL's logic is still whole. Adders are mapped in it, so the parallel-prefix map goes with it.
yosys opt -fast -full
yosys memory_map
yosys opt -full
yosys techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# REGISTER NAMES
# Each register is named after its output wire here, before ABC and the later passes leave it another of the wire's aliases (a submodule's port, or the alias that sorts first), so that the netlist's registers carry the RTL's names for sign-off's RTL comparison, equivalence and the scan reports.
yosys splitnets
yosys opt_clean
yosys rename -wire t:*DFF*

# REGISTERS KEPT APART
# From here on the flip-flops of motion compensation and the window fill are not merged, even where two of them are found equal: sign-off's RTL comparison could not pair the registers that this late merging folded together there, and failed on every register that depends on them (run record 35). Other flip-flops, and all other cells, merge as in opt. Each pass is opt -fast's, with opt_merge's selection narrowed; the first leaves multiplexers unmerged, as opt does.
proc opt_keeping_registers {{clean_args {}}} {
  for {set pass 0} {$pass < 4} {incr pass} {
    yosys opt_expr
    yosys opt_merge {*}[expr {$pass ? {} : {-nomux}}] */compensation.* */fill.* %u t:*DFF* %i %n
    yosys opt_dff
    yosys opt_clean {*}$clean_args
  }
}
opt_keeping_registers
yosys abc
opt_keeping_registers
yosys hierarchy -check
yosys check
opt_keeping_registers -purge

# FLOPS
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_cell_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
# The period comes from the functional constraints, and ABC maps for delay, because the area-first script misses it at this size.
set sdc [open constraints/func.sdc]
regexp {create_clock -name clk -period ([0-9.]+)} [read $sdc] -> period_ns
close $sdc
set constraint_file $run/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $driver_cell"
puts $constraint "set_load 6.0"
close $constraint
abc -script flow/abc.script -liberty $slow_cell_lib {*}$dont_use_args -constr $constraint_file -D [expr {round($period_ns * 1000)}]

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
set stat_args {}
foreach lib [concat $slow_cell_lib $slow_macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $run/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $run/synth.v

# CELL COUNT
set all_cells [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_*]]
set ties [llength [tee -q -s result.string select -list t:sg13g2_tie*]]
set logic_cells [expr {$all_cells - $buffers - $ties}]
puts "CELLS all $all_cells buffers $buffers ties $ties logic $logic_cells"
set count [open $run/synth_cells.txt w]
puts $count "logic_cells $logic_cells"
puts $count "buffers $buffers"
puts $count "ties $ties"
close $count
