# Synthesis for one level

yosys -import

set top $::env(TOP)
set out $::env(OUT_DIR)
set libs $::env(LIB_FILES)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the kit and the macros as black boxes
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --threads $::env(THREADS) --top $top]
foreach param $::env(PARAMS) {
    lappend slang_args -G $param
}
foreach define $::env(DEFINES) {
    lappend slang_args -D $define
}
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep the registers of variables marked keep
# read_slang puts the attribute on the variable's wire only, and opt_merge joins equal registers
# unless the cell itself carries it.
setattr -set keep 1 w:* a:keep %i %ci1:+\[Q\]

# Elaborate and flatten
synth -top $top -flatten -noabc -run :fine
synth -top $top -flatten -noabc -run fine:
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map flip-flops
# DFFHQx4 is left out because it has no scan twin, so every register maps to DFFHQN.
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
# The only latches, the scan lockup latches on the 10 ns shift paths, take the RVT twin.
chtype -map DLLx1_ASAP7_75t_L DLLx1_ASAP7_75t_R t:DLLx1_ASAP7_75t_L
opt
setundef -zero

# Map logic for the clock period
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $::env(PERIOD_PS)

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$lib_args
tee -q -o $out/synth_stat.json stat -json {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Drop parameter values from hardened blocks
# Their views have no parameters, and OpenSTA reads no parameter list on an instance.
if {[llength $::env(BLACKBOXES)]} {
    set handle [open $out/synth.v]
    set netlist [read $handle]
    close $handle
    foreach module $::env(BLACKBOXES) {
        regsub -all "\n  $module #\\((?:\n    \[^\n\]*)*\n  \\) " $netlist "\n  $module " netlist
    }
    set handle [open $out/synth.v w]
    puts -nonewline $handle $netlist
    close $handle
}
