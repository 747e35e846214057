# Yosys synthesis for both levels, run by ORFS as its SYNTH_SCRIPT. It is
# ORFS's own sequence with clock gating added ahead of flop mapping, since
# the flow infers no clock gates.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register copies
# Each bit of a keep register gets a flop of its own that keeps the
# attribute, because wreduce and opt_merge would otherwise fold copies on
# one input into a single flop. splitcells leaves them coarse $dff cells,
# since keep_hierarchy -min_cost throws on fine flops with a reset or enable.
if {[env_var_equals SYNTH_KEEP_COPIES 1]} {
  splitcells w:* a:keep %i {%ci1:+$dff[Q]} {t:$dff} %i
  setattr -set keep 1 w:* a:keep %i {%ci1:+$dff[Q]} {t:$dff} %i
}

# Coarse synthesis and hierarchy
set synth_args [env_var_or_empty SYNTH_ARGS]
set coarse_args [expr {[env_var_equals SYNTH_KEEP_COPIES 1] ? $synth_args : {}}]
synth -run :fine {*}$coarse_args
convert_liberty_areas
# A black-boxed partition has no area of its own here.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  rtlil::set_attr -mod -uint $module gate_cost_equivalent 0
}
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates
# Every group of at least four flops on one enable gets an ICG, whose SE pin
# is tied low here and joined to scan_en at scan insertion. Smaller groups
# keep their hold multiplexers, which cost less than the gate. Flops that
# already sit behind a coarse gate of the RTL (SYNTH_COARSE_GATED, a Yosys
# selection) get no second gate, because a nested gate puts its flops
# hundreds of ps after the free branch, beyond the skew that the port
# registers may have.
#
# clockgate takes whole modules only and passes over a flop whose
# synchronous reset overrides its enable. Where SYNTH_GATE_RESET_REGISTERS
# is 1, the flops of SYNTH_UNGATED and SYNTH_COARSE_GATED (cell selections)
# first get their enable back as a multiplexer, and every other flop with
# a reset over its enable is rewritten with the enable over the reset and
# (enable | reset) as its enable, so that its gate opens for a reset too.
# Groups then need SYNTH_CLOCK_GATE_MIN flops.
set coarse_gated [env_var_or_empty SYNTH_COARSE_GATED]
if {[env_var_equals SYNTH_INFER_CLOCK_GATES 0]} {
  log "No clock gates are inferred."
} elseif {[env_var_equals SYNTH_GATE_RESET_REGISTERS 1]} {
  foreach excluded {SYNTH_UNGATED SYNTH_COARSE_GATED} {
    if {[llength [env_var_or_empty $excluded]]} {
      dffunmap -ce-only {*}[env_var_or_empty $excluded]
    }
  }
  dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFF_???_} 01 -cell {$_DFFE_??_} 01 -cell {$_DFFE_????_} 01 \
    -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_????_} 01
  opt_merge
  opt_clean
  tee -o $::env(REPORTS_DIR)/synth_flops_before_gating.txt stat
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN)
  tee -o $::env(REPORTS_DIR)/synth_flops_after_gating.txt stat
} elseif {[llength $coarse_gated]} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4 * {*}$coarse_gated %d
} else {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
}

# Flops and gates
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# slang hands a black box's generate variables to its instances as
# parameters, which OpenSTA's Verilog reader refuses, so they are dropped.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
