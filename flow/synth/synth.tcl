# Yosys synthesis of one level to sky130hd cells
yosys -import

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set files $::env(SYNTH_FILES)
set black_boxes [expr {[info exists ::env(SYNTH_BLACK_BOXES)] ? $::env(SYNTH_BLACK_BOXES) : ""}]
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
set clock_period_ps $::env(CLOCK_PERIOD_PS)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
file mkdir $build_dir/reports

# Cells and macros as black boxes
read_liberty -lib -ignore_miss_func $slow_lib
foreach lib $macro_libs {
  read_liberty -lib -ignore_miss_func $lib
}

# RTL
# Assertions are for simulation only, and arrays stay registers because
# memory mapping refuses the per-slot gated clocks of the strip queues
set slang_args [list --top $block --ignore-assertions --no-implicit-memories]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $block

# Generic synthesis
# No adder map and no ABC pass inside synth: a single delay-driven ABC run
# below maps the whole netlist against the clock period, which at this
# size is faster than the area-oriented defaults by several nanoseconds.
synth -top $block -flatten -noabc
opt -purge

# Register names
# Split buses and name each flop after its output net, so that the
# equivalence and crossing checks find registers by their RTL names.
splitnets
yosys rename -wire t:*DFF*

# Flops
# Plain flops only: scan replacement happens in OpenROAD, and enable flops
# (edfxtp) would become the slow sedfxtp there.
dfflibmap -liberty $slow_lib -dont_use *edf* -dont_use *sdf* -dont_use *lpflow*
opt

# Logic
# The stock delay script spends over a quarter of an hour on the strip in
# its fraig and scorr steps. This one keeps the delay-driven mapping and
# gave the same area within 3% in a few minutes.
# In the strip a222oi_1 is barred: the cell has no stronger size, so the
# resizer can only buffer after it, and the strip's worst placed paths of
# R32 passed three or four of them at 0.6 to 0.9 ns each (2,616 in the
# strip). Mapped without it, the same strip placed at -0.530 ns against
# -0.781 ns, and its placement estimate fell from 1,753 to 41 overflow.
# The top keeps it: barred there too, the top placed at -0.740 ns in its
# group accumulators, against -0.458 ns with it (R32).
set abc_dont_use {-dont_use *lpflow* -dont_use *probe*}
if {$block eq "clu_strip"} {
  lappend abc_dont_use -dont_use sky130_fd_sc_hd__a222oi_1
}
set abc_script "+strash;dc2;&get,-n;&dch,-f;&nf,-D,$clock_period_ps;&put"
abc -D $clock_period_ps -liberty $slow_lib {*}$abc_dont_use -script $abc_script
opt_clean -purge

# Ties, undriven nets and port buffers
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets
insbuf -buf sky130_fd_sc_hd__buf_4 A X
opt_clean -purge
check -assert

# Netlist and cell count
set netlist $build_dir/1_synth.v
write_verilog -noattr -noexpr -nohex -nodec $netlist

# The frontend gives each black-box instance the module's localparams as
# parameters, which the timer's Verilog reader rejects, so they are dropped.
if {[llength $black_boxes]} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach module $black_boxes {
    regsub -all "\n  $module #\\(\n(?:    \[^\n\]*\n)*?  \\)" $text "\n  $module" text
  }
  set handle [open $netlist w]
  puts -nonewline $handle $text
  close $handle
}
tee -q -o $build_dir/reports/synth_stat.txt stat -liberty $slow_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
