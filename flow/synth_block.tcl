yosys -import

# READ
# Primitives with a project simulation model are read from that model and kept
# as black boxes, so read_slang sees their parameters.
set blackboxes {}
foreach primitive $::env(PRIMITIVES) {
    lappend blackboxes --blackboxed-module $primitive
}

# The modules that depend on VARIANT stay black boxes in the shell and are
# filled in per image when the netlists are joined.
foreach module $::env(VARIANT_MODULES) {
    lappend blackboxes --blackboxed-module $module
}
read_slang {*}$blackboxes --top $::env(TOP) -G VARIANT=$::env(VARIANT) {*}$::env(SOURCES)
foreach module $::env(VARIANT_MODULES) {
    setparam -unset VARIANT t:$module
}

# SYNTHESIZE
# The design budgets no multipliers, so constant multiplies go to LUTs.
synth_ecp5 -nowidelut -noiopad -nodsp -top $::env(TOP)
tee -o $::env(OUT).stat stat -top $::env(TOP)

# The first flop of every synchronizer carries ficon_sync on its own cell, where
# the attribute survives packing, placement and routing. The RTL marks the net.
setattr -set ficon_sync 1 a:ficon_sync %ci1:+TRELLIS_FF\[Q\] t:TRELLIS_FF %i

# WRITE
# Only the shell netlist keeps the cell library, so the two netlists can be
# read into one design without redefining a module.
if {$::env(KEEP_LIBRARY) == 0} {
    delete {=A:blackbox}
}
write_json $::env(OUT)
