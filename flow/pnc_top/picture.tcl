set platform $::env(PLATFORM_DIR)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $::env(PART_VIEWS)/pnc_part.lef
read_def $::env(DEF)

# IMAGES
# One of the whole die, and one of the stripe and its channels with the grid hidden, where the cells show.
save_image -width 700 $::env(IMAGE)
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -width 1400 -area [list 0 170 $die_width 245] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} [string map {.png _stripe.png} $::env(IMAGE)]
