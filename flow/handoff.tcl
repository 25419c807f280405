set out     $::env(HANDOFF_DIR)
set top     $::env(DESIGN_TOP)
set corner  $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)

# DESIGN AT ONE CORNER
# Each corner is written in a session of its own: with several corners loaded, a fast view
# takes the slow corner's clock-to-output and hides hold misses at the top
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)

# CONSTRAINTS WITHOUT PORT DRIVERS
# A timing model can count the driving cell of the clock port into every arc, so the functional
# constraints are read without their set_driving_cell lines. The chip's own drivers take their
# place
set sdc [open constraints/func.sdc]
set text [string map {"\\\n" " "} [read $sdc]]
close $sdc
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} { incr dropped; continue }
    lappend kept $line
}
file mkdir $out/work
set model_sdc $out/work/func_${corner}.sdc
set sdc [open $model_sdc w]
puts $sdc [join $kept "\n"]
close $sdc
puts "constraints: [llength $kept] lines of constraints/func.sdc, $dropped set_driving_cell lines left out"
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The corner's SPEF comes from OpenRCX (flow/handoff_extract.tcl). The layout tool's own
# extractor gave 5% more wire capacitance over the block and 17% more on the median net, which
# took 0.23 ns off the worst setup slack at ss
read_spef $out/${top}_$corner.spef

# TIMING VIEW
# The model's delay arcs leave out the constraints' derates, which the chip applies to them as
# to its own cells; its setup and hold arcs keep them. The tool's own first line gives way
# to one that names the make target
write_timing_model -library_name ${top}_$corner $out/work/${top}_$corner.lib
set model [open $out/work/${top}_$corner.lib]
set lines [split [read $model] "\n"]
close $model
if {[string match "/\\* generated-by*" [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
set model [open $out/${top}_$corner.lib w]
puts $model "/* Written by make $::env(HANDOFF_TARGET) */"
puts -nonewline $model [join $lines "\n"]
close $model
