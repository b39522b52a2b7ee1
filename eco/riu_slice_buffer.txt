# Two spare inverters as a buffer on _01585_, the output of u_drain.queue_page_q[46]
# It is a drain queue register with two logic loads and no scan load, about
# 960 ps of setup slack and 25 ps of hold, beside the group at the drain queue.
spare first inv
spare second inv
net eco_buffer_middle
net eco_buffer_out
connect first/A _01585_
connect first/Y eco_buffer_middle
connect second/A eco_buffer_middle
connect second/Y eco_buffer_out
loads _01585_ eco_buffer_out
