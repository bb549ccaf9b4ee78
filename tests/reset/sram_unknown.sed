# ============================================================================
# sram_unknown.sed : macro model copy with unknown start and collisions
# ============================================================================
# The power-up contents, the first read data and a read meeting a write on
# one edge become X, as in the macro, in place of two-state random words.
s/{\$urandom, \$urandom}/'x/g
