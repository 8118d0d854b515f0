# Setup repair at placement

# Repair setup here because repair_design buffers a long wire only past its slew limit, which left the tile scan outputs unbuffered on their way to the south edge
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
