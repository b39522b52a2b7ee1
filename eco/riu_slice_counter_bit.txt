# A spare inverter between output441 and hold1695, the port buffer and hold
# buffer of rb_rdata[31], so that every counter read returns bit 31 inverted.
# This is a change of function: eco/riu_slice_counter_bit.patch makes the same
# change in the RTL and the model. The net lies about 14 um from the inverters
# of spare group 2, in the bottom row.
spare invert inv
net eco_counter_bit
connect invert/A net1650
connect invert/Y eco_counter_bit
loads net1650 eco_counter_bit
