# Endpoints of release 1.0 whose logic the meter profile read changes, as
# INSTANCE/PIN regular expressions on the flat netlist's names, whose cones
# are copied from the patched netlist. The new registers need no line, and
# datapath_patch.py writes the terms of result_q[47:0], out_data_q[40:0] and
# out_data_q[63]. The equivalence check of the ECO netlist with the patched
# RTL fails if one is missing.

# Request parser: sequencer and status
u_config_request\.state\[\d+\]\$\w+/D
u_config_request\.status_q\[\d+\]\$\w+/D
u_config_request\.has_data_q\$\w+/D

# Enable of the profile memories in both meter lanes
g_meter\[[01]\]\.u_meter_lane/u_(rates|bursts)\.u_ram/ce_in
