# Synthesis of a metal-only fix's gate module onto the spare cells' masters alone, at the slow corner
lassign $argv out_file sdc_file top
set rtl_files [lrange $argv 3 end]
set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set_thread_count 4

read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $platform_dir/setRC.tcl

# Spare masters only
set spare_masters {INVx2 BUFx4 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1}
set_dont_use [get_lib_cells *]
unset_dont_use [lmap name $spare_masters {string cat $name _ASAP7_75t_R}]

read_rtl -top $top {*}$rtl_files
read_sdc $sdc_file
synthesize

report_checks -path_count 8 -format end
write_netlist $out_file
