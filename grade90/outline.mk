# 79 MHz grade outline, kept so that either grade fits the same place
export DIE_AREA = 0 0 2778.4 1994.96
export CORE_AREA = 10.12 10.12 2768.28 1984.84
