yosys -import
source flow/settings.tcl

set top limpet
set lags $::env(LAGS)
set netlist $::env(NETLIST)
set reports [file dirname $netlist]

# KIT CELLS AND MACROS
read_liberty -lib $lib_ss
foreach lib $sram_libs {
    read_liberty -lib $lib
}

set blackboxes {}
foreach lib [concat [list $lib_ss] $sram_libs] {
    set handle [open $lib]
    foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $handle]] {
        lappend blackboxes --blackboxed-module $cell
    }
    close $handle
}

# ELABORATION
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $top -G LAGS=$lags \
    {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# The speed-mapped script below replaces synth's own ABC pass, and the full-adder map is left out because it is slower here.
synth -flatten -top $top -noabc -run :fine
synth -top $top -noabc -run fine:
chformal -remove
delete {t:$print}
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*
opt_clean

# MAPPING
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_ss {*}$dont_use_args
opt

setundef -zero
set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $handle "set_load 5"
close $handle
abc -script flow/abc.script -liberty $lib_ss {*}$dont_use_args -constr $constraints -D $abc_delay_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

# REPORTS AND NETLIST
tee -o $reports/synth_check.txt check -assert -mapped
set stat_args [list -liberty $lib_ss]
foreach lib $sram_libs {
    lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
