# Top ECO, not written yet

error "eco: this stage of prc_top is not written yet"
