yosys -import
source flow/config/kit.tcl
source flow/config/$::env(DESIGN).tcl
set out build/$design

# LIBRARIES
set slow_libraries [corner_libraries SS]
foreach file [concat $slow_libraries [macro_libraries SS]] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $file
}
if {[info exists blocks]} {
    foreach block $blocks {
        read_liberty -lib -setattr blackbox build/$block/views/${block}_SS.lib
    }
}

# ELABORATION
# The RTL clock gate is behavioural; the flow reads its own wrapper, which
# instantiates the kit's ICG. A hardened block is read from its view.
set sources [lsearch -all -inline -not -glob $::env(RTL_FILES) */qm_clock_gate.v]
if {[info exists blocks]} {
    foreach block $blocks {
        set sources [lsearch -all -inline -not -glob $sources */$block.v]
    }
}
set slang_options {}
if {[info exists synth_separate]} {
    lappend slang_options --keep-hierarchy
}
read_slang {*}$slang_options --top $design -I rtl {*}$sources flow/qm_clock_gate.v
hierarchy -check -top $design

# Registers that copy another on purpose would be merged into one flop, so every register named
# as a copy is kept, and so is its original. Kept alone, a copy would absorb its original and
# leave one flop serving both ends of the die.
setattr -set keep 1 w:*copy* w:*rst_n_logic w:*queue_ready_q %u %u %ci1 t:\$dff %i

# The register stages on the long flights are found by name when they are placed in the channel
# rows. Their output wires are kept, so that each stage register is named after its own output
# and not after the port wire that it drives.
setattr -set keep 1 w:*_stage*

# GENERIC SYNTHESIS
# A level may keep some modules apart through mapping (synth_separate), so
# that no gate serves two of their instances. Flat, the mapper can share one
# inverted copy of a slice lane between ports at opposite ends of the die,
# and the lane's flight then runs down to one port and back up to the other.
if {[info exists synth_separate]} {
    foreach module $synth_separate {
        setattr -mod -set keep_hierarchy 1 $module
    }
}
synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:check
opt_clean -purge

# Register cells take the names of their outputs, so that equivalence can
# pair them with the RTL.
splitnets
yosys rename -wire {t:$_*DFF*}
setattr -unset keep w:*_stage*

# MAPPING
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty [lindex [lsearch -all -inline -glob $slow_libraries *SEQ_LVT*] 0] {*}$dont_use_args
opt

abc -D $abc_delay_target {*}[concat {*}[lmap file $slow_libraries { list -liberty $file }]] {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
if {[info exists synth_separate]} {
    setattr -mod -unset keep_hierarchy
    flatten
    opt_clean -purge
}
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
tee -o $out/reports/synth_check.txt check -mapped
check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}[concat {*}[lmap file [concat $slow_libraries [macro_libraries SS]] { list -liberty $file }]]

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
