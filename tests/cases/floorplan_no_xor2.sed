# Bad floorplan for the spare-cell check, applied to the placed DEF: the XOR2
# cell removed from every cluster, so each cluster still matches the first.
/^ *- spare_[0-9]*_xor2_/d
