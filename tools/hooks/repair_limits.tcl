# CROSSTALK CURES
# The router's repairs also buffer nets into and over blocks (the lanes and
# the SRAMs) that switching neighbours could disturb. No Liberty, constraint
# or sign-off limit asks for that, and at the top it took about 1,800
# buffers, so the repairs keep to the slew, capacitance, fanout and timing
# limits alone.
set_signoff_parts -noise_cures 0
