# Top clock tree, not written yet

error "cts: this stage of prc_top is not written yet"
