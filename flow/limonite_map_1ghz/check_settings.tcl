# Limonite-MAP 1 GHz grade check targets, read after the released back-end settings

# clock skew over all registers, a tenth of the grade's period
set clock_skew_limit_ps 100
