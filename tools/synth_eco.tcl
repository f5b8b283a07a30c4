# Synthesis of an ECO's gate module at the slow corner, for gatesyn
lassign $argv out_file sdc_file top
set rtl_files [lrange $argv 3 end]
set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set_thread_count 4

# Libraries at SS, RVT first, as the released synthesis
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
flow_source $platform_dir/setRC.tcl

# Plain gates only: the layout's own dont-use list, and no tie cell
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* TIE* SDF* DFF* DHL* DLL* ICG*}

read_rtl -top $top {*}$rtl_files
read_sdc $sdc_file
synthesize

report_checks -path_count 8 -format end
write_netlist $out_file
