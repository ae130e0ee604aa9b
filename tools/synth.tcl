set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the time unit (ps).
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# DESIGN RULES
# Registers keep their names and polarity, so that the RTL check and the scan swap find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}

# A second run keeps the modules, optimised across their borders, only to count cells by unit.
if {$::env(SYNTH_UNITS)} {
  set_keep_hierarchy -all -across
}

# SOURCES
# Values that the language leaves open are fixed as the design is read, so the word-level reference below has none.
read_rtl -top $::env(TOP) -include $::env(RTL_INCLUDE) -undefined fixed {*}$::env(RTL_FILES)

# CONSTRAINTS
# The SDC sources the period setting beside it and sign-off's helper, so both folders are opened to it first.
read_sdc -read_dir [file dirname $::env(SDC_FUNC)] [file join [file dirname $::env(SDC_FUNC)] aoa_period.sdc]
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_HELPER)] $::env(SDC_FUNC)

# SYNTHESIS
# The stages guide the equivalence check; the words file is the RTL as read, in word cells, with the netlist's
# flip-flops under their names, which the check pairs register by register.
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES) -words $::env(SYNTH_WORDS)

# REPORTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_cell_usage -flat > $reports/synth_cells_flat.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv

write_netlist -flat $::env(SYNTH_NETLIST)
