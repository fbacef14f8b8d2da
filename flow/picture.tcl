# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DEF)

# Hide the supply nets and the fill cells
# The dense grid and the fill would cover the logic cells and their wires.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {"Instances/Physical/Fill cell" false} \
    $::env(PICTURE)
