# port buffers
# every port that switches meets a buffer first; the south ones go to the
# band under the lanes, at their pins. Repair keeps them.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs
