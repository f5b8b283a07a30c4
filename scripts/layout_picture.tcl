# Picture of a layout DEF for the README and run records (DEF_FILE, IMAGE_FILE, RESOLUTION, and AREA in um
# for a part of the die)
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(DEF_FILE)

# Power straps hide the cells, so M8 and M9 and the supply nets are left out
set area {}
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
}
save_image -resolution $::env(RESOLUTION) {*}$area \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
