# Two spare inverters as a buffer on _07208_, the output of u_flit_merge.g_fifo[0].occupied[3]
# It is a flit merge register with two logic loads and no scan load, about
# 920 ps of setup slack and 36 ps of hold, 9 um from group g17
# (make eco-net-query-top).
spare first inv
spare second inv
net eco_buffer_middle
net eco_buffer_out
connect first/A _07208_
connect first/Y eco_buffer_middle
connect second/A eco_buffer_middle
connect second/Y eco_buffer_out
loads _07208_ eco_buffer_out
