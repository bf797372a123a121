# Layout picture of a placed DEF: openroad -exit flow/picture.tcl, with DEF and IMAGE in the environment

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

# Supply straps hide the cells at this size, so the picture leaves them out.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
