# Slice ECO, not written yet

error "eco: this stage of prc_slice is not written yet"
