# Period far too short for the scan paths between flops, for the shift timing
# Run: make -f Makefile -f tests/cases/shift_short_period.mk shift-timing
SHIFT_PERIOD_PS = 150
