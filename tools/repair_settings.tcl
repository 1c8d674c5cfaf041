# Repair settings of the router's own

# Turn off the router's cures against crosstalk. By default its repairs
# sharpen the edges on resets, on the inputs of blocks and on wires over
# hardened blocks, which no limit of the specification or of sign-off asks
# for. At the eight-slice top they took about 2,100 buffers in detailed
# placement.
set_signoff_parts -noise_cures 0
