# After the repair of slews and loads

# Repair setup against ideal clocks, so that the clock tree starts from a design that meets timing
estimate_parasitics -placement
repair_timing -setup
