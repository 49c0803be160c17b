set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def $::env(PICTURE_DEF)
gui::set_display_controls "*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 $::env(PICTURE_PNG)
