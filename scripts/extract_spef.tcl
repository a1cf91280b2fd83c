# Parasitics of a routed layout, extracted by OpenROAD from its DEF with the kit's rules, as the sign-off
# extraction is made: for the top's ECO, for the clock slew that the slice's ECO reads, and for the own
# checks' timing. The router's own extraction gave the top's north inputs, 130 um wires across a slice,
# 16.3 fF, where this one gives 26.2 fF, 22 fF of it coupling
# to the neighbouring inputs of the bus; with the smaller figure the ECO saw those inputs 30 ps faster at the
# slow corner and padded their hold with buffers that the sign-off timing does not need
# (runs/top_18_north_inputs.rst).
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
