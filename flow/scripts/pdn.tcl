# Power grid
source flow/scripts/setup.tcl
load_stage 2_4_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "asrc_lane"} {
    # Lane grid
    # M1 rails with M2 on top, M5 straps and M6 straps that end the grid and
    # are the lane's supply pins. The top's M7 straps land on them.
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # The history macro's M4 rails meet the M5 straps that cross it.
    define_pdn_grid -name history -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 0 1.0 0}
    add_pdn_connect -grid history -layers {M4 M5}
} else {
    # Top grid
    # M1 rails, M2, M5 and M6 straps where the standard cells are, sparse M7
    # straps across everything, and an M8 and M9 mesh whose M9 straps are the
    # supply pins under the bumps. No signal uses M8 or M9, so the mesh takes
    # each rail at 2 um every 10.8 um (M8's widest wire), which keeps the
    # lateral drop from the bumps low.
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.0
    add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # pdngen's default V6 and V8 arrays break the deck's cut spacing, so the
    # cut pitch is set by hand.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # SRAMs: their M4 rails meet the M5 straps that cross them.
    define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {1.0 0 1.0 0}
    add_pdn_connect -grid rams -layers {M4 M5}

    # Lanes: their M6 supply pins meet the M7 straps that cross them.
    define_pdn_grid -name lanes -voltage_domains CORE -macro -cells asrc_lane -halo {0 0 0 0}
    add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_pdn
