# ---------------------------------------------------------------
# macro_diodes.tcl  An antenna diode beside every SRAM input
# ---------------------------------------------------------------
# The router's antenna check sees of an SRAM only its LEF: one gate area
# and a partial metal area on Metal2 for each input. In the GDS an input
# also carries the macro's own wire, whose ratio the LEF gives as up to
# 82.4 of the 200 allowed (41%, ANTENNAMAXAREACAR of the 2P macro), and the
# kit's rule counts a driver only from the metal layer that joins it to
# the gate. A net that climbs above the layer of its driver
# and comes down to an SRAM pin can therefore break the rule in the GDS
# while check_antennas passes. A diode placed beside the pin joins the
# pin's side of the net on the lowest metal and protects it on every layer.
#
# Every signal input of every block instance (the SRAMs) gets one
# sg13g2_antennanp on its net, placed just outside the macro halo in front
# of the pin and legalised by the caller. Returns the number of diodes.
#
# Clock nets get none. Each SRAM clock pin is driven by the clock stage's
# own delay cell or buffer 15 to 20 um in front of it, on a net that uses
# no layer above Metal4 (run full17), so at every layer step the pin's side
# of the net either joins its driver or holds only its own short stubs
# besides the macro's wire. A diode there would protect nothing more, and
# its branch would lengthen the SRAM clock net and delay the clock
# (implementation flow document, section 8).

proc place_macro_diodes {cell halo} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "macro_diodes: no master $cell"
    }
    set height [$master getHeight]
    set width [$master getWidth]
    set count 0
    set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set macro_y0 [$box yMin]
        set macro_y1 [$box yMax]
        set macro_x0 [$box xMin]
        set macro_x1 [$box xMax]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
            set x [expr {max($macro_x0, min($x, $macro_x1 - $width))}]
            # The pins lie on the edge that faces the logic
            if {[$pin yMin] - $macro_y0 < $macro_y1 - [$pin yMax]} {
                set y [expr {$macro_y0 - $halo_dbu - $height}]
            } else {
                set y [expr {$macro_y1 + $halo_dbu}]
            }
            set name "sram_diode_[$inst getName]_[$mterm getName]"
            regsub -all {[^A-Za-z0-9_]} $name _ name
            set diode [odb::dbInst_create $block $master $name]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr count
        }
    }
    return $count
}
