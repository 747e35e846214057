# Scan flops and clock-gate test enables
# scan_replace fails on ASAP7, so each DFFHQN is replaced by the SDFH of the
# same drive and flavour, under the same name. odb swaps masters only
# between cells with the same pins, so the flop is made anew. SE joins
# scan_en now. SI is stitched after global placement, when the flops have
# places.
source flow/scripts/setup.tcl
load_stage 2_3_pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x\d_ASAP7_75t_\w+)$} $name -> suffix]} {
        set scan_master [$db findMaster SDFH$suffix]
        set flop [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $flop]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[string match ICG* $name]} {
        # Synthesis ties SE low on the gates that it inferred.
        set test [$inst findITerm SE]
        if {[$test getNet] ne $scan_enable} {
            $test disconnect
            $test connect $scan_enable
        }
        incr gates
    }
}
puts "scan flops $swapped, clock gates on scan_en $gates"

# Nothing may stay a plain flop.
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a [[$inst getMaster] getName], which has no scan twin"
    }
}

save_stage 2_4_scan
