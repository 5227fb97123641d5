# Drivers and loads at the block edge

# Every input is driven by a buffer of the neighbouring block or of the link repeaters, clocks too.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# A neighbour's input pin and a short wire to it
set_load 4 [all_outputs]
