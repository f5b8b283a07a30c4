# Synthesis of the 1 GHz grade at the slow corner, for gatesyn
lassign $argv out_dir sdc_file top
set rtl_files [lrange $argv 3 end]
set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set_thread_count 4

# Libraries at SS, RVT first
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
  read_lef $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# Cells
# Flops and latches stay RVT so that the clock tree and the scan swap see one flavour. DFFHQx4 and DFFLQx4
# have no scan twin, and scan flops and clock gates come from the layout flow or the RTL, never from mapping.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# Registers keep their RTL names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_cfg_n}

read_rtl -top $top {*}$rtl_files
# The grade's constraints source the common environment one folder up
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc_file

# The port budgets count from the registers' mean clock arrival once the tree is built (at_mean_arrival),
# so the tree adds to both ends of a port path. Left to its own estimate, gatesyn would count a tree of
# about 157 ps against the SCI outputs and for the sample inputs, and aim the whole clock at the slower
# output path. Zero latency puts the port budgets where layout puts them.
set_clock_latency 0 [get_clocks {clk_core clk_cfg}]

# Synthesis derates late delays 5% over layout's 5%, so that the carry networks on the long sums are
# built wide (parallel prefix) and their cones take LVT and SLVT, rather than closing on the estimate
# with ripple carries that layout then misses. It costs about 1% of area.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# At 1,000 ps the carry networks of the long sums must be wide and their cells fast. gatesyn sizes each
# network by the slack it sees and mixes RVT, LVT and SLVT by the same rule, so the grade's clock in the
# constraints is what asks for parallel-prefix carries and low-Vt cells in those cones. High effort adds a
# second build at the sized cells, which pays where layout must close a tight clock.
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 -format end > $out_dir/synth_endpoints.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
write_netlist $out_dir/$top.v
