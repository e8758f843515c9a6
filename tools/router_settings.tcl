# NOISE CURES
# The router buffers nets against crosstalk from their neighbours, which no
# limit of the specification asks for and the sign-off does not judge. At
# the tile it put 5,289 buffers on 5,083 nets at global route, a third of
# the cells that the top gained after synthesis. The setting is kept in the
# database from the floorplan on.
set_signoff_parts -noise_cures 0
