# Synthesis for the top

# The partition's script, with every register kept apart. Merged, the lanes' equal distribution
# registers and the estimator's constant bits left 437 RTL registers without a partner, and
# signoff's RTL comparison failed 83 registers' next states (run signoff-top-1). The registers
# exist only once the unpacked arrays are mapped, so the mapping runs first and the keep is set
# before the fine optimization.
yosys -import
rename synth synth_stock
proc synth {args} {
    synth_stock {*}$args
    if {[lindex $args end] eq ":fine"} {
        memory_map
        setattr -set keep 1 t:\$dff t:\$adff t:\$aldff t:\$dffsr t:\$sdff t:\$dffe t:\$adffe t:\$sdffe t:\$sdffce t:\$dlatch
    }
}
source flow/yosys/synth.tcl
