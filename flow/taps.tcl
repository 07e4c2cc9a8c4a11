read_db $::env(FLOW_BUILD)/5_grid.odb

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0
global_connect

write_db $::env(FLOW_BUILD)/6_taps.odb
