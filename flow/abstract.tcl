source flow/settings.tcl

read_db $build/6_final.odb
file mkdir $build/views
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]

# SUPPLY PINS
# The database pins a supply only in squares at the two ends of each met5 strap. The chip's grid lands on the
# straps, so each strap goes into the abstract whole, as a pin of its net. The database is not written back.
foreach name {VPWR VGND} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $met5} {
                odb::dbBox_create $bpin $met5 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            }
        }
    }
    $bpin setPlacementStatus FIRM
}

# ABSTRACT
set lef $build/views/limpet.lef
write_abstract_lef -bloat_occupied_layers $lef.new

# MET5 OBSTRUCTION
# The whole outline is closed on every layer that holds a shape, met5 too. Its only shapes are the supply
# straps, now pins, so the met5 obstruction is taken out and the chip's grid can run between the straps.
set in [open $lef.new]
set out [open $lef w]
set section ""
set layer ""
set removed 0
while {[gets $in line] >= 0} {
    switch -regexp -matchvar match -- $line {
        {^\s*OBS\s*$} { set section obs }
        {^\s*END\s*$} { set section "" ; set layer "" }
        {^\s*LAYER\s+(\S+)\s*;} {
            if {$section eq "obs"} {
                set layer [lindex $match 1]
            }
        }
    }
    if {$section eq "obs" && $layer eq "met5"} {
        incr removed
        continue
    }
    puts $out $line
}
close $in
close $out
file delete $lef.new
if {$removed == 0} {
    error "the abstract has no met5 obstruction to take out; write_abstract_lef has changed"
}
