# Top routing, not written yet

error "route: this stage of prc_top is not written yet"
