# Port drivers, loads and on-chip variation, shared by every level and mode

# Drivers and loads
# A timing view is written without the driver, because write_timing_model
# would add the clock driver's delay to every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
