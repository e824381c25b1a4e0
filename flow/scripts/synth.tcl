# sdeq synthesis
yosys -import

set reports $::env(REPORT_DIR)
file mkdir $reports [file dirname $::env(NETLIST)]

# read cell and macro views as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL, keeping each unit as a module of its own
read_slang --keep-hierarchy --top $::env(DESIGN) -G FF_TAPS=$::env(FF_TAPS) -D SYNTHESIS \
  --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# Elaborate without flattening, so that ABC maps each unit against its own
# critical path. Flat, the area recovery stretched every unit's adders to the
# length of the RSSE's level 2.
set extra_map {}
if {$::env(ADDER_MAP) ne ""} {
  set extra_map [list -extra-map $::env(ADDER_MAP)]
}
synth -top $::env(DESIGN) -noabc {*}$extra_map
opt -purge

# Name each register after the signal it holds. The net then takes the
# suffix, since a cell may not share a net's name.
splitnets
yosys rename -wire -move-to-cell t:*DFF*
opt_clean -purge

# map the registers
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set seq_libs [lsearch -all -inline $::env(SYNTH_LIBS) *_SEQ_*]
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use
opt

# map the logic for delay
setundef -zero
set constraints $::env(BUILD_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(BUFFER_CELL)"
puts $file "set_load 3.898"
close $file
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD)

# clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf $::env(BUFFER_CELL) A Y

# check and report
tee -o $reports/synth_check.txt check -assert -mapped
set all_libs {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  lappend all_libs -liberty $lib
}
tee -o $reports/synth_stat_units.txt stat {*}$all_libs

# Name the mapped cells within each unit, then flatten for the back end, so
# that every cell keeps its unit's instance path as a prefix.
yosys rename -enumerate -pattern cell_% t:*
flatten
opt_clean -purge
tee -o $reports/synth_stat.txt stat {*}$all_libs

write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
