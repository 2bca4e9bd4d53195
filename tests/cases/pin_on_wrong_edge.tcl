# Pin on the wrong edge

# Move the sample valid pin from the west edge to the east edge
place_pin -pin_name sample_valid -layer $pin_layer_horizontal \
    -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
