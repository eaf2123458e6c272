# scan
set scan_strip_height 10.8

# placement
set place_density 0.70
set place_pad 1
