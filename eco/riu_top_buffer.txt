# Two spare inverters as a buffer on _07274_, the output of u_flit_merge.sent_from[1]
# It is a flit merge register with two logic loads and no scan load, about
# 980 ps of setup slack and 35 ps of hold, beside the group at the flit merge.
spare first inv
spare second inv
net eco_buffer_middle
net eco_buffer_out
connect first/A _07274_
connect first/Y eco_buffer_middle
connect second/A eco_buffer_middle
connect second/Y eco_buffer_out
loads _07274_ eco_buffer_out
