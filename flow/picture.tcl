# =============================================================================
# picture.tcl : picture of the routed layout
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(FLOW_BUILD)
set width        800

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
read_def $build_dir/final.def

# The supply straps and their M9 pins would cover the whole block, so they
# leave the loaded copy. The renderer takes a single display option
# without a window, which hides the cells' M1 shapes.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
}

# Below about 800 pixels across the cells are no longer drawn. A PPM is
# written, since the PNG that the renderer writes holds too many colours to
# stay small.
save_image -width $width -display_option {Layers/M1 false} $build_dir/layout.ppm
