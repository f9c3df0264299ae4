set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# libraries at the slow corner; the first sets the units, so the macros come last
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)

# the platform's bars, plus the flops that have no scan twin
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $top {*}$::env(SYNTH_RTL)

# registers pair by name with the RTL, so that the equivalence and RTL checks can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# port budgets count from the registers' mean clock arrival, so no estimated tree latency may count at the ports
set_clock_latency 0 [all_clocks]

file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_paths.txt
