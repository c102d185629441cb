# Every port leaves on the south edge, toward the strip of the top.
set_io_pin_constraint -direction INPUT -region bottom:*
set_io_pin_constraint -direction OUTPUT -region bottom:*
