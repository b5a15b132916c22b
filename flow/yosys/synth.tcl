yosys -import

set top $::env(TOP)
set build $::env(BUILD)

# cell and macro views
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
  lappend liberty_args -liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# elaborate
set slang_args [list --top $top]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
if {$::env(SYNTH_KEEP) ne ""} {
  lappend slang_args --keep-hierarchy
}

# hardened partitions stay instances with their RTL ports
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$::env(RTL_FILES) {*}$slang_args
hierarchy -check -top $top

# Register names as the RTL gives them, one flop for each RTL register bit
# (SYNTH_REGISTER_NAMES = 1). Arrays of registers are mapped to flops before
# generic synthesis, which otherwise joins an array's words into one wide
# memory word and names every bit after the first word (offset_x[0][28] for
# offset_x[1][3]). Flops are then kept, so that registers of equal value
# (such as the sign bits of a sign-extended register) are not merged into
# one. A comparison of the layout's registers with the RTL's by name then
# finds a partner for each.
if {$::env(SYNTH_REGISTER_NAMES)} {
  yosys proc
  yosys memory_collect
  yosys memory_map
  yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$sdff} {t:$aldff} {t:$dffsr}
}

# A blackboxed instance comes with the module's inner parameters, which the
# netlist readers of the physical flow do not accept.
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Modules named in SYNTH_KEEP stay as their own netlist modules, one for each
# instance as slang names them (module$instance). Every other module is
# flattened into its parent before mapping.
foreach module $::env(SYNTH_KEEP) {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# generic synthesis
synth -top $top -flatten -booth -noabc
opt_clean -purge

# registers take the names of the signals that they hold, for timing reports
yosys rename -wire

# registers to DFFHQN, which has the scan twin SDFH
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt -purge

# combinational logic for delay
setundef -zero
set template [open $::env(ABC_SCRIPT)]
set script [open $build/abc.script w]
puts $script [string map [list "{D}" $::env(SYNTH_DELAY_PS)] [read $template]]
close $script
close $template
abc -script $build/abc.script {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# netlist clean-up
splitnets
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(MIN_BUF_CELL)
opt_clean -purge
check -assert -mapped

# results
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v.tmp
