set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set stage $::env(FLOW_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(FLOW_BLOCK_LEFS) {
  read_lef $lef
}
read_def $results/$stage.def

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $results/$stage.png
