# Synthesis of one level at the slow corner.
# Environment: SYNTH_TOP, SYNTH_FILES, SYNTH_LIBS, SYNTH_LEFS, SYNTH_DONT_USE, SYNTH_SDC,
# SYNTH_RESETS, SYNTH_OUT (folder), THREADS.

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(THREADS)

# libraries: the first flavour sets the units, flops and clock buffers
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)

read_rtl -top $top {*}$env(SYNTH_FILES)

# Registers keep their names and polarity, and equal or constant ones stay, so that
# sign-off can pair every RTL register with a flop (the reset distribution and
# PARAM registers are equal from reset on).
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $env(SYNTH_RESETS)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival once the tree is built, so
# the estimated depth of the tree is kept out of port paths here.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_ends.txt
report_checks > $out/synth_worst.txt
write_register_record -flat $out/synth_registers.tsv

write_netlist -flat $out/synth.v
write_reference -findings $out/ref_findings.txt $out/ref.v
