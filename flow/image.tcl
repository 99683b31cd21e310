# ----------------------------------------------------------------------------
# image.tcl  Layout picture from a stage DEF
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(LAYOUT_DEF)

# Macros and the density of the placed cells, without the supply grid and wires
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(LAYOUT_IMAGE)
