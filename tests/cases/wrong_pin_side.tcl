# SOURCE STREAM
# Deliberately on the east edge: the floorplan check must reject this side.
set_io_pin_constraint -pin_names [ports_matching src_*] -region right:16.74-75.33

# CORRECTED STREAM
set_io_pin_constraint -pin_names [ports_matching cor_*] -region right:16.74-75.33

# FABRIC READ MASTER
set_io_pin_constraint -pin_names [ports_matching mem_*] -region top:31.28-132.32

# CLOCK, RESET AND TEST
set_io_pin_constraint -pin_names [concat [ports_matching clk] [ports_matching rst_n] [ports_matching scan_*]] \
  -region bottom:159.32-241.00
