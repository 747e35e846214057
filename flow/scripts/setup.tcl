# Libraries, views and constraints for one level, sourced by every stage.
# LEVEL names the level (asrc_lane or chasm_asrc).
set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
# The kit's RVT FF view of the simple cells has extra non-unate arcs on its
# XOR cells, which the SS view lacks. The matching arcs are paired as usual.
suppress_message STA 1111

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "chasm_asrc"} {
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef build/asrc_lane/asrc_lane.lef
}

# Timing views
# Setup is judged at SS and hold at FF. The SRAMs have one typical view,
# which serves both corners.
# A block's timing views are written in a session of one corner (VIEW_CORNER),
# since with both loaded the fast view takes the slow clock-to-output.
set corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set processes {slow SS fast FF typical TT}
    set corners [list $::env(VIEW_CORNER) [dict get $processes $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]
foreach {corner process} $corners {
    foreach flavour {L R SL} {
        foreach group {AO_ OA_ SIMPLE_} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}${flavour}VT_${process}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    if {$level eq "chasm_asrc"} {
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
        read_liberty -corner $corner build/asrc_lane/asrc_lane_$corner.lib
    }
}

# Routing layers
# Signals route on M2 to M7 at the top and on M2 to M6 in a lane, which the
# top crosses on M7. M8 and M9 carry only power.
set signal_top_layer [expr {$level eq "asrc_lane" ? "M6" : "M7"}]

# Each stage starts from the database of the one before.
proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_constraints
}

proc read_constraints {} {
    global level
    # Cells the flow may not choose
    # SLVT is held back for the leakage budget (at most 25% of cells). DFFHQx4
    # has no scan twin, and scan flops and clock gates are placed by script.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
    read_sdc constraints/$level.func.sdc
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the drop
    # analysis (PSM-0021). These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # The platform's clock wire estimate (51 ohm/um) is for M2 and M3. Our
    # trees route on M5 and above.
    set_wire_rc -clock -layer M5
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}
