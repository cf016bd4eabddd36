# Synthesis

yosys -import

set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level/design.tcl
source flow/$level/synth.tcl
set out build/$level
file mkdir $out

# Read the cell views as black boxes
foreach lib [concat $std_libs [list $sram_lib]] {
    read_liberty -lib -overwrite $lib
}

# Elaborate the RTL
set sources {}
foreach dir $rtl_dirs {
    lappend sources {*}[lsort [glob -directory $dir *.sv]]
}
set slang_args [list --top $design --threads $threads --ignore-assertions --no-implicit-memories]
foreach box $synth_blackboxes {
    lappend slang_args --blackboxed-module $box
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $design

# Drop the parameters that elaboration leaves on black boxes, whose views take none
foreach box $synth_blackboxes {
    set dump [tee -q -s result.string dump t:$box]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$box
    }
}

# Keep every register
# The RTL copies some registers on purpose (selects and pointers per lane slice), and merging equal ones would undo that.
setattr -set keep 1 {t:$*dff*}

# Flatten and optimize
synth -flatten -top $design -noabc

# Name each flop after its register bit
splitnets
yosys rename -wire
opt -purge

# Keep each synchronous reset at its flop's input
# The next-state logic ends in a kept net and the reset gate behind it is mapped on its own, so rst_n reaches
# every register through one gate instead of deep inside the logic.
select -set reset_inputs {t:$_SDFF*} {%x:+[D]} {t:$_SDFF*} %d
setattr -set keep 1 @reset_inputs

# Map flops to the primary flavor
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $port_buffer 0]"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $std_libs {
    lappend liberty_args -liberty $lib
}
set abc_args {}
if {[info exists abc_script]} {
    lappend abc_args -script $abc_script
}
abc -D $synth_delay_ps -constr $out/abc.constr {*}$abc_args {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Drive constants from tie cells and buffer feed-throughs
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
check -assert

# Report and write
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
