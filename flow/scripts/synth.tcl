yosys -import

set top $::env(DESIGN_NAME)

# LIBRARIES
set liberty {}
foreach lib $::env(LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty -liberty $lib
}

# SYNTH_DONT_USE holds back cells that only timing repair may bring in later.
set dont_use {}
set held_back [expr {[info exists ::env(SYNTH_DONT_USE)] ? $::env(SYNTH_DONT_USE) : {}}]
foreach pattern [concat $::env(DONT_USE_CELLS) $held_back] {
  lappend dont_use -dont_use $pattern
}

# SOURCES
# Cells and macros read from Liberty above are instantiated as black boxes.
# Arrays stay flops, because every memory is an SRAM macro behind a wrapper.
# MOB_WAYS selects the configuration (rtl/mob_pkg.sv).
set defines {}
if {[info exists ::env(MOB_WAYS)]} {
  lappend defines -D MOB_WAYS=$::env(MOB_WAYS)
}
read_slang --top $top --keep-hierarchy --no-implicit-memories \
  {*}$defines {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# HIERARCHY
if {[info exists ::env(SYNTH_KEEP_MODULES)]} {
  foreach module $::env(SYNTH_KEEP_MODULES) {
    select -assert-any $module
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire -suffix _reg {t:$_*FF*}
opt -purge

# FLOPS
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt
setundef -zero

# LOGIC
set file [open $::env(SDC_FILE_CLOCK_PERIOD)]
set period [string trim [read $file]]
close $file
set constraints $::env(OBJECTS_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty {*}$dont_use \
  -D $period -constr $constraints

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check -assert -mapped
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $top {*}$liberty

write_verilog -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
