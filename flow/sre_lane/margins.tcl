# Lane repair margins

# Hold at the clock tree and on global routes
# Flat timing finds hold inside the lane 4 to 6 ps worse than the lane alone, and the global-route estimate
# reads hold up to 3 ps better than the routed extraction. The rest of the 10 ps covers the route stage, which
# does not repair again.
set hold_margin 10

# Slew on global routes
# Output slews are met on estimates here and judged on extracted wires. One net in ten carries less than 0.97
# of the extracted capacitance on global routes.
set slew_margin 10
