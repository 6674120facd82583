# Limonite-MAP 1 GHz grade settings, read after the released ones

# design
set flow_sdc constraints/limonite_map_1ghz.flow.sdc

# synthesis
set clock_period_ps 1000

# reset tree
set reset_port rst_n
set reset_root_buffer BUFx16f_ASAP7_75t_SL
set reset_buffer BUFx12f_ASAP7_75t_SL
set reset_leaf_buffer BUFx6f_ASAP7_75t_SL
set reset_leaf_inverter INVx8_ASAP7_75t_SL
set reset_leaf_loads 16
set reset_fanout 4

# floorplan targets
set floorplan_fill_ceiling 0.60
set routed_fill_ceiling 0.70

# fast flavour on the sequential cells of critical paths
set fast_sequential_slack_ps 100
