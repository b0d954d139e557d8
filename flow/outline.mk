# Outline frozen at RTL freeze (RTL of commit 5974df2), as written by flow/floorplan.py from that synthesis
# 33406 cells of 5334.2 um2, 11 SRAMs of 12915.4 um2, utilization 0.56, aspect 1.4
export DIE_AREA  = 0 0 218.700 157.410
export CORE_AREA = 2.160 2.160 216.540 155.250
