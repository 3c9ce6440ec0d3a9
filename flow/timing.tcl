# CORNERS
define_corners ss ff
read_liberty -corner ss $lib_ss
read_liberty -corner ff $lib_ff
foreach lib $sram_libs {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}
