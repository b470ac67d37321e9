# Diodes are placed to a 30% margin below the antenna ratios, so that wires the detailed router moves later
# still pass.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas
