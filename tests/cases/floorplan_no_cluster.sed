# Bad floorplan for the spare-cell check, applied to the placed DEF: one
# spare-cell cluster in the middle of the strip removed.
/^ *- spare_030_/d
