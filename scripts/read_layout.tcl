# Layout reading for the pictures

# Read the kit's views and the routed layout named by layout_def
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $layout_def
set block [ord::get_db_block]
