# The kit's technology LEF gives M8 and M9 no resistance, which stops the drop analysis of the final
# report. They take the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
