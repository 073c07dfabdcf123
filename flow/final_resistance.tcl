# supply layers
# the platform gives M8 and M9 no resistance, and the grid analysis of the final report refuses a grid with straps
# there. the values are those of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
