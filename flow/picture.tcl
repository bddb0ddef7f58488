set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set stage $::env(FLOW_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$master.lef
}
read_def $results/$stage.def

save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} $results/$stage.png
