# Bad floorplan for the west column check, applied to the placed DEF: the
# west port region removed.
/^ *- west_ports ( /d
