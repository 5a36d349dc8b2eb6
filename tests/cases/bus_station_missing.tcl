# Attribute pipe station that matches no register, for the bus report
# Run: make bus-report BUS_EXTRA=tests/cases/bus_station_missing.tcl
station attribute stage2 cells {u_attr_pipe.stage_2[*}
