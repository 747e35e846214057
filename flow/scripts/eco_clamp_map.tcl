# Clamp logic mapped with the top's synthesis's barred cells, ABC script and
# clock period, in the low threshold only, as are the cells that
# eco/clamp_logic.v instantiates. Mapped on its own, ABC does not
# see how late the filter's registers and the integrator's adder inputs
# arrive, and with the regular threshold allowed it took RVT cells, which
# put the path from u_filter/step[1] through the new operand to
# u_filter/total[27] 20.1 ps short of setup at SS on the routed eco top
# (top-route-8).
yosys -import
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(ECO_MAP_DIR)

set lib_args {}
foreach flavour {LVT} {
    foreach lib [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
            OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
        lappend lib_args -liberty $platform/lib/NLDM/asap7sc7p5t_$lib
    }
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    lappend dont_use_args -dont_use $pattern
}
foreach {- lib} $lib_args {
    read_liberty -lib $lib
}
read_verilog eco/clamp_logic.v
hierarchy -check

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

yosys proc
flatten
opt -full
wreduce
opt_clean
techmap
opt -fast
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D 943
setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
check -assert -mapped
tee -o $out/clamp_logic_stat.txt stat {*}$lib_args
write_verilog -noattr -nohex -nodec $out/clamp_logic.v
write_blif -conn -cname -impltf $out/clamp_logic.blif
