yosys -import
source flow/common/platform.tcl

set out $::env(OUT)
set rtl_files $::env(RTL_FILES)
set libraries [liberty_files SS]
set flop_library [lindex [glob $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]

foreach library $libraries {
    read_liberty -lib -ignore_miss_dir $library
}
read_liberty -lib $library_dir/fakeram7_256x256.lib

# the tile is hardened apart, so its ports come from its RTL and its body stays out
read_slang --top eme_top --blackboxed-module eme_tile {*}$rtl_files
hierarchy -check -top eme_top
yosys proc
flatten
opt_clean

# Every SRAM input is registered beside its pins, but the depth banks share
# their write data and write enable, so opt_merge would leave one flop to
# drive all of them. Keep on the flops that drive SRAM inputs stops that.
set sram_inputs {t:fakeram7_256x256 %ci1:+[addr_in,we_in,wd_in,ce_in] t:fakeram7_256x256 %d}
select -set sram_registers {*}$sram_inputs %ci1 t:\$dff %i
setattr -set keep 1 @sram_registers
select -clear

# the layer port's select copies are equal registers by design
select -set select_copies w:layer_egress.shown_copy %ci1 t:\$dff %i
select -assert-count 16 @select_copies
setattr -set keep 1 @select_copies
select -clear
synth -top eme_top -flatten -noabc

# each SRAM input net comes straight from its own flop and feeds nothing
# else; depth banks 3 to 5 share the write data net of the bank across the
# channel, so 16 banks have 61 input nets and 16 x 266 - 3 x 256 flops
select -set sram_nets {*}$sram_inputs
select -assert-count 61 @sram_nets
select -assert-count 3488 @sram_nets %ci1 t:\$_*DFF* %i
select -assert-none @sram_nets %co1 w:* %d t:fakeram7_256x256 %d

select -assert-count 16 w:layer_egress.shown_copy* %ci1 t:\$_*DFF* %i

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
insbuf -buf {*}$buffer_cell
opt_clean -purge
check -assert

tee -o $out/1_synth.stat stat -liberty $flop_library {*}$abc_liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
