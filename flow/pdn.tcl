source flow/settings.tcl
set_thread_count $threads

read_db $build/2_floorplan.odb

# GRID
set_voltage_domain -name CORE -power VPWR -ground VGND

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -spacing $strap5_spacing -pitch $strap5_pitch \
    -offset $strap5_offset -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACROS
# Upright macros take the met5 straps across their met4 pins. Turned ones meet a strap pair over their lower supply
# pins, because the floorplan placed them there.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $sram_avg $sram_ct] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen
check_power_grid -net VPWR
check_power_grid -net VGND

# SOURCE POINTS
# The block is fed at both ends of every met5 strap, where the chip's ring joins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sources [open $build/power_sources.txt w]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            foreach x [list [expr {[$wire xMin] / double($dbu) + 1.0}] [expr {[$wire xMax] / double($dbu) - 1.0}]] {
                puts $sources [format "%s met5 %.3f %.3f" $net_name $x $y]
            }
        }
    }
}
close $sources

write_db $build/3_pdn.odb
