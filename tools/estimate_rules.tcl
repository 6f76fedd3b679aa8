# laypnr's own estimate setting, sourced by the clock and routing stages (flow/cts.tcl, flow/route.tcl)

# laypnr prices estimates from the layer values alone until it is given the kit's extraction
# rules, and then prices each global route from the rules, with its width, spacing and the
# neighbours that the route has. On the layouts of runs r22 and r23 the clock arrivals from the
# layer values read 14 to 23 ps late on average against extraction, and up to 60 ps late on the
# gated trees' trunks, whose routes the detailed router carries on M6 and M7. From the rules they
# read within 1 ps on average and 8 ps at worst. A later set_layer_rc puts the layer values back,
# so the stages source this file again after the R/C table.
set_extraction_rules_file $tech(platform)/rcx_patterns.rules
