# the layout tool times inputs of one gate that share a net as switching together, and sign-off's timer takes them
# one at a time; the models are read under sign-off at the top, so they are written the way it times the block
set_joint_inputs 0
source flow/views_model.tcl
