# Options of the router's hold repair for the routed database. By default it
# also pads endpoints that already meet the margin narrowly; here it mends
# only the endpoints below the margin.
set hold_repair_options {-hold_missed_only}
