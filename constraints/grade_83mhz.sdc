# 83.3 MHz grade: the byte clock of a 1.333 Gb/s D-PHY lane
set core_period 12.0
