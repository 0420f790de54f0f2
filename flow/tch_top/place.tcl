# port buffers
# every port that switches meets a buffer first; the south ones go to the
# band under the lanes, at their pins
buffer_ports -inputs -outputs
