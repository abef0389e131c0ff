# every port that switches gets its own buffer at the edge
buffer_ports -buffer_cell $port_buffer

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
