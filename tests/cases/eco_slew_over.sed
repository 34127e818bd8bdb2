s/^slew_pins .*/slew_pins 18/
s/^slew_worst .*/slew_worst 1.079/
