package prf_fault_pkg; logic [45:0] flip_match = '0; logic [45:0] flip_mask = '0; logic flip_armed = 1'b0; endpackage
