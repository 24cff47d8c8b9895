netlist_digest               0123456789abcdef0123456789abcdef
def_digest                   fedcba9876543210fedcba9876543210
