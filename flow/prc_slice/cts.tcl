# Slice clock tree, not written yet

error "cts: this stage of prc_slice is not written yet"
