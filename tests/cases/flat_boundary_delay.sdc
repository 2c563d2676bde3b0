# Bad input for flat timing: 2 ns more in the cell right behind slice 1's
# retire_valid pin, which the boundary check must find at that pin of slice 1
set load [get_pins -of_objects [get_nets u_slice1/retire_valid] -filter "direction == input"]
set buffer [get_cells -of_objects $load]
set_assigned_delay -cell -from $load -to [get_pins -of_objects $buffer -filter "direction == output"] 2000
