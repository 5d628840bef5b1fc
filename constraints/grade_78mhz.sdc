# 78 MHz grade: the byte clock of a 1.248 Gb/s D-PHY lane
set core_period 12.8
