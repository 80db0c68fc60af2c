# Picture of an ECO's layout with the cells that it added highlighted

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
# PICTURE_MARK is the ECO's list of changes. Fill is left unmarked.
set view [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Nets/Signal" visible false} \
  {gui::set_display_controls "Nets/Clock" visible false}]
set changes [open $::env(PICTURE_MARK)]
foreach line [split [read $changes] \n] {
  if {[lindex $line 0] eq "added" && ![string match FILLER* [lindex $line 1]] && ![string match *DECAP* [lindex $line 2]]
      && ![string match FILLER* [lindex $line 2]]} {
    lappend view [list select -type Inst -name "^[regsub -all {[][$.\\]} [lindex $line 1] {\\&}]\$" -highlight 0]
  }
}
close $changes
lappend view [list save_image -width 600 $picture] exit
gui::show [join $view "\n"] false
