# ============================================================================
# layout_image.tcl  Picture of a layout from its DEF
# ============================================================================
#
# Run in openroad with QT_QPA_PLATFORM=offscreen; IMAGE_DEF, IMAGE_LEFS,
# IMAGE_PNG and IMAGE_WIDTH (pixels) come from the environment.

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {([$die xMax] - [$die xMin]) / double([$block getDbUnitsPerMicron]) / $width}]

catch {gui::set_display_controls "*" visible true}
catch {gui::set_display_controls "Misc/Instances/*" visible true}
if {[info exists ::env(IMAGE_HIDE)]} {
  foreach control $::env(IMAGE_HIDE) {
    catch {gui::set_display_controls $control visible false}
  }
}
save_image -resolution $resolution $::env(IMAGE_PNG)
