# ARGUMENTS FROM THE MAKE RULE
lassign $argv top netlist sdc_file threads
set sources [lrange $argv 4 end]
set out_dir [file dirname $netlist]
set report_dir $out_dir/reports
file mkdir $report_dir

# LIBRARIES AT SS
# Standard cells come first because the first file sets the units (ps, fF).
# The macros' Liberty is in ns and pF and follows.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# CELLS
# DFFHQx4 has no scan twin, and scan flops, clock gates and the
# fractional sizes are left to the layout or to the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# DESIGN
read_rtl -top $top {*}$sources
set_keep_hierarchy -ports tlc_clock_mux
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -effort high -stages $out_dir/stages
write_netlist $netlist

# REPORTS
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/checks.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -to [all_registers -clock $name -data_pins] -path_count 5 > $report_dir/checks_$name.txt
}
report_check_types > $report_dir/electrical.txt
report_self_check > $report_dir/self_check.txt
