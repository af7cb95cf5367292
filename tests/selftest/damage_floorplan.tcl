# ---------------------------------------------------------------
# damage_floorplan.tcl  Database copy with outline, pin or clock changed
# ---------------------------------------------------------------
# SELFTEST_DB is read and SELFTEST_COPY written. SELFTEST_CHANGE is one of
#   outline     the die grows by one site on the east side
#   pin         scan_out[7] moves one track east
#   bist_clock  u_stage2 B_BIST_CLK moves to the A_CLK net (cclk), and
#               u_stage1 A_BIST_CLK to the same net
read_db $::env(SELFTEST_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {slot} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)${slot}(\\.|$)" [$inst getName]]} {
            return $inst
        }
    }
    puts "damage_floorplan: no macro in slot $slot"
    exit 1
}

switch $::env(SELFTEST_CHANGE) {
    outline {
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.48 * $dbu)}] [$die yMax]]
        puts "damage_floorplan: die widened by 0.48 um"
    }
    pin {
        set bterm [$block findBTerm {scan_out[7]}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set shift [expr {round(0.48 * $dbu)}]
                set moved [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer {*}$moved
            }
        }
        puts "damage_floorplan: scan_out\[7\] moved 0.48 um east"
    }
    bist_clock {
        set wanted [[[find_macro u_stage2] findITerm A_CLK] getNet]
        foreach {slot pin} {u_stage2 B_BIST_CLK u_stage1 A_BIST_CLK} {
            set iterm [[find_macro $slot] findITerm $pin]
            $iterm disconnect
            $iterm connect $wanted
            puts "damage_floorplan: $slot $pin moved to [$wanted getName]"
        }
    }
    default {
        puts "damage_floorplan: no change $::env(SELFTEST_CHANGE)"
        exit 1
    }
}

write_db $::env(SELFTEST_COPY)
