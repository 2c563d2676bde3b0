# Tap and end cap cells
source flow/stages/common.tcl
load_stage 3_floorplan

# The halo keeps rows clear of the SRAM pin edges
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$vt_tag -endcap_master TAPCELL_ASAP7_75t_$vt_tag \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 4_tapcell
