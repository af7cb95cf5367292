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
# of the pin, and so does every standard-cell input that an SRAM output
# drives, placed on the cell of that input. The caller legalises them.
# Returns the number of diodes.
#
# An SRAM output's driver lies inside the macro and joins the net only at
# the output pin on Metal2. A route that climbs from a gate and comes down
# to that pin leaves the gate with the lower layers' metal alone, and the
# router's repair then holds such a net only for the route that it saw; a
# later route (the ECO stage's) can move the fault to another net. A diode
# beside each gate protects it whatever the route. Each diode adds about
# 1.1 fF to the SRAM output (slow-corner Liberty).
#
# Clock nets get none. Each SRAM clock pin is driven by the clock stage's
# own delay cell or buffer 15 to 20 um in front of it, on a net that uses
# no layer above Metal4 (run full17), so at every layer step the pin's side
# of the net either joins its driver or holds only its own short stubs
# besides the macro's wire. A diode there would protect nothing more, and
# its branch would lengthen the SRAM clock net and delay the clock
# (implementation flow document, section 8).

proc place_macro_diodes {cell halo} {
    set ::macro_diode_pins [dict create]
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
            add_diode $block $master "sram_diode_[$inst getName]_[$mterm getName]" $iterm $x $y
            incr count
        }

        # Each gate that an SRAM output drives gets one too, placed on the
        # gate's cell and legalised beside it
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {$load_inst eq $inst || ![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
                    continue
                }
                set pin [$load getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
                set y [[$load_inst getBBox] yMin]
                add_diode $block $master "sram_diode_[$load_inst getName]_[[$load getMTerm] getName]" $load $x $y
                incr count
            }
        }
    }
    return $count
}

# The diode, its pin and its first location are kept for rejoin_macro_diodes
proc add_diode {block master name iterm x y} {
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    dict set ::macro_diode_pins $name [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y]
}

# Design and timing repair split nets with buffers after the diodes were
# placed, which leaves a diode on the driver's side of a new buffer and its
# pin without one (run full17: 59 diodes away from their pin's net, 15 SRAM
# inputs without a diode). Each such diode is joined to its pin's net again
# and put back at its first location, for the caller to legalise inside an
# incremental global route. A diode whose gate was removed stays where it
# is. Returns the number of diodes joined again.
proc rejoin_macro_diodes {} {
    set block [ord::get_db_block]
    set rejoined 0
    dict for {name entry} $::macro_diode_pins {
        lassign $entry inst_name mterm_name x y
        set diode [$block findInst $name]
        if {$diode eq "NULL"} {
            error "macro_diodes: diode $name is gone"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $mterm_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$diode findITerm A]
        if {[$pin getNet] ne [$iterm getNet]} {
            $pin disconnect
            $pin connect [$iterm getNet]
            $diode setLocation $x $y
            incr rejoined
        }
    }
    return $rejoined
}
