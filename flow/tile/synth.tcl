yosys -import
source flow/common/platform.tcl

set out $::env(OUT)
set top $::env(TOP)
set rtl_files $::env(RTL_FILES)
set libraries [liberty_files SS]
set flop_library [lindex [glob $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]

# kit cells that the rtl instantiates, such as the clock gates
foreach library $libraries {
    read_liberty -lib -ignore_miss_dir $library
}

read_slang --top $top {*}$rtl_files
hierarchy -check -top $top
# Adders become Kogge-Stone prefix trees instead of full-adder cells, and ABC
# runs once after mapping. Booth multipliers came out about 100 ps faster than
# arrays.
synth -top $top -flatten -noabc -booth -extra-map +/choices/kogge-stone.v

# flip-flops take the names of the registers they hold
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean -purge

dfflibmap -liberty $flop_library -dont_use DFFHQx4*
set abc_dont_use {}
foreach pattern $dont_use {
    lappend abc_dont_use -dont_use $pattern
}
set abc_liberty {}
foreach library $libraries {
    lappend abc_liberty -liberty $library
}
# ABC maps with structural choices for 70% of the period, which leaves the
# rest of the cycle to wires and placement, then buffers and sizes
set abc_target [expr {int(0.7 * $::env(CLOCK_PS))}]
set abc_script "+strash;&get,-n;&dch,-f;&nf,-D,$abc_target;&put;buffer,-p;upsize,-D,$abc_target;dnsize,-D,$abc_target;stime,-p"
abc {*}$abc_liberty {*}$abc_dont_use -script $abc_script
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
# each feed-through becomes one buffer, which placement sizes and moves
insbuf -buf {*}$buffer_cell
opt_clean -purge
check -assert

tee -o $out/1_synth.stat stat -liberty $flop_library {*}$abc_liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
