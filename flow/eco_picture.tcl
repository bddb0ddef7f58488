set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$master.lef
}
read_def $results/final/final.def

# The ECO's cells, highlighted in the front channel beside the flood table.
gui::select Inst eco_return_* "" "" 1 0
save_image -area {0 160 40 245} -resolution 0.06 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} $results/final/eco_cells.png
