# Slice view settings

# Slew limit of every input pin but the clock in the Liberty views, in ps
# The abstract stage stops if, at this slew on the pins, the extracted input wires give a cell behind
# them more than the library's limit.
set view_input_max_transition 315
