# Options of laypnr beyond OpenROAD's, read by flow/setup.tcl (PNR_OPTIONS)

# Detailed routing ends at ROUTE_TIME_LIMIT seconds with its faults written out
set route_time_option -droute_time_limit

# Extraction goes on past wires that do not reach their pins, which the
# route checks of each stage count
set extraction_options {-allow_connection_faults}
