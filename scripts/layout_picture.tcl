# Layout picture of a DEF

# Read the kit's views and the layout named by the environment
set platform_dir /opt/orfs/flow/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

# Draw cells and macros, without the metal layers
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$options $::env(LAYOUT_PNG)
