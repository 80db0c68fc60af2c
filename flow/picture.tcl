# Picture of a layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The view is drawn in a window of its own, so its commands go to gui::show as one script.
set picture [file normalize $::env(PICTURE)]
gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Heat Maps/Placement Density" visible true} \
  [list save_image -width 600 $picture] \
  exit] "\n"] false
