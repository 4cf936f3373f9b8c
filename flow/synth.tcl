yosys -import

set out $::env(SYNTH_DIR)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* DHL* DLL* TAPCELL* FILLER* DECAP*}

# cells and macros as black boxes
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}

# elaborate
read_slang -f $::env(SYNTH_SOURCES) --top $::env(DESIGN_TOP) --ignore-assertions
hierarchy -check -top $::env(DESIGN_TOP)

# coarse synthesis, flat
synth -flatten -top $::env(DESIGN_TOP) -noabc -run :fine
synth -top $::env(DESIGN_TOP) -noabc -run fine:check
opt_clean -purge

# keep register names
# flops take the name of the net they drive, so reports and equivalence find them by the RTL name
splitnets
yosys rename -wire {t:$_*DFF*}

# flops
# flops map to QN cells, whose SDFH scan twins have the same output, so scan replacement needs no inverters
set dff_args {}
foreach cell $dont_use {
    lappend dff_args -dont_use $cell
}
dfflibmap -liberty $::env(SEQ_LIB) {*}$dff_args
opt

# logic
set abc_args {}
foreach lib $::env(SYNTH_LIBS) {
    lappend abc_args -liberty $lib
}
set constr [file join $out abc.constr]
set handle [open $constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -D $::env(CLOCK_PERIOD_PS) -constr $constr {*}$abc_args {*}$dff_args
setundef -zero
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(FEEDTHROUGH_BUFFER)

# reports
tee -o [file join $out check.txt] check -assert -mapped
set stat_args {}
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    lappend stat_args -liberty $lib
}
tee -o [file join $out stat.txt] stat {*}$stat_args
tee -q -o [file join $out stat.json] stat -json {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec [file join $out l2pf.v]
