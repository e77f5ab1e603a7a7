# Synthesis in Yosys: yosys -c flow/lib/synth.tcl, with RTL_FILES and BLOCK_SETUP set
yosys -import
source $::env(BLOCK_SETUP)

set out $build_dir/1_synth.v
set reports $build_dir/reports
file mkdir $reports

# LVT at SS maps the logic; SLVT is left to the timing repair after placement
set libs [grade_libs SS L]
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Kit cells and macros instantiated by the RTL stay black boxes
foreach lib $libs {
    read_liberty -lib $lib
}

read_slang -D SYNTHESIS --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis, flat
synth -top $design -flatten -run :fine
synth -top $design -run fine:check

# Keep register names for equivalence and scan: one cell per bit, named after its output
splitnets
yosys rename -wire t:*DFF*

# Flops map to DFFHQN, which has a scan twin in SDFH
set seq_lib [lsearch -inline -glob $libs *SEQ_LVT_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

# Logic mapping for the fabric period
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_L"
puts $channel "set_load 4"
close $channel
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc {*}$lib_args {*}$dont_use_args -D $clock_period_ps -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Reports
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args

write_verilog -noexpr -noattr -nohex -nodec $out
