# every port that switches gets its own buffer at the edge
buffer_ports -buffer_cell $port_buffer
