# ECO
# The ECO after routing works on the extracted route, which read flow-13's worst setup path 8.2 ps more
# optimistic than sign-off and its worst hold path the same. Setup is repaired with twice that gap, and
# hold with the 5 ps that a top's flat timing was seen to lose against a block alone.
export PORGY_ECO_SETUP_MARGIN = 15
export PORGY_ECO_HOLD_MARGIN = 5

# Sign-off holds register clock pins to 60 ps of slew at the typical corner. The ECO reads the slow
# corner, where slews are larger, against the same figure.
export PORGY_ECO_CLOCK_SLEW = 60
