# Layout picture

foreach lef $::env(MXU_PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(MXU_PICTURE_DEF)

# Show cells and signal wires over the supply mesh, which would cover everything
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/*/* false} $::env(MXU_PICTURE)
