foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The scan enable tree's nets and buffers drawn over the cells, which stay
# grey, and its trunk in a colour of its own.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Net -name scan_en_leaf_* -highlight 1
  select -type Net -name scan_en_branch_* -highlight 2
  select -type Net -name scan_en_trunk_* -highlight 3
  select -type Net -name scan_en_reach_* -highlight 3
  select -type Net -name scan_en_root_net -highlight 3
  gui::clear_selections
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
}
gui::show $view false
