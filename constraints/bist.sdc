# fcls_chip, BIST mode: read after the functional constraints

# BIST select
# The controller runs every macro through its BIST port while the core datapath is held in reset, so
# the BIST select is high and the functional memory enables are low at all ten macros.
set_case_analysis 1 [get_pins */A_BIST_EN]
# Functional port idle during BIST, see the BIST select above.
set_case_analysis 0 [get_pins */A_MEN]
