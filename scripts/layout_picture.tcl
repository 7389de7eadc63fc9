# Writes a small picture of a placed or routed database: make picture ODB=... PICTURE=...
read_db $::env(TIC_PICTURE_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# about 700 pixels along the longer side
set box [[ord::get_db_block] getBBox]
set longer [expr {max([$box getDX], [$box getDY])}]
set resolution [expr {[ord::dbu_to_microns $longer] / 700.0}]
if {[catch {save_image -resolution $resolution $::env(TIC_PICTURE_PNG)} message]} {
    puts "picture failed: $message"
    exit 1
}
exit
