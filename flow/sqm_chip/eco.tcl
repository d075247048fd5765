# ECO EDITS
# None so far. The stage repairs timing on the routed chip and routes the
# touched nets again.
