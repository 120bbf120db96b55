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
# Adders stay plain gates (no full-adder map) and ABC runs once, for delay,
# after mapping. Booth multipliers came out about 100 ps faster than arrays.
synth -top $top -flatten -noabc -booth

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
abc {*}$abc_liberty {*}$abc_dont_use -D $::env(CLOCK_PS)
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
# each feed-through becomes one low-Vt buffer
insbuf -buf {*}$buffer_cell
opt_clean -purge
check -assert

tee -o $out/1_synth.stat stat -liberty $flop_library {*}$abc_liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
