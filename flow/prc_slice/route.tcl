# Slice routing, not written yet

error "route: this stage of prc_slice is not written yet"
