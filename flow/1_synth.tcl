# ==============================================================================
# 1_synth.tcl
# Synthesis to the SS Liberty of the Vt mix
# ==============================================================================

yosys -import

set level $::env(FLOW_LEVEL)
set out   $::env(FLOW_OUT)
source flow/libraries.tcl
source flow/config/$level.tcl

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

foreach lib [concat $libs(slow) $sram_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --top $level --ignore-assertions]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $level

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

synth -top $level -flatten -noabc -run :fine
synth -top $level -noabc -run fine:
chformal -remove
renames -wire
opt -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 4"
close $file

set lib_args {}
foreach lib $libs(slow) {
    lappend lib_args -liberty $lib
}
abc -D $abc_target_ps {*}$lib_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer
opt_clean -purge

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

check -assert -mapped
set stat_args $lib_args
foreach lib $sram_libs {
    lappend stat_args -liberty $lib
}
tee -o $out/reports/1_synth.stat stat {*}$stat_args
tee -q -o $out/1_synth.stat.json stat -json {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# A hardened partition is built with its defaults, and the netlist reader
# takes no parameters on its instances, so they are dropped.
if {[llength $blackboxes]} {
    set file [open $out/1_synth.v]
    set netlist [read $file]
    close $file
    regsub -all {(\n  \S+) #\(\n(    \.[^\n]*\n)+  \)} $netlist {\1} netlist
    set file [open $out/1_synth.v w]
    puts -nonewline $file $netlist
    close $file
}
