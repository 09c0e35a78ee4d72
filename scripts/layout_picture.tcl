# Layout picture of a level

# read the kit's views, any hardened blocks and the level's DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach lef [split [string trim $::env(PICTURE_BLOCK_LEFS)]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw the whole die
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
exit
