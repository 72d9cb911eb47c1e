yosys -import

set top     $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set json    $::env(SYNTH_JSON)
set stat    $::env(SYNTH_STAT)

set overrides {}
foreach param $::env(SYNTH_PARAMS) {
  lappend overrides -G $param
}

# slang reads the parametrised blackboxes itself, so their parameters are checked
set primitives [exec yosys-config --datdir]/ecp5/cells_bb.v

read_verilog -lib +/ecp5/cells_sim.v
read_slang -DFPGA_VIEW --allow-use-before-declare --best-effort-hierarchy \
  --top $top {*}$overrides -v $primitives {*}$sources

# A keep attribute on a register's wire does not reach its flip-flop, and
# opt_merge would fold identical registers kept apart for placement into one.
# read_slang gives a register with an asynchronous reset as $aldff, which
# becomes $adff only later, so every flip-flop type is matched.
hierarchy -top $top
yosys proc
select -set kept_wires w:* a:keep %i
setattr -set keep 1 @kept_wires %ci1 t:\$*dff* %i

synth_ecp5 -top $top {*}$::env(SYNTH_OPTIONS) -json $json
tee -q -o $stat stat -json
