# ports of pbd_l2_bubble and the nets of the final layout that they take or drive
# role port kind layout_port
input request_valid port_output l2_req_valid
output l2_req_valid port_output l2_req_valid
input l2_req_ready port_input l2_req_ready
output request_ready port_input l2_req_ready
clock clk
