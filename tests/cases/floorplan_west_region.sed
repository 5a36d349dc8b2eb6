# Bad floorplan for the west column check, applied to the placed DEF: the
# west port region widened west to the save area, over its halo.
s/^\( *- west_ports ( \)[0-9]* /\151118 /
